// Seed tile: finds the best three-prong triplet around one seed of each replayed event.
module ttf_tile #(
  parameter int CONE_DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   tile_index,
  input  logic [1:0]   seed_valid,
  input  logic [7:0]   seed_rank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] seed_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   replay_valid,
  input  logic         replay_first,
  input  logic         replay_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] replay_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [17:0]  cfg_cone_r2,
  input  logic [17:0]  cfg_annulus_r2,
  input  logic [9:0]   cfg_dz_max,
  input  logic [31:0]  cfg_m2_min,
  input  logic [31:0]  cfg_m2_max,
  input  logic [31:0]  cfg_pt2_min,
  input  logic [31:0]  cfg_pt2_max,
  output logic         cand_valid,
  output logic [63:0]  cand_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int NEIGHBOURS = CONE_DEPTH - 1;

  // PORT REGISTERS
  logic [3:0]       tile_index_q;
  logic [1:0]       seed_valid_q;
  logic [7:0]       seed_rank_q;
  logic [1:0][56:0] seed_lane_q;     // {address, charge, z0, eta, phi, pT}
  logic [1:0]       replay_valid_q;
  logic             replay_first_q;
  logic             replay_last_q;
  logic [1:0][49:0] replay_track_q;  // {charge, z0, eta, phi, pT}
  logic [17:0]      cfg_cone_r2_q;
  logic [17:0]      cfg_annulus_r2_q;
  logic [9:0]       cfg_dz_max_q;
  logic [31:0]      cfg_m2_min_q;
  logic [31:0]      cfg_m2_max_q;
  logic [31:0]      cfg_pt2_min_q;
  logic [31:0]      cfg_pt2_max_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid_q   <= 2'b0;
      replay_valid_q <= 2'b0;
      replay_first_q <= 1'b0;
      replay_last_q  <= 1'b0;
    end else begin
      seed_valid_q   <= seed_valid;
      replay_valid_q <= replay_valid;
      replay_first_q <= replay_first;
      replay_last_q  <= replay_last;
    end
  end

  // Quality and the zero bits of the track words are not registered.
  always_ff @(posedge clk) begin
    tile_index_q      <= tile_index;
    seed_rank_q       <= seed_rank;
    seed_lane_q[0]    <= {seed_data[60:54], seed_data[49:0]};
    seed_lane_q[1]    <= {seed_data[124:118], seed_data[113:64]};
    replay_track_q[0] <= replay_data[49:0];
    replay_track_q[1] <= replay_data[113:64];
    cfg_cone_r2_q     <= cfg_cone_r2;
    cfg_annulus_r2_q  <= cfg_annulus_r2;
    cfg_dz_max_q      <= cfg_dz_max;
    cfg_m2_min_q      <= cfg_m2_min;
    cfg_m2_max_q      <= cfg_m2_max;
    cfg_pt2_min_q     <= cfg_pt2_min;
    cfg_pt2_max_q     <= cfg_pt2_max;
  end

  // EVENT CONFIGURATION
  logic        config_clk;
  logic [17:0] event_cone_r2_q;
  logic [17:0] event_annulus_r2_q;
  logic [9:0]  event_dz_max_q;
  logic [31:0] event_m2_min_q;
  logic [31:0] event_m2_max_q;
  logic [31:0] event_pt2_min_q;
  logic [31:0] event_pt2_max_q;

  ttf_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (replay_first_q),
    .scan_mode (scan_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    event_cone_r2_q    <= cfg_cone_r2_q;
    event_annulus_r2_q <= cfg_annulus_r2_q;
    event_dz_max_q     <= cfg_dz_max_q;
    event_m2_min_q     <= cfg_m2_min_q;
    event_m2_max_q     <= cfg_m2_max_q;
    event_pt2_min_q    <= cfg_pt2_min_q;
    event_pt2_max_q    <= cfg_pt2_max_q;
  end

  // GATHER
  logic                             handover;
  logic                             seed_present;
  logic [31:0]                      seed_track;
  logic                             list_closing;
  logic                             closing_bank;
  logic [NEIGHBOURS-1:0]            ready_filled;
  logic [1:0][NEIGHBOURS-1:0][31:0] list_entry;
  logic [15:0]                      isolation;

  ttf_gather #(
    .CONE_DEPTH (CONE_DEPTH)
  ) u_gather (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .tile_index   (tile_index_q),
    .seed_valid   (seed_valid_q),
    .seed_rank    (seed_rank_q),
    .seed_lane    (seed_lane_q),
    .replay_valid (replay_valid_q),
    .replay_first (replay_first_q),
    .replay_last  (replay_last_q),
    .replay_track (replay_track_q),
    .cone_r2      (event_cone_r2_q),
    .annulus_r2   (event_annulus_r2_q),
    .dz_max       (event_dz_max_q),
    .handover     (handover),
    .seed_present (seed_present),
    .seed_track   (seed_track),
    .list_closing (list_closing),
    .closing_bank (closing_bank),
    .ready_filled (ready_filled),
    .list_entry   (list_entry),
    .isolation    (isolation)
  );

  // FOUR-VECTORS
  logic [CONE_DEPTH-1:0] write_enable;
  logic [81:0]           write_entry;
  logic                  enumerate_start;

  ttf_fourvec_unit #(
    .CONE_DEPTH (CONE_DEPTH)
  ) u_fourvec_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .list_closing    (list_closing),
    .closing_bank    (closing_bank),
    .ready_filled    (ready_filled),
    .list_entry      (list_entry),
    .handover        (handover),
    .seed_present    (seed_present),
    .seed_track      (seed_track),
    .write_enable    (write_enable),
    .write_entry     (write_entry),
    .enumerate_start (enumerate_start)
  );

  // STORE
  logic [NEIGHBOURS-1:0] select_i;
  logic [NEIGHBOURS-1:0] select_j;
  logic [81:0]           seed_entry;
  logic [81:0]           operand_i;
  logic [81:0]           operand_j;

  ttf_fourvec_store #(
    .CONE_DEPTH (CONE_DEPTH)
  ) u_fourvec_store (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .write_enable (write_enable),
    .write_entry  (write_entry),
    .select_i     (select_i),
    .select_j     (select_j),
    .seed_entry   (seed_entry),
    .operand_i    (operand_i),
    .operand_j    (operand_j)
  );

  // ENUMERATOR
  logic        triplet_valid;
  logic        triplet_first;
  logic        triplet_last;
  logic [3:0]  triplet_i;
  logic [3:0]  triplet_j;
  logic [31:0] cut_m2_min;
  logic [31:0] cut_m2_max;
  logic [31:0] cut_pt2_min;
  logic [31:0] cut_pt2_max;

  ttf_enumerator #(
    .CONE_DEPTH (CONE_DEPTH)
  ) u_enumerator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .start         (enumerate_start),
    .handover      (handover),
    .m2_min        (event_m2_min_q),
    .m2_max        (event_m2_max_q),
    .pt2_min       (event_pt2_min_q),
    .pt2_max       (event_pt2_max_q),
    .select_i      (select_i),
    .select_j      (select_j),
    .triplet_valid (triplet_valid),
    .triplet_first (triplet_first),
    .triplet_last  (triplet_last),
    .triplet_i     (triplet_i),
    .triplet_j     (triplet_j),
    .cut_m2_min    (cut_m2_min),
    .cut_m2_max    (cut_m2_max),
    .cut_pt2_min   (cut_pt2_min),
    .cut_pt2_max   (cut_pt2_max)
  );

  // MASS AND CUTS
  logic        cut_valid;
  logic        cut_first;
  logic        cut_last;
  logic        cut_pass;
  logic [31:0] cut_pt2;
  logic [15:0] cut_m2_field;
  logic        cut_charge;
  logic [3:0]  cut_i;
  logic [3:0]  cut_j;

  ttf_mass_unit u_mass_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .seed_entry    (seed_entry),
    .operand_i     (operand_i),
    .operand_j     (operand_j),
    .triplet_valid (triplet_valid),
    .triplet_first (triplet_first),
    .triplet_last  (triplet_last),
    .triplet_i     (triplet_i),
    .triplet_j     (triplet_j),
    .m2_min        (cut_m2_min),
    .m2_max        (cut_m2_max),
    .pt2_min       (cut_pt2_min),
    .pt2_max       (cut_pt2_max),
    .cut_valid     (cut_valid),
    .cut_first     (cut_first),
    .cut_last      (cut_last),
    .cut_pass      (cut_pass),
    .cut_pt2       (cut_pt2),
    .cut_m2_field  (cut_m2_field),
    .cut_charge    (cut_charge),
    .cut_i         (cut_i),
    .cut_j         (cut_j)
  );

  // BEST HOLD
  logic        result_valid;
  logic [63:0] result_word;

  ttf_best_hold #(
    .CONE_DEPTH (CONE_DEPTH)
  ) u_best_hold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .cut_valid    (cut_valid),
    .cut_first    (cut_first),
    .cut_last     (cut_last),
    .cut_pass     (cut_pass),
    .cut_pt2      (cut_pt2),
    .cut_m2_field (cut_m2_field),
    .cut_charge   (cut_charge),
    .cut_i        (cut_i),
    .cut_j        (cut_j),
    .isolation    (isolation),
    .result_valid (result_valid),
    .result_word  (result_word)
  );

  // CANDIDATE OUTPUT
  logic        output_clk;
  logic        cand_valid_q;
  logic [63:0] cand_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
    end else begin
      cand_valid_q <= result_valid;
    end
  end

  ttf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (result_valid || !rst_n),
    .scan_mode (scan_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      cand_data_q <= 64'h0;
    end else begin
      cand_data_q <= result_word;
    end
  end

  assign cand_valid = cand_valid_q;
  assign cand_data  = cand_data_q;

  // SCAN
  assign scan_out = 4'b0;

endmodule
