// Best-candidate hold: the passing triplet with the highest pT^2, the earliest one on a tie.
module ttf_best_hold #(
  parameter int CONE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        cut_valid,
  input  logic        cut_first,
  input  logic        cut_last,
  input  logic        cut_pass,
  input  logic [31:0] cut_pt2,
  input  logic [15:0] cut_m2_field,
  input  logic        cut_charge,
  input  logic [3:0]  cut_i,
  input  logic [3:0]  cut_j,
  input  logic [15:0] isolation,
  output logic        result_valid,
  output logic [63:0] result_word
);

  // The result is ready n-5 cycles before cand_valid is due at the pin, so the done pulse waits
  // in a short line to keep the tile latency fixed.
  localparam int WAIT_CYCLES = CONE_DEPTH - 5;

  // COMPARE
  logic        replace;
  logic        found_q;
  logic        best_clk;
  logic [31:0] best_pt2_q;
  logic [15:0] best_m2_field_q;
  logic        best_charge_q;
  logic [3:0]  best_i_q;
  logic [3:0]  best_j_q;

  assign replace = cut_valid && cut_pass && (cut_first || !found_q || cut_pt2 > best_pt2_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_q <= 1'b0;
    end else if (cut_valid) begin
      found_q <= cut_pass || (found_q && !cut_first);
    end
  end

  // BEST TRIPLET
  ttf_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (replace),
    .scan_mode (scan_mode),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_pt2_q      <= cut_pt2;
    best_m2_field_q <= cut_m2_field;
    best_charge_q   <= cut_charge;
    best_i_q        <= cut_i;
    best_j_q        <= cut_j;
  end

  // RESULT TIMING
  logic [WAIT_CYCLES-1:0] done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= (done_q << 1) | WAIT_CYCLES'(cut_valid && cut_last);
    end
  end

  // CANDIDATE WORD
  assign result_valid = done_q[WAIT_CYCLES-1];
  assign result_word  = found_q ? {1'b1, best_charge_q, best_j_q, best_i_q, isolation, best_pt2_q[31:10], best_m2_field_q} : 64'h0;

endmodule
