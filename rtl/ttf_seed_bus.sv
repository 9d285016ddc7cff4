// Seed bus: sends the seeds of an event two a cycle in rank order from the mouth of the spine.
module ttf_seed_bus (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_mode,
  input  logic              start,
  input  logic [11:0][57:0] seeds,
  output logic [1:0]        seed_valid,
  output logic [7:0]        seed_rank,
  output logic [1:0][56:0]  seed_data   // {address, charge, z0, eta, phi, pT} by lane
);

  localparam logic [2:0] LAST_STEP = 3'd5;

  // STEP COUNT
  logic       running_q;
  logic [2:0] step_q;
  logic       sending;
  logic [2:0] step;

  assign sending = start | running_q;
  assign step    = start ? 3'd0 : step_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running_q <= 1'b0;
      step_q    <= 3'd0;
    end else if (sending) begin
      running_q <= step != LAST_STEP;
      step_q    <= step + 3'd1;
    end
  end

  // Lane k of step m carries rank 2m + k
  logic [57:0] lane_0;
  logic [57:0] lane_1;

  assign lane_0 = seeds[{step, 1'b0}];
  assign lane_1 = seeds[{step, 1'b1}];

  // MOUTH REGISTERS
  logic [1:0]       seed_valid_q;
  logic [7:0]       seed_rank_q;
  logic [1:0][56:0] seed_data_q;

  // Idle lanes carry rank 15, which no tile takes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_valid_q <= 2'b00;
      seed_rank_q  <= 8'hff;
    end else if (sending) begin
      seed_valid_q <= {lane_1[57], lane_0[57]};
      seed_rank_q  <= {step, 1'b1, step, 1'b0};
    end else begin
      seed_valid_q <= 2'b00;
      seed_rank_q  <= 8'hff;
    end
  end

  logic data_clk;

  ttf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (sending),
    .scan_mode (scan_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    seed_data_q <= {lane_1[56:0], lane_0[56:0]};
  end

  assign seed_valid = seed_valid_q;
  assign seed_rank  = seed_rank_q;
  assign seed_data  = seed_data_q;

endmodule
