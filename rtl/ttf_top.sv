// Lindau-TTF top level around the twelve seed tiles.
module ttf_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        trk_a_valid,
  input  logic        trk_a_last,
  input  logic [63:0] trk_a_data,
  input  logic        trk_b_valid,
  input  logic        trk_b_last,
  input  logic [63:0] trk_b_data,

  output logic        tau_valid,
  output logic        tau_last,
  output logic [63:0] tau_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  input  logic        ring_data_in,
  output logic        ring_data_out,
  output logic        ring_busy,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out
);

  // SCAN
  // Chains 0 to 3 run from scan_in through chain c of every tile in loop order, tiles 10, 8, 6, 4, 2, 0 in the
  // north row and 1, 3, 5, 7, 9, 11 in the south row, as declared at the tiles below. The flow stitches the
  // top's own clk flops after tile 11 and the ring_clk flops into chain 4, and drives scan_out.
  assign scan_out = 5'd0;

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  ttf_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_reset_n)
  );

  ttf_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (ring_reset_n)
  );

  // The ring reset in the core's domain resets the core side of the status handshake
  logic status_reset_n;

  ttf_reset_sync u_status_reset_sync (
    .clk         (clk),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (status_reset_n)
  );

  // INPUT
  logic            accept_a;
  logic            accept_b;
  logic [53:0]     track_a;
  logic [53:0]     track_b;
  logic [6:0]      address_a;
  logic [6:0]      address_b;
  logic [2:0]      write_slot;
  logic [7:0][4:0] sector_count;
  logic            frame_end;
  logic            frame_good_end;
  logic            frame_tag;
  logic            tag_increment;
  logic            tag_decrement;
  logic            tag_copy;
  logic            event_done;
  logic            event_tag;
  logic [2:0]      event_slot;
  logic [15:0]     dropped_tracks;
  logic [7:0]      bad_events;
  logic [7:0]      unconfigured_events;
  logic            current_copy;
  logic            config_valid;

  ttf_input u_input (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .trk_a_valid         (trk_a_valid),
    .trk_a_last          (trk_a_last),
    .trk_a_data          (trk_a_data),
    .trk_b_valid         (trk_b_valid),
    .trk_b_last          (trk_b_last),
    .trk_b_data          (trk_b_data),
    .config_valid        (config_valid),
    .current_copy        (current_copy),
    .accept_a            (accept_a),
    .accept_b            (accept_b),
    .track_a             (track_a),
    .track_b             (track_b),
    .address_a           (address_a),
    .address_b           (address_b),
    .write_slot          (write_slot),
    .sector_count        (sector_count),
    .frame_end           (frame_end),
    .frame_good_end      (frame_good_end),
    .frame_tag           (frame_tag),
    .tag_increment       (tag_increment),
    .tag_decrement       (tag_decrement),
    .tag_copy            (tag_copy),
    .event_done          (event_done),
    .event_tag           (event_tag),
    .event_slot          (event_slot),
    .dropped_tracks      (dropped_tracks),
    .bad_events          (bad_events),
    .unconfigured_events (unconfigured_events)
  );

  // EVENT BUFFER
  logic             read_a;
  logic             read_b;
  logic [1:0]       read_sector;
  logic [6:0]       read_address;
  logic [7:0][4:0]  event_count;
  logic [7:0][63:0] read_data;

  ttf_event_buffer u_event_buffer (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .accept_a     (accept_a),
    .accept_b     (accept_b),
    .track_a      (track_a),
    .track_b      (track_b),
    .address_a    (address_a[5:0]),
    .address_b    (address_b[5:0]),
    .write_slot   (write_slot),
    .sector_count (sector_count),
    .count_load   (frame_good_end),
    .read_a       (read_a),
    .read_b       (read_b),
    .read_sector  (read_sector),
    .read_address (read_address),
    .event_count  (event_count),
    .read_data    (read_data)
  );

  // SEED SORTER
  logic [14:0]       seed_pt_min;
  logic              seed_quality_cut;
  logic              result_ready;
  logic              result_tag;
  logic [11:0][57:0] result;

  ttf_seed_sorter u_sorter (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_mode      (scan_mode),
    .accept_a       (accept_a),
    .accept_b       (accept_b),
    .track_a        (track_a[49:0]),
    .track_b        (track_b[49:0]),
    .address_a      (address_a),
    .address_b      (address_b),
    .seed_pt_min    (seed_pt_min),
    .seed_quality_cut (seed_quality_cut),
    .quality_a      (track_a[53]),
    .quality_b      (track_b[53]),
    .frame_end      (frame_end),
    .frame_good_end (frame_good_end),
    .frame_tag      (frame_tag),
    .result_ready   (result_ready),
    .result_tag     (result_tag),
    .result         (result)
  );

  // REPLAY
  logic             replay_tag;
  logic [173:0]     event_config;
  logic [1:0]       mouth_replay_valid;
  logic             mouth_replay_first;
  logic             mouth_replay_last;
  logic [1:0][49:0] mouth_replay_data;
  logic [173:0]     mouth_config;

  ttf_replay u_replay (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_mode     (scan_mode),
    .event_done    (event_done),
    .event_tag     (event_tag),
    .event_slot    (event_slot),
    .event_count   (event_count),
    .read_a        (read_a),
    .read_b        (read_b),
    .read_sector   (read_sector),
    .read_address  (read_address),
    .read_data     (read_data),
    .replay_tag    (replay_tag),
    .event_config  (event_config),
    .replay_valid  (mouth_replay_valid),
    .replay_first  (mouth_replay_first),
    .replay_last   (mouth_replay_last),
    .replay_data   (mouth_replay_data),
    .replay_config (mouth_config)
  );

  // SEED BUS
  logic [1:0]       mouth_seed_valid;
  logic [7:0]       mouth_seed_rank;
  logic [1:0][56:0] mouth_seed_data;

  ttf_seed_bus u_seed_bus (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_mode  (scan_mode),
    .start      (result_ready),
    .seeds      (result),
    .seed_valid (mouth_seed_valid),
    .seed_rank  (mouth_seed_rank),
    .seed_data  (mouth_seed_data)
  );

  // SPINE
  // The replay, configuration and reset go through the mouth, the centre stage and a half stage.
  // The seed bus goes from its mouth register straight to the half stages. The west half feeds
  // columns 0 to 2 (ranks 6 to 11) and the east half columns 3 to 5 (ranks 0 to 5).
  logic         mouth_reset_n;
  logic         centre_reset_n;
  logic [3:0]   centre_control;
  logic [273:0] centre_data;

  always_ff @(posedge clk) begin
    mouth_reset_n <= core_reset_n;
  end

  ttf_spine_stage #(
    .CONTROL_WIDTH (4),
    .DATA_WIDTH    (274)
  ) u_spine_centre (
    .clk         (clk),
    .reset_n_in  (mouth_reset_n),
    .control_in  ({mouth_replay_last, mouth_replay_first, mouth_replay_valid}),
    .data_in     ({mouth_config, mouth_replay_data}),
    .reset_n_out (centre_reset_n),
    .control_out (centre_control),
    .data_out    (centre_data)
  );

  // HALF STAGES
  logic             west_reset_n;
  logic [1:0]       west_seed_valid;
  logic [7:0]       west_seed_rank;
  logic [1:0][56:0] west_seed_data;
  logic [1:0]       west_replay_valid;
  logic             west_replay_first;
  logic             west_replay_last;
  logic [1:0][49:0] west_replay_data;
  logic [173:0]     west_config;

  ttf_spine_stage #(
    .CONTROL_WIDTH (6),
    .DATA_WIDTH    (396)
  ) u_spine_west (
    .clk         (clk),
    .reset_n_in  (centre_reset_n),
    .control_in  ({mouth_seed_valid, centre_control}),
    .data_in     ({mouth_seed_rank, mouth_seed_data, centre_data}),
    .reset_n_out (west_reset_n),
    .control_out ({west_seed_valid, west_replay_last, west_replay_first, west_replay_valid}),
    .data_out    ({west_seed_rank, west_seed_data, west_config, west_replay_data})
  );

  logic             east_reset_n;
  logic [1:0]       east_seed_valid;
  logic [7:0]       east_seed_rank;
  logic [1:0][56:0] east_seed_data;
  logic [1:0]       east_replay_valid;
  logic             east_replay_first;
  logic             east_replay_last;
  logic [1:0][49:0] east_replay_data;
  logic [173:0]     east_config;

  ttf_spine_stage #(
    .CONTROL_WIDTH (6),
    .DATA_WIDTH    (396)
  ) u_spine_east (
    .clk         (clk),
    .reset_n_in  (centre_reset_n),
    .control_in  ({mouth_seed_valid, centre_control}),
    .data_in     ({mouth_seed_rank, mouth_seed_data, centre_data}),
    .reset_n_out (east_reset_n),
    .control_out ({east_seed_valid, east_replay_last, east_replay_first, east_replay_valid}),
    .data_out    ({east_seed_rank, east_seed_data, east_config, east_replay_data})
  );

  // TILE PIN WORDS
  // The tiles read only the seed address and the pT, phi, eta, z0 and charge of each lane. The other bits are tied
  // low at the tile pins, so that they cost a tie cell each and no spine register or wire.
  logic [127:0] west_tile_seed_data;
  logic [127:0] west_tile_replay_data;
  logic [127:0] east_tile_seed_data;
  logic [127:0] east_tile_replay_data;

  assign west_tile_seed_data   = {3'd0, west_seed_data[1][56:50], 4'd0, west_seed_data[1][49:0],
                                  3'd0, west_seed_data[0][56:50], 4'd0, west_seed_data[0][49:0]};
  assign west_tile_replay_data = {14'd0, west_replay_data[1], 14'd0, west_replay_data[0]};
  assign east_tile_seed_data   = {3'd0, east_seed_data[1][56:50], 4'd0, east_seed_data[1][49:0],
                                  3'd0, east_seed_data[0][56:50], 4'd0, east_seed_data[0][49:0]};
  assign east_tile_replay_data = {14'd0, east_replay_data[1], 14'd0, east_replay_data[0]};

  // TILES
  // Tile k takes rank k and sits in column 5 - k/2 from the west, north of the spine for even k,
  // so that rank 0 is next to the tau port at the east end of the collection chain.
  logic [11:0]       cand_valid;
  logic [11:0][63:0] cand_data;
  // Tile 11 ends the tile part of each chain, and the flow joins its scan_out to the top's own flops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0][3:0]  tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  ttf_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (east_reset_n),
    .tile_index     (4'd0),
    .seed_valid     (east_seed_valid),
    .seed_rank      (east_seed_rank),
    .seed_data      (east_tile_seed_data),
    .replay_valid   (east_replay_valid),
    .replay_first   (east_replay_first),
    .replay_last    (east_replay_last),
    .replay_data    (east_tile_replay_data),
    .cfg_cone_r2    (east_config[17:0]),
    .cfg_annulus_r2 (east_config[35:18]),
    .cfg_dz_max     (east_config[45:36]),
    .cfg_m2_min     (east_config[77:46]),
    .cfg_m2_max     (east_config[109:78]),
    .cfg_pt2_min    (east_config[141:110]),
    .cfg_pt2_max    (east_config[173:142]),
    .cand_valid     (cand_valid[0]),
    .cand_data      (cand_data[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[2]),
    .scan_out       (tile_scan_out[0])
  );

  ttf_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (east_reset_n),
    .tile_index     (4'd1),
    .seed_valid     (east_seed_valid),
    .seed_rank      (east_seed_rank),
    .seed_data      (east_tile_seed_data),
    .replay_valid   (east_replay_valid),
    .replay_first   (east_replay_first),
    .replay_last    (east_replay_last),
    .replay_data    (east_tile_replay_data),
    .cfg_cone_r2    (east_config[17:0]),
    .cfg_annulus_r2 (east_config[35:18]),
    .cfg_dz_max     (east_config[45:36]),
    .cfg_m2_min     (east_config[77:46]),
    .cfg_m2_max     (east_config[109:78]),
    .cfg_pt2_min    (east_config[141:110]),
    .cfg_pt2_max    (east_config[173:142]),
    .cand_valid     (cand_valid[1]),
    .cand_data      (cand_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[0]),
    .scan_out       (tile_scan_out[1])
  );

  ttf_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (east_reset_n),
    .tile_index     (4'd2),
    .seed_valid     (east_seed_valid),
    .seed_rank      (east_seed_rank),
    .seed_data      (east_tile_seed_data),
    .replay_valid   (east_replay_valid),
    .replay_first   (east_replay_first),
    .replay_last    (east_replay_last),
    .replay_data    (east_tile_replay_data),
    .cfg_cone_r2    (east_config[17:0]),
    .cfg_annulus_r2 (east_config[35:18]),
    .cfg_dz_max     (east_config[45:36]),
    .cfg_m2_min     (east_config[77:46]),
    .cfg_m2_max     (east_config[109:78]),
    .cfg_pt2_min    (east_config[141:110]),
    .cfg_pt2_max    (east_config[173:142]),
    .cand_valid     (cand_valid[2]),
    .cand_data      (cand_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[4]),
    .scan_out       (tile_scan_out[2])
  );

  ttf_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (east_reset_n),
    .tile_index     (4'd3),
    .seed_valid     (east_seed_valid),
    .seed_rank      (east_seed_rank),
    .seed_data      (east_tile_seed_data),
    .replay_valid   (east_replay_valid),
    .replay_first   (east_replay_first),
    .replay_last    (east_replay_last),
    .replay_data    (east_tile_replay_data),
    .cfg_cone_r2    (east_config[17:0]),
    .cfg_annulus_r2 (east_config[35:18]),
    .cfg_dz_max     (east_config[45:36]),
    .cfg_m2_min     (east_config[77:46]),
    .cfg_m2_max     (east_config[109:78]),
    .cfg_pt2_min    (east_config[141:110]),
    .cfg_pt2_max    (east_config[173:142]),
    .cand_valid     (cand_valid[3]),
    .cand_data      (cand_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[1]),
    .scan_out       (tile_scan_out[3])
  );

  ttf_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (east_reset_n),
    .tile_index     (4'd4),
    .seed_valid     (east_seed_valid),
    .seed_rank      (east_seed_rank),
    .seed_data      (east_tile_seed_data),
    .replay_valid   (east_replay_valid),
    .replay_first   (east_replay_first),
    .replay_last    (east_replay_last),
    .replay_data    (east_tile_replay_data),
    .cfg_cone_r2    (east_config[17:0]),
    .cfg_annulus_r2 (east_config[35:18]),
    .cfg_dz_max     (east_config[45:36]),
    .cfg_m2_min     (east_config[77:46]),
    .cfg_m2_max     (east_config[109:78]),
    .cfg_pt2_min    (east_config[141:110]),
    .cfg_pt2_max    (east_config[173:142]),
    .cand_valid     (cand_valid[4]),
    .cand_data      (cand_data[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[6]),
    .scan_out       (tile_scan_out[4])
  );

  ttf_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (east_reset_n),
    .tile_index     (4'd5),
    .seed_valid     (east_seed_valid),
    .seed_rank      (east_seed_rank),
    .seed_data      (east_tile_seed_data),
    .replay_valid   (east_replay_valid),
    .replay_first   (east_replay_first),
    .replay_last    (east_replay_last),
    .replay_data    (east_tile_replay_data),
    .cfg_cone_r2    (east_config[17:0]),
    .cfg_annulus_r2 (east_config[35:18]),
    .cfg_dz_max     (east_config[45:36]),
    .cfg_m2_min     (east_config[77:46]),
    .cfg_m2_max     (east_config[109:78]),
    .cfg_pt2_min    (east_config[141:110]),
    .cfg_pt2_max    (east_config[173:142]),
    .cand_valid     (cand_valid[5]),
    .cand_data      (cand_data[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[3]),
    .scan_out       (tile_scan_out[5])
  );

  ttf_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (west_reset_n),
    .tile_index     (4'd6),
    .seed_valid     (west_seed_valid),
    .seed_rank      (west_seed_rank),
    .seed_data      (west_tile_seed_data),
    .replay_valid   (west_replay_valid),
    .replay_first   (west_replay_first),
    .replay_last    (west_replay_last),
    .replay_data    (west_tile_replay_data),
    .cfg_cone_r2    (west_config[17:0]),
    .cfg_annulus_r2 (west_config[35:18]),
    .cfg_dz_max     (west_config[45:36]),
    .cfg_m2_min     (west_config[77:46]),
    .cfg_m2_max     (west_config[109:78]),
    .cfg_pt2_min    (west_config[141:110]),
    .cfg_pt2_max    (west_config[173:142]),
    .cand_valid     (cand_valid[6]),
    .cand_data      (cand_data[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[8]),
    .scan_out       (tile_scan_out[6])
  );

  ttf_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (west_reset_n),
    .tile_index     (4'd7),
    .seed_valid     (west_seed_valid),
    .seed_rank      (west_seed_rank),
    .seed_data      (west_tile_seed_data),
    .replay_valid   (west_replay_valid),
    .replay_first   (west_replay_first),
    .replay_last    (west_replay_last),
    .replay_data    (west_tile_replay_data),
    .cfg_cone_r2    (west_config[17:0]),
    .cfg_annulus_r2 (west_config[35:18]),
    .cfg_dz_max     (west_config[45:36]),
    .cfg_m2_min     (west_config[77:46]),
    .cfg_m2_max     (west_config[109:78]),
    .cfg_pt2_min    (west_config[141:110]),
    .cfg_pt2_max    (west_config[173:142]),
    .cand_valid     (cand_valid[7]),
    .cand_data      (cand_data[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[5]),
    .scan_out       (tile_scan_out[7])
  );

  ttf_tile u_tile_8 (
    .clk            (clk),
    .rst_n          (west_reset_n),
    .tile_index     (4'd8),
    .seed_valid     (west_seed_valid),
    .seed_rank      (west_seed_rank),
    .seed_data      (west_tile_seed_data),
    .replay_valid   (west_replay_valid),
    .replay_first   (west_replay_first),
    .replay_last    (west_replay_last),
    .replay_data    (west_tile_replay_data),
    .cfg_cone_r2    (west_config[17:0]),
    .cfg_annulus_r2 (west_config[35:18]),
    .cfg_dz_max     (west_config[45:36]),
    .cfg_m2_min     (west_config[77:46]),
    .cfg_m2_max     (west_config[109:78]),
    .cfg_pt2_min    (west_config[141:110]),
    .cfg_pt2_max    (west_config[173:142]),
    .cand_valid     (cand_valid[8]),
    .cand_data      (cand_data[8]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[10]),
    .scan_out       (tile_scan_out[8])
  );

  ttf_tile u_tile_9 (
    .clk            (clk),
    .rst_n          (west_reset_n),
    .tile_index     (4'd9),
    .seed_valid     (west_seed_valid),
    .seed_rank      (west_seed_rank),
    .seed_data      (west_tile_seed_data),
    .replay_valid   (west_replay_valid),
    .replay_first   (west_replay_first),
    .replay_last    (west_replay_last),
    .replay_data    (west_tile_replay_data),
    .cfg_cone_r2    (west_config[17:0]),
    .cfg_annulus_r2 (west_config[35:18]),
    .cfg_dz_max     (west_config[45:36]),
    .cfg_m2_min     (west_config[77:46]),
    .cfg_m2_max     (west_config[109:78]),
    .cfg_pt2_min    (west_config[141:110]),
    .cfg_pt2_max    (west_config[173:142]),
    .cand_valid     (cand_valid[9]),
    .cand_data      (cand_data[9]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[7]),
    .scan_out       (tile_scan_out[9])
  );

  ttf_tile u_tile_10 (
    .clk            (clk),
    .rst_n          (west_reset_n),
    .tile_index     (4'd10),
    .seed_valid     (west_seed_valid),
    .seed_rank      (west_seed_rank),
    .seed_data      (west_tile_seed_data),
    .replay_valid   (west_replay_valid),
    .replay_first   (west_replay_first),
    .replay_last    (west_replay_last),
    .replay_data    (west_tile_replay_data),
    .cfg_cone_r2    (west_config[17:0]),
    .cfg_annulus_r2 (west_config[35:18]),
    .cfg_dz_max     (west_config[45:36]),
    .cfg_m2_min     (west_config[77:46]),
    .cfg_m2_max     (west_config[109:78]),
    .cfg_pt2_min    (west_config[141:110]),
    .cfg_pt2_max    (west_config[173:142]),
    .cand_valid     (cand_valid[10]),
    .cand_data      (cand_data[10]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (tile_scan_out[10])
  );

  ttf_tile u_tile_11 (
    .clk            (clk),
    .rst_n          (west_reset_n),
    .tile_index     (4'd11),
    .seed_valid     (west_seed_valid),
    .seed_rank      (west_seed_rank),
    .seed_data      (west_tile_seed_data),
    .replay_valid   (west_replay_valid),
    .replay_first   (west_replay_first),
    .replay_last    (west_replay_last),
    .replay_data    (west_tile_replay_data),
    .cfg_cone_r2    (west_config[17:0]),
    .cfg_annulus_r2 (west_config[35:18]),
    .cfg_dz_max     (west_config[45:36]),
    .cfg_m2_min     (west_config[77:46]),
    .cfg_m2_max     (west_config[109:78]),
    .cfg_pt2_min    (west_config[141:110]),
    .cfg_pt2_max    (west_config[173:142]),
    .cand_valid     (cand_valid[11]),
    .cand_data      (cand_data[11]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_out[9]),
    .scan_out       (tile_scan_out[11])
  );

  // COLLECTION CHAIN
  logic        candidates_loaded;
  logic [11:0] found;
  logic        kept_valid;
  logic [11:0] kept;
  logic        kept_tag;
  logic        list_done;
  logic        list_tag;

  ttf_collect_chain u_collect (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .loaded     (candidates_loaded),
    .found      (found),
    .kept_valid (kept_valid),
    .kept       (kept),
    .kept_tag   (kept_tag),
    .tau_valid  (tau_valid),
    .tau_last   (tau_last),
    .tau_data   (tau_data),
    .list_done  (list_done),
    .list_tag   (list_tag)
  );

  // ARBITER
  logic [17:0] seeds_overlap_r2;

  ttf_arbiter u_arbiter (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_mode         (scan_mode),
    .seeds             (result),
    .seeds_ready       (result_ready),
    .seeds_tag         (result_tag),
    .seeds_overlap_r2  (seeds_overlap_r2),
    .candidates_loaded (candidates_loaded),
    .found             (found),
    .kept_valid        (kept_valid),
    .kept              (kept),
    .kept_tag          (kept_tag)
  );

  // CONFIGURATION
  logic         transfer_request;
  logic         transfer_valid;
  logic [207:0] transfer_data;
  logic         transfer_acknowledge;
  logic         status_request;
  logic [34:0]  status_word;
  logic         status_acknowledge;

  ttf_config_ring u_config_ring (
    .ring_clk             (ring_clk),
    .reset_n              (ring_reset_n),
    .scan_mode            (scan_mode),
    .ring_shift           (ring_shift),
    .ring_update          (ring_update),
    .ring_capture         (ring_capture),
    .ring_data_in         (ring_data_in),
    .ring_data_out        (ring_data_out),
    .ring_busy            (ring_busy),
    .transfer_request     (transfer_request),
    .transfer_valid       (transfer_valid),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .status_request       (status_request),
    .status_word          (status_word),
    .status_acknowledge   (status_acknowledge)
  );

  ttf_config u_config (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .status_reset_n       (status_reset_n),
    .scan_mode            (scan_mode),
    .transfer_request     (transfer_request),
    .transfer_valid       (transfer_valid),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .status_request       (status_request),
    .status_word          (status_word),
    .status_acknowledge   (status_acknowledge),
    .dropped_tracks       (dropped_tracks),
    .bad_events           (bad_events),
    .unconfigured_events  (unconfigured_events),
    .current_copy         (current_copy),
    .config_valid         (config_valid),
    .tag_increment        (tag_increment),
    .tag_decrement        (tag_decrement),
    .tag_copy             (tag_copy),
    .list_done            (list_done),
    .list_tag             (list_tag),
    .frame_tag            (frame_tag),
    .seed_pt_min          (seed_pt_min),
    .seed_quality_cut     (seed_quality_cut),
    .replay_tag           (replay_tag),
    .replay_config        (event_config),
    .seeds_tag            (result_tag),
    .overlap_r2           (seeds_overlap_r2)
  );

  // ASSERTION
  // The ring samples the status word only while its synchronized reset is high, from the rise of the core's status
  // request until the ring's acknowledge rises; the word is held in that window. The window opens only with the
  // ring out of reset, so an acknowledge left from before a ring reset, which falls at the ring's first edge in
  // reset, cannot open it. The two registers serve the assertion alone, and synthesis removes them with it.
  logic        status_window;
  logic        status_exposed_q;
  logic [34:0] status_held_q;

  assign status_window = ring_reset_n & status_reset_n & !status_acknowledge;

  always_ff @(posedge clk) begin
    status_exposed_q <= status_window & (status_exposed_q | status_request);
    status_held_q    <= status_word;
    if (status_window & status_exposed_q) begin
      assert (status_word == status_held_q)
        else $error("status word changed while the ring may sample it");
    end
  end

endmodule
