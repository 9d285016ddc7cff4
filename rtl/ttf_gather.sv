// Cone, annulus and z-window gather of the replayed tracks around the tile's seed.
module ttf_gather #(
  parameter  int CONE_DEPTH = 8,
  localparam int NEIGHBOURS = CONE_DEPTH - 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,
  input  logic [3:0]                       tile_index,
  input  logic [1:0]                       seed_valid,
  input  logic [7:0]                       seed_rank,
  input  logic [1:0][56:0]                 seed_lane,
  input  logic [1:0]                       replay_valid,
  input  logic                             replay_first,
  input  logic                             replay_last,
  input  logic [1:0][49:0]                 replay_track,
  input  logic [17:0]                      cone_r2,
  input  logic [17:0]                      annulus_r2,
  input  logic [9:0]                       dz_max,
  output logic                             handover,
  output logic                             seed_present,
  output logic [31:0]                      seed_track,    // {charge, eta[11:4], phi[11:4], pT}
  output logic                             list_closing,
  output logic                             closing_bank,
  output logic [NEIGHBOURS-1:0]            ready_filled,
  output logic [1:0][NEIGHBOURS-1:0][31:0] list_entry,
  output logic [15:0]                      isolation
);

  localparam int PT_LSB      = 0;
  localparam int PHI_LSB     = 15;
  localparam int ETA_LSB     = 27;
  localparam int Z0_LSB      = 39;
  localparam int CHARGE_BIT  = 49;
  localparam int ADDRESS_LSB = 50;

  // The seed's four-vector goes into the store and the cut windows are copied at this pair. At
  // n = 10 only pairs 58 to 62 work: earlier ones overwrite windows that the previous event's
  // last cuts still use, and later ones read the next event's seed and configuration.
  localparam logic [5:0] HANDOVER_PAIR = 6'd60;

  // SEED REGISTERS
  logic [1:0]  lane_match;
  logic        seed_load;
  logic [56:0] seed_pick;
  logic        next_clk;
  logic        working_clk;
  logic [56:0] next_seed_q;
  logic        next_present_q;
  logic [56:0] working_seed_q;
  logic        working_present_q;
  logic [56:0] compare_seed;
  logic        compare_present;

  assign lane_match[0] = seed_valid[0] && seed_rank[3:0] == tile_index;
  assign lane_match[1] = seed_valid[1] && seed_rank[7:4] == tile_index;
  assign seed_load     = |lane_match;
  assign seed_pick     = lane_match[1] ? seed_lane[1] : seed_lane[0];

  ttf_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (seed_load),
    .scan_mode (scan_mode),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_seed_q <= seed_pick;
  end

  ttf_clock_gate u_working_gate (
    .clk       (clk),
    .enable    (replay_first),
    .scan_mode (scan_mode),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk) begin
    working_seed_q <= next_seed_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_present_q    <= 1'b0;
      working_present_q <= 1'b0;
    end else begin
      if (seed_load) begin
        next_present_q <= 1'b1;
      end else if (replay_first) begin
        next_present_q <= 1'b0;
      end
      if (replay_first) begin
        working_present_q <= next_present_q;
      end
    end
  end

  // Pair 0 arrives in the cycle in which its seed moves to the working register, so it is
  // compared with the next-seed register.
  assign compare_seed    = replay_first ? next_seed_q : working_seed_q;
  assign compare_present = replay_first ? next_present_q : working_present_q;

  // PAIR COUNT
  logic       in_replay;
  logic [5:0] pair_index;
  logic [5:0] pair_count_q;
  logic       replay_active_q;
  logic       handover_q;

  assign in_replay  = replay_first || replay_active_q;
  assign pair_index = replay_first ? 6'd0 : pair_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count_q    <= 6'd0;
      replay_active_q <= 1'b0;
      handover_q      <= 1'b0;
    end else begin
      pair_count_q    <= pair_index + 6'd1;
      replay_active_q <= in_replay && !replay_last;
      handover_q      <= in_replay && pair_index == HANDOVER_PAIR;
    end
  end

  // DIFFERENCES
  // Both differences are formed and the positive one is kept, so that each distance costs one
  // carry chain. Radii are below 2^18, so a distance of 512 or more is outside both whatever the
  // other one is.
  logic [1:0]       lane_valid;
  logic [1:0]       delta_valid_q;
  logic             delta_first_q;
  logic             delta_last_q;
  logic [1:0][8:0]  delta_phi_q;
  logic [1:0][8:0]  delta_eta_q;
  logic [1:0]       delta_far_q;
  logic [1:0][9:0]  delta_z_q;
  logic [1:0][31:0] delta_payload_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [11:0] phi_forward;
    logic [11:0] phi_backward;
    logic [11:0] phi_distance;
    logic [12:0] eta_track;
    logic [12:0] eta_seed;
    logic [12:0] eta_forward;
    logic [12:0] eta_backward;
    logic [12:0] eta_distance;
    logic [10:0] z_track;
    logic [10:0] z_seed;
    logic [10:0] z_forward;
    logic [9:0]  z_backward;
    logic [9:0]  z_distance;
    logic        skip;

    assign phi_forward  = replay_track[lane][PHI_LSB +: 12] - compare_seed[PHI_LSB +: 12];
    assign phi_backward = compare_seed[PHI_LSB +: 12] - replay_track[lane][PHI_LSB +: 12];
    assign phi_distance = phi_forward[11] ? phi_backward : phi_forward;

    assign eta_track    = {replay_track[lane][ETA_LSB + 11], replay_track[lane][ETA_LSB +: 12]};
    assign eta_seed     = {compare_seed[ETA_LSB + 11], compare_seed[ETA_LSB +: 12]};
    assign eta_forward  = eta_track - eta_seed;
    assign eta_backward = eta_seed - eta_track;
    assign eta_distance = eta_forward[12] ? eta_backward : eta_forward;

    assign z_track      = {replay_track[lane][Z0_LSB + 9], replay_track[lane][Z0_LSB +: 10]};
    assign z_seed       = {compare_seed[Z0_LSB + 9], compare_seed[Z0_LSB +: 10]};
    assign z_forward    = z_track - z_seed;
    assign z_backward   = 10'(z_seed - z_track);
    assign z_distance   = z_forward[10] ? z_backward : z_forward[9:0];

    assign skip             = compare_seed[ADDRESS_LSB + 6] == 1'(lane) && pair_index == compare_seed[ADDRESS_LSB +: 6];
    assign lane_valid[lane] = replay_valid[lane] && in_replay && compare_present && !skip;

    always_ff @(posedge clk) begin
      delta_phi_q[lane]     <= phi_distance[8:0];
      delta_eta_q[lane]     <= eta_distance[8:0];
      delta_far_q[lane]     <= |phi_distance[11:9] || |eta_distance[12:9];
      delta_z_q[lane]       <= z_distance;
      delta_payload_q[lane] <= {replay_track[lane][CHARGE_BIT], replay_track[lane][ETA_LSB + 4 +: 8], replay_track[lane][PHI_LSB + 4 +: 8], replay_track[lane][PT_LSB +: 15]};
    end
  end

  // DIFFERENCE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid_q <= 2'b0;
      delta_first_q <= 1'b0;
      delta_last_q  <= 1'b0;
    end else begin
      delta_valid_q <= lane_valid;
      delta_first_q <= replay_first;
      delta_last_q  <= replay_last && in_replay;
    end
  end

  // SQUARE STAGE
  // The radii follow the pipeline because the next event's configuration is latched while the
  // last pair is still being compared.
  logic [1:0]       square_valid_q;
  logic             square_first_q;
  logic             square_last_q;
  logic [1:0][17:0] phi_square_q;
  logic [1:0][17:0] eta_square_q;
  logic [1:0]       square_far_q;
  logic [1:0]       z_inside_q;
  logic [1:0][31:0] square_payload_q;
  logic [17:0]      square_cone_r2_q;
  logic [17:0]      square_annulus_r2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid_q <= 2'b0;
      square_first_q <= 1'b0;
      square_last_q  <= 1'b0;
    end else begin
      square_valid_q <= delta_valid_q;
      square_first_q <= delta_first_q;
      square_last_q  <= delta_last_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      phi_square_q[lane]     <= 18'(delta_phi_q[lane] * delta_phi_q[lane]);
      eta_square_q[lane]     <= 18'(delta_eta_q[lane] * delta_eta_q[lane]);
      square_far_q[lane]     <= delta_far_q[lane];
      z_inside_q[lane]       <= delta_z_q[lane] <= dz_max;
      square_payload_q[lane] <= delta_payload_q[lane];
    end
    square_cone_r2_q    <= cone_r2;
    square_annulus_r2_q <= annulus_r2;
  end

  // COMPARE STAGE
  // Only the valid flag is reset. rst_n arrives late from the spine, so it is kept out of the
  // radius compares.
  logic [1:0][18:0] distance;
  logic [1:0]       inside_cone;
  logic [1:0]       inside_annulus;
  logic [1:0]       compare_valid_q;
  logic [1:0]       inside_cone_q;
  logic [1:0]       inside_annulus_q;
  logic             compare_first_q;
  logic             compare_last_q;
  logic [1:0][31:0] compare_payload_q;
  logic [1:0]       cone_hit;
  logic [1:0]       annulus_hit;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      distance[lane]       = {1'b0, phi_square_q[lane]} + {1'b0, eta_square_q[lane]};
      inside_cone[lane]    = distance[lane] <= {1'b0, square_cone_r2_q};
      inside_annulus[lane] = !inside_cone[lane] && distance[lane] <= {1'b0, square_annulus_r2_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 2'b0;
      compare_first_q <= 1'b0;
      compare_last_q  <= 1'b0;
    end else begin
      compare_valid_q <= square_valid_q & z_inside_q & ~square_far_q;
      compare_first_q <= square_first_q;
      compare_last_q  <= square_last_q;
    end
  end

  always_ff @(posedge clk) begin
    inside_cone_q     <= inside_cone;
    inside_annulus_q  <= inside_annulus;
    compare_payload_q <= square_payload_q;
  end

  assign cone_hit    = compare_valid_q & inside_cone_q;
  assign annulus_hit = compare_valid_q & inside_annulus_q;

  // FREE SLOTS
  // Lane A takes the first free slot and lane B the one after it, so a full list takes no
  // later track.
  logic                  write_bank;
  logic                  write_bank_q;
  logic [NEIGHBOURS-1:0] filled_now;
  logic [NEIGHBOURS-1:0] filled_q;
  logic [NEIGHBOURS-1:0] first_free;
  logic [NEIGHBOURS-1:0] second_free;
  logic [NEIGHBOURS-1:0] write_a;
  logic [NEIGHBOURS-1:0] write_b;
  logic [NEIGHBOURS-1:0] filled_next;

  assign write_bank  = compare_first_q ? !write_bank_q : write_bank_q;
  assign filled_now  = compare_first_q ? '0 : filled_q;
  assign first_free  = ~filled_now & {filled_now[NEIGHBOURS-2:0], 1'b1};
  assign second_free = {first_free[NEIGHBOURS-2:0], 1'b0};
  assign write_a     = {NEIGHBOURS{cone_hit[0]}} & first_free;
  assign write_b     = {NEIGHBOURS{cone_hit[1]}} & (cone_hit[0] ? second_free : first_free);
  assign filled_next = filled_now | write_a | write_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank_q <= 1'b0;
      filled_q     <= '0;
    end else begin
      write_bank_q <= write_bank;
      filled_q     <= filled_next;
    end
  end

  // NEIGHBOUR LISTS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < NEIGHBOURS; slot++) begin : g_slot
      logic        slot_clk;
      logic [31:0] neighbour_q;

      ttf_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (write_bank == 1'(bank) && (write_a[slot] || write_b[slot])),
        .scan_mode (scan_mode),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        neighbour_q <= write_a[slot] ? compare_payload_q[0] : compare_payload_q[1];
      end

      assign list_entry[bank][slot] = neighbour_q;
    end
  end

  // ISOLATION SUM
  logic [15:0] isolation_q;
  logic [17:0] isolation_total;
  logic [15:0] isolation_next;

  assign isolation_total = {2'b0, compare_first_q ? 16'd0 : isolation_q}
                         + {3'b0, annulus_hit[0] ? compare_payload_q[0][14:0] : 15'd0}
                         + {3'b0, annulus_hit[1] ? compare_payload_q[1][14:0] : 15'd0};
  assign isolation_next  = |isolation_total[17:16] ? 16'hffff : isolation_total[15:0];

  always_ff @(posedge clk) begin
    isolation_q <= isolation_next;
  end

  // READY LIST
  logic [NEIGHBOURS-1:0] ready_filled_q;
  logic [15:0]           isolation_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_filled_q <= '0;
    end else if (compare_last_q) begin
      ready_filled_q <= filled_next;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_last_q) begin
      isolation_ready_q <= isolation_next;
    end
  end

  // OUTPUTS
  assign handover     = handover_q;
  assign seed_present = working_present_q;
  assign seed_track   = {working_seed_q[CHARGE_BIT], working_seed_q[ETA_LSB + 4 +: 8], working_seed_q[PHI_LSB + 4 +: 8], working_seed_q[PT_LSB +: 15]};
  assign list_closing = compare_last_q;
  assign closing_bank = write_bank;
  assign ready_filled = ready_filled_q;
  assign isolation    = isolation_ready_q;

endmodule
