// Four-vector unit: two issues a track, px and py in the first, E and pz in the second.
module ttf_fourvec_unit #(
  parameter  int CONE_DEPTH = 8,
  localparam int NEIGHBOURS = CONE_DEPTH - 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,
  input  logic                             list_closing,
  input  logic                             closing_bank,
  input  logic [NEIGHBOURS-1:0]            ready_filled,
  input  logic [1:0][NEIGHBOURS-1:0][31:0] list_entry,     // {charge, eta[11:4], phi[11:4], pT}
  input  logic                             handover,
  input  logic                             seed_present,
  input  logic [31:0]                      seed_track,
  output logic [CONE_DEPTH-1:0]            write_enable,
  output logic [81:0]                      write_entry,    // {valid, charge, E, px, py, pz}
  output logic                             enumerate_start
);

  localparam logic [3:0] SEED_ENTRY = 4'(CONE_DEPTH - 1);
  localparam logic [3:0] LAST_SLOT  = 4'(NEIGHBOURS - 1);

  // The enumerator starts before the store is complete. Triplet (0, n-2), the first to read the
  // last neighbour, is selected in the cycle after that entry is written.
  localparam logic [4:0] START_ISSUE = 5'(CONE_DEPTH + 3);

  // ISSUE SEQUENCE
  // The slot select is one-hot over both list banks, so the bank does not gate the operand path.
  logic                    busy_q;
  logic                    kind_q;
  logic [3:0]              slot_q;
  logic [2*NEIGHBOURS-1:0] slot_select_q;
  logic                    seed_second_q;
  logic                    enumerate_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q            <= 1'b0;
      kind_q            <= 1'b0;
      slot_q            <= 4'd0;
      slot_select_q     <= '0;
      seed_second_q     <= 1'b0;
      enumerate_start_q <= 1'b0;
    end else begin
      seed_second_q     <= handover;
      enumerate_start_q <= busy_q && {slot_q, kind_q} == START_ISSUE;
      if (list_closing) begin
        busy_q        <= 1'b1;
        kind_q        <= 1'b0;
        slot_q        <= 4'd0;
        slot_select_q <= closing_bank ? (2*NEIGHBOURS)'(1) << NEIGHBOURS : (2*NEIGHBOURS)'(1);
      end else if (busy_q) begin
        kind_q <= !kind_q;
        if (kind_q) begin
          slot_q        <= slot_q + 4'd1;
          slot_select_q <= slot_select_q << 1;
          if (slot_q == LAST_SLOT) begin
            busy_q <= 1'b0;
          end
        end
      end
    end
  end

  // OPERAND SELECT
  logic [31:0] neighbour;
  logic        neighbour_present;
  logic        operand_busy_q;
  logic        operand_kind_q;
  logic [3:0]  operand_slot_q;
  logic        operand_present_q;
  logic [31:0] operand_q;

  always_comb begin
    neighbour = '0;
    for (int slot = 0; slot < NEIGHBOURS; slot++) begin
      neighbour = neighbour | ({32{slot_select_q[slot]}} & list_entry[0][slot]);
      neighbour = neighbour | ({32{slot_select_q[NEIGHBOURS + slot]}} & list_entry[1][slot]);
    end
  end

  assign neighbour_present = |((slot_select_q[NEIGHBOURS-1:0] | slot_select_q[2*NEIGHBOURS-1:NEIGHBOURS]) & ready_filled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_busy_q <= 1'b0;
    end else begin
      operand_busy_q <= busy_q;
    end
  end

  always_ff @(posedge clk) begin
    operand_kind_q    <= kind_q;
    operand_slot_q    <= slot_q;
    operand_present_q <= neighbour_present;
    operand_q         <= neighbour;
  end

  // ISSUE
  // The seed is issued from its own register in an idle slot, so it skips the operand stage.
  logic [31:0] issue_operand;
  logic        issue_present;
  logic        issue_valid;
  logic        issue_kind;
  logic [3:0]  issue_target;

  assign issue_operand = operand_busy_q ? operand_q : seed_track;
  assign issue_present = operand_busy_q ? operand_present_q : seed_present;
  assign issue_valid   = operand_busy_q || handover || seed_second_q;
  assign issue_kind    = operand_busy_q ? operand_kind_q : seed_second_q;
  assign issue_target  = operand_busy_q ? operand_slot_q : SEED_ENTRY;

  // TABLE LOOKUP
  logic signed [17:0] cos_value;
  logic signed [17:0] sin_value;
  logic signed [17:0] cosh_value;
  logic signed [17:0] sinh_value;

  ttf_fourvec_rom u_rom (
    .phi_index  (issue_operand[22:15]),
    .eta_index  (issue_operand[30:23]),
    .cos_value  (cos_value),
    .sin_value  (sin_value),
    .cosh_value (cosh_value),
    .sinh_value (sinh_value)
  );

  logic               lookup_valid_q;
  logic               lookup_kind_q;
  logic [3:0]         lookup_target_q;
  logic               lookup_present_q;
  logic               lookup_charge_q;
  logic [14:0]        lookup_pt_q;
  logic signed [17:0] factor_a_q;
  logic signed [17:0] factor_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_kind_q    <= issue_kind;
    lookup_target_q  <= issue_target;
    lookup_present_q <= issue_present;
    lookup_charge_q  <= issue_operand[31];
    lookup_pt_q      <= issue_operand[14:0];
    factor_a_q       <= issue_kind ? cosh_value : cos_value;
    factor_b_q       <= issue_kind ? sinh_value : sin_value;
  end

  // PARTIAL PRODUCTS
  // Each product is split at pT bit 8 and finished in the next stage.
  logic               partial_valid_q;
  logic               partial_kind_q;
  logic [3:0]         partial_target_q;
  logic               partial_present_q;
  logic               partial_charge_q;
  logic signed [24:0] high_a_q;
  logic signed [25:0] low_a_q;
  logic signed [24:0] high_b_q;
  logic signed [25:0] low_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= lookup_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    partial_kind_q    <= lookup_kind_q;
    partial_target_q  <= lookup_target_q;
    partial_present_q <= lookup_present_q;
    partial_charge_q  <= lookup_charge_q;
    high_a_q          <= 25'(signed'({1'b0, lookup_pt_q[14:8]}) * factor_a_q);
    low_a_q           <= 26'(signed'({1'b0, lookup_pt_q[7:0]}) * factor_a_q);
    high_b_q          <= 25'(signed'({1'b0, lookup_pt_q[14:8]}) * factor_b_q);
    low_b_q           <= 26'(signed'({1'b0, lookup_pt_q[7:0]}) * factor_b_q);
  end

  // ROUNDING
  // Half an output step is added before the shift, and an exact half then clears the result's
  // lowest bit. This is round to nearest even. Cos and sin carry 16 fraction bits, cosh and sinh 13.
  function automatic logic [19:0] round_product(input logic signed [24:0] high, input logic signed [25:0] low, input logic hyperbolic);
    logic [32:0] total;
    logic [19:0] rounded;
    logic        tie;

    total = {high, 8'b0} + 33'(low) + (hyperbolic ? 33'h1000 : 33'h8000);
    if (hyperbolic) begin
      rounded = total[32:13];
      tie     = total[12:0] == 13'b0;
    end else begin
      rounded = {{3{total[32]}}, total[32:16]};
      tie     = total[15:0] == 16'b0;
    end
    return {rounded[19:1], rounded[0] && !tie};
  endfunction

  logic        round_valid_q;
  logic        round_kind_q;
  logic [3:0]  round_target_q;
  logic        round_present_q;
  logic        round_charge_q;
  logic [19:0] rounded_a_q;
  logic [19:0] rounded_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= partial_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    round_kind_q    <= partial_kind_q;
    round_target_q  <= partial_target_q;
    round_present_q <= partial_present_q;
    round_charge_q  <= partial_charge_q;
    rounded_a_q     <= round_product(high_a_q, low_a_q, partial_kind_q);
    rounded_b_q     <= round_product(high_b_q, low_b_q, partial_kind_q);
  end

  // TRANSVERSE HOLD
  logic        transverse_clk;
  logic [39:0] transverse_q;

  ttf_clock_gate u_transverse_gate (
    .clk       (clk),
    .enable    (round_valid_q && !round_kind_q),
    .scan_mode (scan_mode),
    .gated_clk (transverse_clk)
  );

  always_ff @(posedge transverse_clk) begin
    transverse_q <= {rounded_a_q, rounded_b_q};
  end

  // STORE WRITE
  always_comb begin
    for (int entry = 0; entry < CONE_DEPTH; entry++) begin
      write_enable[entry] = round_valid_q && round_kind_q && round_target_q == 4'(entry);
    end
  end

  assign write_entry     = {round_present_q, round_charge_q, rounded_a_q, transverse_q, rounded_b_q};
  assign enumerate_start = enumerate_start_q;

endmodule
