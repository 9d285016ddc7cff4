// Spine register stage: one copy of the tile buses, with the tile reset carried alongside.
module ttf_spine_stage #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH    = 1
) (
  input  logic                     clk,
  input  logic                     reset_n_in,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic                     reset_n_out,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  // Controls are cleared with the reset that enters the stage, so they stay low while the reset leaving it is low
  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_in;
    if (!reset_n_in) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
