// Overlap arbiter: seed history, distance matrix of the oldest event and the two-cycle priority chain.
module ttf_arbiter (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_mode,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0][57:0] seeds,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              seeds_ready,
  input  logic              seeds_tag,
  input  logic [17:0]       seeds_overlap_r2,

  input  logic              candidates_loaded,
  input  logic [11:0]       found,

  output logic              kept_valid,
  output logic [11:0]       kept,
  output logic              kept_tag
);

  localparam int SEEDS  = 12;
  localparam int EVENTS = 3;
  localparam int PAIRS  = SEEDS * (SEEDS - 1) / 2;
  localparam int STEPS  = PAIRS / 2;

  // SEED HISTORY
  // One entry per event in flight, from its sort until its list is resolved.
  logic [1:0]                         head_q;
  logic [1:0]                         tail_q;
  logic [1:0]                         used_q;
  logic                               push;
  logic                               pop;
  logic [SEEDS-1:0][23:0]             incoming;   // {eta, phi} by rank
  wire  [EVENTS-1:0][SEEDS-1:0][23:0] entry_seed;
  wire  [EVENTS-1:0][17:0]            entry_overlap;
  wire  [EVENTS-1:0]                  entry_tag;

  for (genvar k = 0; k < SEEDS; k++) begin : g_incoming
    assign incoming[k] = seeds[k][38:15];
  end

  assign push = seeds_ready & (used_q != 2'(EVENTS));

  for (genvar e = 0; e < EVENTS; e++) begin : g_entry
    logic                   entry_clk;
    logic [SEEDS-1:0][23:0] seed_q;
    logic [17:0]            overlap_q;
    logic                   tag_q;

    ttf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (tail_q == 2'(e))),
      .scan_mode (scan_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      seed_q    <= incoming;
      overlap_q <= seeds_overlap_r2;
      tag_q     <= seeds_tag;
    end

    assign entry_seed[e]    = seed_q;
    assign entry_overlap[e] = overlap_q;
    assign entry_tag[e]     = tag_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      used_q <= 2'd0;
    end else begin
      if (push) begin
        tail_q <= (tail_q == 2'(EVENTS - 1)) ? 2'd0 : tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= (head_q == 2'(EVENTS - 1)) ? 2'd0 : head_q + 2'd1;
      end
      used_q <= used_q + {1'b0, push} - {1'b0, pop};
    end
  end

  logic [SEEDS-1:0][23:0] head_seed;
  logic [17:0]            head_overlap;
  logic                   head_tag;

  assign head_seed    = entry_seed[head_q];
  assign head_overlap = entry_overlap[head_q];
  assign head_tag     = entry_tag[head_q];

  // DISTANCE MATRIX
  // Two units work through the 66 pairs (k, j), j < k, in 33 cycles: unit 0 from (1, 0) and
  // unit 1 from (8, 5). Pair k(k-1)/2 + j ends up in bit k(k-1)/2 + j of the matrix.
  logic       computing_q;
  logic       matrix_ready_q;
  logic [5:0] step_q;
  logic [3:1] stage_valid_q;
  logic [3:1] stage_final_q;
  logic       start_matrix;
  logic       last_step;
  wire  [1:0][STEPS-1:0] unit_near;

  assign start_matrix = !computing_q & !matrix_ready_q & !(|stage_valid_q) & (used_q != 2'd0);
  assign last_step    = step_q == 6'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      computing_q    <= 1'b0;
      matrix_ready_q <= 1'b0;
      stage_valid_q  <= 3'b000;
      stage_final_q  <= 3'b000;
    end else begin
      if (start_matrix) begin
        computing_q <= 1'b1;
      end else if (last_step) begin
        computing_q <= 1'b0;
      end
      if (pop) begin
        matrix_ready_q <= 1'b0;
      end else if (stage_final_q[3]) begin
        matrix_ready_q <= 1'b1;
      end
      stage_valid_q <= {stage_valid_q[2:1], computing_q};
      stage_final_q <= {stage_final_q[2:1], computing_q & last_step};
    end
  end

  always_ff @(posedge clk) begin
    if (start_matrix) begin
      step_q <= 6'd0;
    end else if (computing_q) begin
      step_q <= step_q + 6'd1;
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_unit
    localparam logic [3:0] FIRST_ROW    = (u == 0) ? 4'd1 : 4'd8;
    localparam logic [3:0] FIRST_COLUMN = (u == 0) ? 4'd0 : 4'd5;

    logic [3:0]       row_q;
    logic [3:0]       column_q;
    logic [23:0]      seed_row;
    logic [23:0]      seed_column;
    logic [11:0]      phi_difference_q;
    logic [12:0]      eta_difference_q;
    logic [11:0]      phi_magnitude;
    logic [12:0]      eta_magnitude;
    logic             far_q;
    logic [8:0]       phi_small_q;
    logic [8:0]       eta_small_q;
    logic             far_square_q;
    logic [17:0]      phi_square_q;
    logic [17:0]      eta_square_q;
    logic [18:0]      distance;
    logic             near_pair;
    logic [STEPS-1:0] near_q;

    // Pair sequence
    always_ff @(posedge clk) begin
      if (start_matrix) begin
        row_q    <= FIRST_ROW;
        column_q <= FIRST_COLUMN;
      end else if (computing_q) begin
        if (column_q + 4'd1 == row_q) begin
          row_q    <= row_q + 4'd1;
          column_q <= 4'd0;
        end else begin
          column_q <= column_q + 4'd1;
        end
      end
    end

    // Operands and differences
    assign seed_row    = head_seed[row_q];
    assign seed_column = head_seed[column_q];

    always_ff @(posedge clk) begin
      phi_difference_q <= seed_row[11:0] - seed_column[11:0];
      eta_difference_q <= {seed_row[23], seed_row[23:12]} - {seed_column[23], seed_column[23:12]};
    end

    // A difference of 512 or more puts dR^2 above any 18-bit overlap_r2, so only nine bits
    // of each magnitude are squared and a larger one is flagged as far.
    assign phi_magnitude = phi_difference_q[11] ? -phi_difference_q : phi_difference_q;
    assign eta_magnitude = eta_difference_q[12] ? -eta_difference_q : eta_difference_q;

    always_ff @(posedge clk) begin
      far_q        <= (|phi_magnitude[11:9]) | (|eta_magnitude[12:9]);
      phi_small_q  <= phi_magnitude[8:0];
      eta_small_q  <= eta_magnitude[8:0];
      far_square_q <= far_q;
      phi_square_q <= phi_small_q * phi_small_q;
      eta_square_q <= eta_small_q * eta_small_q;
    end

    assign distance  = {1'b0, phi_square_q} + {1'b0, eta_square_q};
    assign near_pair = !far_square_q & (distance <= {1'b0, head_overlap});

    always_ff @(posedge clk) begin
      if (stage_valid_q[3]) begin
        near_q <= {near_pair, near_q[STEPS-1:1]};
      end
    end

    assign unit_near[u] = near_q;
  end

  // PRIORITY CHAIN
  // Ranks 0 to 5 resolve in the cycle of candidates_loaded and ranks 6 to 11 in the next one,
  // from found flags registered in the first, since the chain has shifted by then.
  logic [PAIRS-1:0] near;
  logic [5:0]       found_high_q;
  logic [5:0]       kept_low;
  logic [5:0]       kept_high;
  logic [5:0]       kept_low_q;
  logic             resolving_q;
  logic             kept_valid_q;
  logic [11:0]      kept_q;
  logic             kept_tag_q;
  logic             blocked_low;
  logic             blocked_high;

  assign near = unit_near;

  always_comb begin
    kept_low = 6'd0;
    for (int k = 0; k < 6; k++) begin
      blocked_low = 1'b0;
      for (int j = 0; j < 6; j++) begin
        if (j < k) begin
          blocked_low = blocked_low | (kept_low[j] & near[k * (k - 1) / 2 + j]);
        end
      end
      kept_low[k] = found[k] & !blocked_low;
    end
  end

  always_comb begin
    kept_high = 6'd0;
    for (int k = 6; k < SEEDS; k++) begin
      blocked_high = 1'b0;
      for (int j = 0; j < 6; j++) begin
        blocked_high = blocked_high | (kept_low_q[j] & near[k * (k - 1) / 2 + j]);
      end
      for (int j = 6; j < SEEDS; j++) begin
        if (j < k) begin
          blocked_high = blocked_high | (kept_high[j - 6] & near[k * (k - 1) / 2 + j]);
        end
      end
      kept_high[k - 6] = found_high_q[k - 6] & !blocked_high;
    end
  end

  assign pop = resolving_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resolving_q  <= 1'b0;
      kept_valid_q <= 1'b0;
    end else begin
      resolving_q  <= candidates_loaded & (used_q != 2'd0);
      kept_valid_q <= resolving_q;
    end
  end

  always_ff @(posedge clk) begin
    kept_low_q   <= kept_low;
    found_high_q <= found[11:6];
    if (resolving_q) begin
      kept_q     <= {kept_high, kept_low_q};
      kept_tag_q <= head_tag;
    end
  end

  assign kept_valid = kept_valid_q;
  assign kept       = kept_q;
  assign kept_tag   = kept_tag_q;

endmodule
