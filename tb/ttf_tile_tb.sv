// Self-checking testbench of one seed tile, with events back to back against the C model.
`timescale 1ns / 1ps

module ttf_tile_tb #(
  parameter int CONE_DEPTH = 10
);

  // PARAMETERS

  localparam int TILE_LATENCY = 77 + 2 * (CONE_DEPTH - 1) + (CONE_DEPTH - 1) * (CONE_DEPTH - 2) / 2;
  localparam int EVENT_PERIOD = 64;
  localparam int SEED_CYCLES = 6;
  localparam int TILE_INDEX = 7;                  // its seed rides on lane 1 in the fourth seed cycle
  localparam int RESET_CYCLES = 8;
  localparam int FIRST_REPLAY = 20;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_REPORTS = 100;
  localparam logic [3:0] NO_RANK = 4'hf;          // no tile has this index

  // DESIGN

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   seed_valid = '0;
  logic [7:0]   seed_rank = {NO_RANK, NO_RANK};
  logic [127:0] seed_data = '0;
  logic [1:0]   replay_valid = '0;
  logic         replay_first = 1'b0;
  logic         replay_last = 1'b0;
  logic [127:0] replay_data = '0;
  logic [17:0]  cfg_cone_r2 = '0;
  logic [17:0]  cfg_annulus_r2 = '0;
  logic [9:0]   cfg_dz_max = '0;
  logic [31:0]  cfg_m2_min = '0;
  logic [31:0]  cfg_m2_max = '0;
  logic [31:0]  cfg_pt2_min = '0;
  logic [31:0]  cfg_pt2_max = '0;
  logic         cand_valid;
  logic [63:0]  cand_data;
  logic [3:0]   scan_out;

  ttf_tile #(
    .CONE_DEPTH (CONE_DEPTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_index     (4'(TILE_INDEX)),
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

  // CLOCK

  real period_ns;
  real clock_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clock_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - clock_high_ns) clk = 1'b1;
      #(clock_high_ns) clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // REPORTING

  string case_name;
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_run(int candidates, int found);
    $display("SUMMARY tile test case %s at CONE_DEPTH %0d: %0d events, %0d with a candidate, latency %0d, %0d failures",
             case_name, CONE_DEPTH, event_count, found, TILE_LATENCY, failures);
    if (candidates != event_count)
      $display("FAIL cycle %0d: %0d cand_valid pulses for %0d events", cycle, candidates, event_count);
    if (failures == 0 && candidates == event_count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // VECTORS

  localparam string VECTOR_FILES [5] = '{"tile_counts.hex", "tile_seed.hex", "tile_cfg.hex", "tile_replay.hex",
                                          "tile_expect.hex"};

  int event_count;

  logic [35:0]  counts_memory [1];
  logic [71:0]  seed_memory [MAX_EVENTS];
  logic [179:0] config_memory [MAX_EVENTS];
  logic [135:0] replay_memory [MAX_EVENTS * EVENT_PERIOD];
  logic [67:0]  expect_memory [MAX_EVENTS];

  function automatic bit file_present(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // A marker in a spare top bit shows a line that the file did not fill.
  function automatic bit load_vectors();
    string folder = {"tests/cases/", case_name};
    string path;
    int missing = 0;

    foreach (VECTOR_FILES[n]) begin
      path = {folder, "/", VECTOR_FILES[n]};
      if (!file_present(path)) begin
        fail({"missing vector file ", path});
        return 1'b0;
      end
    end

    counts_memory[0] = {1'b1, 35'b0};
    $readmemh({folder, "/tile_counts.hex"}, counts_memory);
    event_count = int'(counts_memory[0][31:0]);
    if (counts_memory[0][35] || event_count < 2 || event_count >= MAX_EVENTS) begin
      fail($sformatf("tile_counts.hex is empty or out of range: %0d events", event_count));
      return 1'b0;
    end

    for (int e = 0; e <= event_count; e++) begin
      seed_memory[e] = {1'b1, 71'b0};
      config_memory[e] = {1'b1, 179'b0};
      expect_memory[e] = {1'b1, 67'b0};
    end
    for (int n = 0; n <= event_count * EVENT_PERIOD; n++)
      replay_memory[n] = {1'b1, 135'b0};
    $readmemh({folder, "/tile_seed.hex"}, seed_memory);
    $readmemh({folder, "/tile_cfg.hex"}, config_memory);
    $readmemh({folder, "/tile_replay.hex"}, replay_memory);
    $readmemh({folder, "/tile_expect.hex"}, expect_memory);

    for (int e = 0; e < event_count; e++)
      missing += seed_memory[e][71] + config_memory[e][179] + expect_memory[e][67];
    for (int n = 0; n < event_count * EVENT_PERIOD; n++)
      missing += replay_memory[n][135];
    missing += 3 - seed_memory[event_count][71] - config_memory[event_count][179] - expect_memory[event_count][67];
    missing += 1 - replay_memory[event_count * EVENT_PERIOD][135];
    if (missing != 0) begin
      fail($sformatf("the tile vector files do not all hold %0d events", event_count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // STIMULUS

  // Event e replays from cycle FIRST_REPLAY + 64e, and its seed bus runs in the six cycles before.
  function automatic void drive(int c);
    int replay_offset = c - FIRST_REPLAY;
    int seed_offset = c - FIRST_REPLAY + SEED_CYCLES;
    int e;
    int p;
    logic [71:0] seed_word;
    logic [179:0] config_word;
    logic [131:0] pair;

    rst_n = c >= RESET_CYCLES;

    // seed bus, decoys on the other ranks
    seed_valid = '0;
    seed_rank = {NO_RANK, NO_RANK};
    seed_data = {$urandom, $urandom, $urandom, $urandom};
    e = seed_offset / EVENT_PERIOD;
    p = seed_offset % EVENT_PERIOD;
    if (seed_offset >= 0 && e < event_count && p < SEED_CYCLES) begin
      for (int lane = 0; lane < 2; lane++) begin
        int rank = 2 * p + lane;
        if (rank == TILE_INDEX)
          seed_word = seed_memory[e];
        else
          seed_word = {3'b0, rank % 3 != 0, seed_memory[(e + 1 + rank) % event_count][63:0]};
        seed_valid[lane] = seed_word[64];
        seed_rank[4 * lane +: 4] = 4'(rank);
        seed_data[64 * lane +: 64] = seed_word[63:0];
      end
    end

    // replay and windows
    replay_valid = '0;
    replay_first = 1'b0;
    replay_last = 1'b0;
    replay_data = '0;
    config_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    e = replay_offset / EVENT_PERIOD;
    p = replay_offset % EVENT_PERIOD;
    if (replay_offset >= 0 && e < event_count) begin
      pair = replay_memory[e * EVENT_PERIOD + p][131:0];
      replay_valid = pair[129:128];
      replay_first = p == 0;
      replay_last = p == EVENT_PERIOD - 1;
      replay_data = pair[127:0];

      // A slot sent empty may hold any stale word.
      if (!pair[128] && pair[63:0] == '0)
        replay_data[63:0] = {$urandom, $urandom};
      if (!pair[129] && pair[127:64] == '0)
        replay_data[127:64] = {$urandom, $urandom};
      if (p == 0)
        config_word = config_memory[e];
    end
    {cfg_pt2_max, cfg_pt2_min, cfg_m2_max, cfg_m2_min, cfg_dz_max, cfg_annulus_r2, cfg_cone_r2} = config_word[173:0];
  endfunction

  // CHECKS

  initial begin
    int last_cycle;
    int candidates = 0;
    int found = 0;
    int offset;
    int e;
    bit due;
    bit held = 1'b0;
    logic [63:0] held_data = '0;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "tile_depth10";
    if (!load_vectors()) begin
      $display("BENCH FAIL");
      $finish;
    end
    last_cycle = FIRST_REPLAY + (event_count - 1) * EVENT_PERIOD + TILE_LATENCY + EVENT_PERIOD;

    while (cycle <= last_cycle) begin
      @(negedge clk);
      drive(cycle);

      // pulse due for event e
      if (cycle >= FIRST_REPLAY + TILE_LATENCY) begin
        offset = cycle - FIRST_REPLAY - TILE_LATENCY;
        e = offset / EVENT_PERIOD;
        due = offset % EVENT_PERIOD == 0 && e < event_count;
        if (due && !cand_valid)
          fail($sformatf("event %0d: no cand_valid %0d cycles after replay_first", e, TILE_LATENCY));
        if (due && cand_valid && cand_data != expect_memory[e][63:0])
          fail($sformatf("event %0d: cand_data %016h, expected %016h", e, cand_data, expect_memory[e][63:0]));
        if (due && cand_valid && cand_data[63])
          found++;
        if (!due && cand_valid)
          fail("cand_valid in a cycle when no event is due");
      end else if (rst_n && cand_valid) begin
        fail("cand_valid before any event is due");
      end

      if (cand_valid) begin
        candidates++;
        held = 1'b1;
        held_data = cand_data;
      end else if (held && cand_data != held_data) begin
        fail($sformatf("cand_data changed to %016h between pulses", cand_data));
        held_data = cand_data;
      end
    end
    finish_run(candidates, found);
  end

endmodule
