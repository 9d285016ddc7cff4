// Seed tile under the replay bus rule, with checks on its neighbour slot reads and list closings.
module ttf_tile_store_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   tile_index,
  input  logic [1:0]   seed_valid,
  input  logic [7:0]   seed_rank,
  input  logic [127:0] seed_data,
  input  logic [1:0]   replay_valid,
  input  logic         replay_first,
  input  logic         replay_last,
  input  logic [127:0] replay_data,
  input  logic [17:0]  cfg_cone_r2,
  input  logic [17:0]  cfg_annulus_r2,
  input  logic [9:0]   cfg_dz_max,
  input  logic [31:0]  cfg_m2_min,
  input  logic [31:0]  cfg_m2_max,
  input  logic [31:0]  cfg_pt2_min,
  input  logic [31:0]  cfg_pt2_max
);

  localparam int CONE_DEPTH = 10;
  localparam int NEIGHBOURS = CONE_DEPTH - 1;

  // TILE
  logic        cand_valid;
  logic [63:0] cand_data;
  logic [3:0]  scan_out;

  ttf_tile #(
    .CONE_DEPTH (CONE_DEPTH)
  ) u_tile (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_index     (tile_index),
    .seed_valid     (seed_valid),
    .seed_rank      (seed_rank),
    .seed_data      (seed_data),
    .replay_valid   (replay_valid),
    .replay_first   (replay_first),
    .replay_last    (replay_last),
    .replay_data    (replay_data),
    .cfg_cone_r2    (cfg_cone_r2),
    .cfg_annulus_r2 (cfg_annulus_r2),
    .cfg_dz_max     (cfg_dz_max),
    .cfg_m2_min     (cfg_m2_min),
    .cfg_m2_max     (cfg_m2_max),
    .cfg_pt2_min    (cfg_pt2_min),
    .cfg_pt2_max    (cfg_pt2_max),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out)
  );

  // REPLAY BUS RULE
  // A replay is exactly 64 pairs, with replay_last on pair 63, and the next one starts after it. A core reset
  // ends the replay in flight, since the top's replay and the tile's reset share one pipeline depth.
  logic       replaying = 1'b0;
  logic [5:0] pair = 6'd0;

  always_ff @(posedge clk) begin
    if (replay_first) begin
      replaying <= 1'b1;
      pair      <= 6'd1;
    end else if (replay_last || !rst_n) begin
      replaying <= 1'b0;
    end else if (replaying) begin
      pair <= pair + 6'd1;
    end
  end

`ifndef UNRESTRICTED
  always_comb begin
    assume (replay_last == (replaying && pair == 6'd63));
    assume (!(replay_first && replaying));
  end
`endif

  // NEIGHBOUR SLOTS
  // The four-vector unit takes the selected slot into its operand register at the end of every busy cycle.
  // A slot clocked half a cycle early differs there only if its gate is enabled in that same cycle.
  logic [1:0][NEIGHBOURS-1:0] slot_write;
  logic [1:0][NEIGHBOURS-1:0] slot_read;
  logic                       written_then_read;
  logic                       slot_written = 1'b0;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < NEIGHBOURS; slot++) begin : g_slot
      assign slot_write[bank][slot] = u_tile.u_gather.g_bank[bank].g_slot[slot].u_slot_gate.enable;
      assign slot_read[bank][slot]  = u_tile.u_fourvec_unit.busy_q
                                    && u_tile.u_fourvec_unit.slot_select_q[bank * NEIGHBOURS + slot];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write[1][4]) begin
      slot_written <= 1'b1;
    end
  end

  assign written_then_read = slot_written && slot_read[1][4] && u_tile.u_gather.ready_filled[4];

  // LIST CLOSINGS
  // The store proof takes this spacing as its rule.
  logic [6:0] since_closing = 7'h7f;

  always_ff @(posedge clk) begin
    if (u_tile.list_closing) begin
      since_closing <= 7'd0;
    end else if (since_closing != 7'h7f) begin
      since_closing <= since_closing + 7'd1;
    end
  end

  always_comb begin
    assert (!(|(slot_write & slot_read)));
`ifndef UNRESTRICTED
    assert (!(u_tile.list_closing && since_closing < 7'd63));
`endif
  end

`ifndef UNRESTRICTED
  always_comb begin
    cover (written_then_read);
  end
`endif

endmodule

// One neighbour slot on its own gate, against a copy whose gate takes the inverted clock.
module ttf_slot_gate_proof (
  input  logic        clk,
  input  logic        enable_next,
  input  logic [31:0] data_next
);

  // Enable and data come from rising-edge registers, as write_a, write_b, write_bank and compare_payload_q do.
  logic        enable = 1'b0;
  logic [31:0] data = '0;

  always_ff @(posedge clk) begin
    enable <= enable_next;
    data   <= data_next;
  end

  logic        slot_clk;
  logic        mutant_clk;
  logic [31:0] slot_q = '0;
  logic [31:0] mutant_q = '0;

  ttf_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_mode (1'b0),
    .gated_clk (slot_clk)
  );

  ttf_clock_gate u_mutant_gate (
    .clk       (!clk),
    .enable    (enable),
    .scan_mode (1'b0),
    .gated_clk (mutant_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_q <= data;
  end

  always_ff @(posedge mutant_clk) begin
    mutant_q <= data;
  end

  // READER
  // What a rising-edge register takes from each slot, with the enable and data of the cycle that ends there.
  logic        started = 1'b0;
  logic [31:0] read_q = '0;
  logic [31:0] mutant_read_q = '0;
  logic        read_enable_q = 1'b0;
  logic [31:0] read_data_q = '0;

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    read_q        <= slot_q;
    mutant_read_q <= mutant_q;
    read_enable_q <= enable;
    read_data_q   <= data;
  end

  always_comb begin
    if (started) begin
      assert (mutant_read_q == (read_enable_q ? read_data_q : read_q));
    end
  end

endmodule

// Four-vector unit and enumerator with two stores, the second with a mutated write enable for one entry.
module ttf_store_proof #(
  parameter int MUTANT_ENTRY = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  list_closing,
  input  logic                  closing_bank,
  input  logic [8:0]            ready_filled,
  input  logic [1:0][8:0][31:0] list_entry,
  input  logic                  handover,
  input  logic                  seed_present,
  input  logic [31:0]           seed_track,
  input  logic [31:0]           m2_min,
  input  logic [31:0]           m2_max,
  input  logic [31:0]           pt2_min,
  input  logic [31:0]           pt2_max,
  input  logic                  store_bit      // written into bit 0 of both stores
);

  localparam int CONE_DEPTH = 10;
  localparam int NEIGHBOURS = CONE_DEPTH - 1;

  // UNIT AND ENUMERATOR
  logic [CONE_DEPTH-1:0] write_enable;
  logic [81:0]           write_entry;
  logic                  enumerate_start;
  logic [NEIGHBOURS-1:0] select_i;
  logic [NEIGHBOURS-1:0] select_j;
  logic                  triplet_valid;
  logic                  triplet_first;
  logic                  triplet_last;
  logic [3:0]            triplet_i;
  logic [3:0]            triplet_j;
  logic [31:0]           cut_m2_min;
  logic [31:0]           cut_m2_max;
  logic [31:0]           cut_pt2_min;
  logic [31:0]           cut_pt2_max;

  ttf_fourvec_unit #(
    .CONE_DEPTH (CONE_DEPTH)
  ) u_fourvec_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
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

  ttf_enumerator #(
    .CONE_DEPTH (CONE_DEPTH)
  ) u_enumerator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .start         (enumerate_start),
    .handover      (handover),
    .m2_min        (m2_min),
    .m2_max        (m2_max),
    .pt2_min       (pt2_min),
    .pt2_max       (pt2_max),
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

  // STORE PAIR
  // The mutant's enable of one entry drops the valid and kind terms, as Yosys reads line 249 of the unit.
  // Every bit of an entry has the same enable and select, so one free bit stands for any data that the unit
  // can write. The other bits stay zero and drop out, and so do the multipliers.
  logic [CONE_DEPTH-1:0] mutant_enable;
  logic [1:0][81:0]      seed_entry;
  logic [1:0][81:0]      operand_i;
  logic [1:0][81:0]      operand_j;

  always_comb begin
    mutant_enable               = write_enable;
    mutant_enable[MUTANT_ENTRY] = u_fourvec_unit.round_target_q == 4'(MUTANT_ENTRY);
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_store
    ttf_fourvec_store #(
      .CONE_DEPTH (CONE_DEPTH)
    ) u_store (
      .clk          (clk),
      .scan_mode    (1'b0),
      .write_enable (copy == 0 ? write_enable : mutant_enable),
      .write_entry  ({81'b0, store_bit}),
      .select_i     (select_i),
      .select_j     (select_j),
      .seed_entry   (seed_entry[copy]),
      .operand_i    (operand_i[copy]),
      .operand_j    (operand_j[copy])
    );
  end

  // CLOSING RULE
  // List closings are at least 64 cycles apart, as the tile proof shows under the replay bus rule.
  logic [6:0] since_closing = 7'h7f;

  always_ff @(posedge clk) begin
    if (list_closing) begin
      since_closing <= 7'd0;
    end else if (since_closing != 7'h7f) begin
      since_closing <= since_closing + 7'd1;
    end
  end

  // The mass unit is a pipeline whose results count only with cut_valid, which follows triplet_valid, so its
  // inputs matter only in cycles with triplet_valid.
  logic same_inputs;
  logic entry_read_q = 1'b0;
  logic entry_differed = 1'b0;

  assign same_inputs = seed_entry[0] == seed_entry[1] && operand_i[0] == operand_i[1] && operand_j[0] == operand_j[1];

  always_ff @(posedge clk) begin
    entry_read_q <= MUTANT_ENTRY < NEIGHBOURS
                  ? select_i[MUTANT_ENTRY % NEIGHBOURS] || select_j[MUTANT_ENTRY % NEIGHBOURS]
                  : 1'b1;
    if (g_store[0].u_store.entry[MUTANT_ENTRY] != g_store[1].u_store.entry[MUTANT_ENTRY]) begin
      entry_differed <= 1'b1;
    end
  end

`ifndef UNRESTRICTED
  always_comb begin
    assume (!(list_closing && since_closing < 7'd63));
  end
`endif

  always_comb begin
    assert (!triplet_valid || same_inputs);
  end

`ifndef UNRESTRICTED
  // Under the rule the mutant store does differ, and a counted triplet reads the entry afterwards.
  always_comb begin
    cover (entry_differed && triplet_valid && entry_read_q);
  end
`endif

endmodule
