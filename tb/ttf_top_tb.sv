// Self-checking testbench of ttf_top, driven by the vectors of the C model.
`timescale 1ns / 1ps

module ttf_top_tb;

  // PARAMETERS

  localparam int CONE_DEPTH = 10;                 // default of ttf_top, not passed down
  localparam int LATENCY = 104 + 2 * (CONE_DEPTH - 1) + (CONE_DEPTH - 1) * (CONE_DEPTH - 2) / 2;
  localparam int LIST_LENGTH = 12;
  localparam int EVENT_PERIOD = 64;
  localparam int SECTOR_DEPTH = 16;
  localparam int RING_BITS = 208;
  localparam int SYNC_EDGES = 2;                  // reset synchronizer, pin release to first ordinary edge
  localparam int RING_INPUT_STAGES = 1;           // ring controls act one edge after their pin register
  localparam int STATUS_AGE = 12;                 // ring cycles from a status word's load to its capture
  localparam int LONG_RING_RESET = 30;            // ring cycles
  localparam int RELOAD_QUIET = 16;               // ring cycles; ring_busy can dip for 13 within a reload
  localparam int RELOAD_RING_CYCLES = 24;         // release of rst_n to ring_busy low after the reload
  localparam real LATE_RESET_NS = 40.0;           // from the edge that takes an update to the core reset
  localparam int RING_TIMEOUT = 400;              // ring cycles
  localparam int UPDATE_RING_CYCLES = 12;         // ring_update to ring_busy low, once the older copy is free
  localparam int SWEEP_STEPS = 12;
  localparam int STATUS_ROUND = 6;                // ring cycles from one status request to the next
  localparam int STATUS_SWEEP_STEPS = 12;
  localparam real STATUS_SWEEP_STEP_NS = 5.0;
  localparam int BOTH_RESETS_STEPS = 3;
  localparam real BOTH_RESETS_FIRST_NS = 0.1;
  localparam real BOTH_RESETS_STEP_NS = 0.4;
  localparam int BOTH_RESETS_CORE_EDGES = 5;      // falling clk edges, so rst_n is low for 4 to 5 cycles
  localparam int SHORT_RESET_STEPS = 12;
  localparam real SHORT_RESET_WIDTH_NS = 1.6;
  localparam real SHORT_RELEASE_FIRST_NS = 3.8;   // before the next rising edge of ring_clk
  localparam real SHORT_RELEASE_STEP_NS = 0.16;
  localparam int WRONG_STREAM_SPACING = 2;        // core cycles from one wrong-stream track to the next
  localparam int SATURATION_CYCLES = 32768 + SECTOR_DEPTH;   // two tracks a cycle
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;            // keeps ring edges off the core clock grid
  localparam real SWEEP_FIRST_NS = -3.0;
  localparam real SWEEP_STEP_NS = 4.3;
  localparam int MAX_STIMULUS = 65536;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_CONFIGS = 8;
  localparam int MAX_UPDATES = 64;
  localparam int MAX_EPOCHS = 64;
  localparam int MAX_REPORTS = 200;
  localparam int OPEN_CYCLE = 32'h7fffffff;

  localparam logic [63:0] LONE_TRACK_A = {37'b0, 12'h010, 15'd400};   // sector 0
  localparam logic [63:0] LONE_TRACK_B = {37'b0, 12'h810, 15'd400};   // sector 4
  localparam logic [131:0] LONE_TRACKS = {4'b0101, LONE_TRACK_B, LONE_TRACK_A};
  localparam logic [131:0] WRONG_STREAM_TRACK = {4'b0001, 64'b0, LONE_TRACK_B};   // sector 4 on stream A

  typedef enum int {LIST_MUST, LIST_MAY, LIST_NONE} expectation_t;
  typedef enum int {OPEN, LISTED, LOST} resolution_t;
  typedef enum int {CONFIG_VALID, CONFIG_INVALID, CONFIG_UNKNOWN} config_state_t;
  typedef enum int {RESYNC_ON, RESYNC_OFF, RESYNC_MAYBE} resync_t;

  // DESIGN

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         trk_a_valid = 1'b0;
  logic         trk_a_last = 1'b0;
  logic [63:0]  trk_a_data = '0;
  logic         trk_b_valid = 1'b0;
  logic         trk_b_last = 1'b0;
  logic [63:0]  trk_b_data = '0;
  logic         tau_valid;
  logic         tau_last;
  logic [63:0]  tau_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_data_in = 1'b0;
  logic         ring_data_out;
  logic         ring_busy;
  logic [4:0]   scan_out;

  ttf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .trk_a_valid   (trk_a_valid),
    .trk_a_last    (trk_a_last),
    .trk_a_data    (trk_a_data),
    .trk_b_valid   (trk_b_valid),
    .trk_b_last    (trk_b_last),
    .trk_b_data    (trk_b_data),
    .tau_valid     (tau_valid),
    .tau_last      (tau_last),
    .tau_data      (tau_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_data_in  (ring_data_in),
    .ring_data_out (ring_data_out),
    .ring_busy     (ring_busy),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (5'b0),
    .scan_out      (scan_out)
  );

  // CLOCKS

  real period_ns;
  real clock_high_ns;
  real clock_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clock_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    forever begin
      #(clock_low_ns) clk = 1'b1;
      #(clock_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // REPORTING

  string test_name;
  string case_name;
  string cases_folder;
  int failures = 0;
  bit finished = 1'b0;

  function automatic void fail(string text);
    if (finished)
      return;
    failures++;
    if (failures <= MAX_REPORTS)
      $display("FAIL cycle %0d: %s", cycle, text);
    else if (failures == MAX_REPORTS + 1)
      $display("FAIL cycle %0d: further failures are counted but not printed", cycle);
  endfunction

  // VECTORS

  localparam string VECTOR_FILES [5] = '{"counts.hex", "stim.hex", "cfg.hex", "events.hex", "expect.hex"};

  int stimulus_cycles;
  int event_count;
  int config_count;

  logic [99:0]  counts_memory [1];
  logic [135:0] stimulus_memory [MAX_STIMULUS];
  logic [243:0] config_memory [MAX_CONFIGS];
  logic [51:0]  event_memory [MAX_FRAMES];
  logic [67:0]  expect_memory [MAX_FRAMES * MAX_CONFIGS * LIST_LENGTH];

  function automatic bit file_present(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit lines_missing(string path, int found, int expected, bit marker_after);
    if (found == expected && marker_after)
      return 1'b0;
    abort($sformatf("%s has not %0d lines", path, expected));
    return 1'b1;
  endfunction

  // Each memory is filled with a marker in a spare top bit, so that a short file shows up.
  task automatic load_vectors();
    string folder = {cases_folder, "/", case_name};
    string path;
    int lines;
    int expect_lines;

    foreach (VECTOR_FILES[n]) begin
      path = {folder, "/", VECTOR_FILES[n]};
      if (!file_present(path)) begin
        abort({"missing vector file ", path});
        return;
      end
    end

    // counts
    path = {folder, "/counts.hex"};
    counts_memory[0] = {1'b1, 99'b0};
    $readmemh(path, counts_memory);
    stimulus_cycles = int'(counts_memory[0][95:64]);
    event_count = int'(counts_memory[0][63:32]);
    config_count = int'(counts_memory[0][31:0]);
    if (counts_memory[0][99] || stimulus_cycles < 1 || stimulus_cycles >= MAX_STIMULUS || event_count < 1
        || event_count >= MAX_FRAMES || config_count < 1 || config_count >= MAX_CONFIGS) begin
      abort($sformatf("%s is empty or out of range: %0d cycles, %0d events, %0d configurations",
                      path, stimulus_cycles, event_count, config_count));
      return;
    end

    // stimulus
    path = {folder, "/stim.hex"};
    for (int n = 0; n <= stimulus_cycles; n++)
      stimulus_memory[n] = {1'b1, 135'b0};
    $readmemh(path, stimulus_memory);
    lines = 0;
    for (int n = 0; n <= stimulus_cycles; n++)
      lines += stimulus_memory[n][135] ? 0 : 1;
    if (lines_missing(path, lines, stimulus_cycles, stimulus_memory[stimulus_cycles][135]))
      return;

    // configurations
    path = {folder, "/cfg.hex"};
    for (int n = 0; n <= config_count; n++)
      config_memory[n] = {1'b1, 243'b0};
    $readmemh(path, config_memory);
    lines = 0;
    for (int n = 0; n <= config_count; n++)
      lines += config_memory[n][243] ? 0 : 1;
    if (lines_missing(path, lines, config_count, config_memory[config_count][243]))
      return;

    // frames
    path = {folder, "/events.hex"};
    for (int n = 0; n <= event_count; n++)
      event_memory[n] = {1'b1, 51'b0};
    $readmemh(path, event_memory);
    lines = 0;
    for (int n = 0; n <= event_count; n++)
      lines += event_memory[n][51] ? 0 : 1;
    if (lines_missing(path, lines, event_count, event_memory[event_count][51]))
      return;

    // lists
    path = {folder, "/expect.hex"};
    expect_lines = event_count * config_count * LIST_LENGTH;
    for (int n = 0; n <= expect_lines; n++)
      expect_memory[n] = {1'b1, 67'b0};
    $readmemh(path, expect_memory);
    lines = 0;
    for (int n = 0; n <= expect_lines; n++)
      lines += expect_memory[n][67] ? 0 : 1;
    if (lines_missing(path, lines, expect_lines, expect_memory[expect_lines][67]))
      return;
  endtask

  function automatic logic [63:0] expected_word(int frame, int configuration, int entry);
    return expect_memory[(frame * config_count + configuration) * LIST_LENGTH + entry][63:0];
  endfunction

  // FRAMES

  // A frame ends with every cycle that has a last on either stream, as in the model's events.
  int frame_count = 0;
  int frame_T [MAX_FRAMES];                       // drive cycle of the last
  int frame_tag [MAX_FRAMES];                     // cycle that tagged it with a copy, or OPEN_CYCLE
  bit frame_aligned [MAX_FRAMES];
  int frame_epoch [MAX_FRAMES];
  int frame_total [MAX_FRAMES];                   // tracks seen by the core in ordinary cycles
  int frame_stored [MAX_FRAMES];                  // tracks a good frame keeps
  int frame_bad_low [MAX_FRAMES];
  int frame_bad_high [MAX_FRAMES];
  int frame_unconfigured [MAX_FRAMES];            // 0, 1, or 2 for either
  bit frame_doubt [MAX_FRAMES];                   // its last may have ended a resynchronization
  expectation_t frame_expect [MAX_FRAMES];
  resolution_t frame_resolution [MAX_FRAMES];
  int frame_resolved_ring [MAX_FRAMES];           // ring cycle when its list left or it was dropped
  int frame_content [MAX_FRAMES];                 // configuration its list matched alone, or -1
  string frame_reason [MAX_FRAMES];

  // INPUT RULES

  int epoch = 1;                                  // counts core resets
  bit epoch_listed [MAX_EPOCHS] = '{default: 1'b0};
  config_state_t config_state = CONFIG_INVALID;
  resync_t resync = RESYNC_ON;
  int previous_aligned = -EVENT_PERIOD;
  int open_tag = OPEN_CYCLE;
  int open_total = 0;
  int open_stored = 0;
  int open_sector [8] = '{default: 0};
  int open_dropped [$];                           // drive cycles of the open frame's tracks that no frame keeps

  function automatic void count_track(logic [2:0] sector, bit stream_b);
    open_total++;
    if ((stream_b ? sector >= 4 : sector < 4) && open_sector[sector] < SECTOR_DEPTH) begin
      open_sector[sector]++;
      open_stored++;
    end else begin
      open_dropped.push_back(cycle);
    end
  endfunction

  function automatic void classify(int f, bit aligned, bit ordinary);
    bit early = cycle - previous_aligned < EVENT_PERIOD;

    frame_expect[f] = LIST_NONE;
    frame_doubt[f] = 1'b0;
    frame_bad_low[f] = 0;
    frame_bad_high[f] = 0;
    frame_unconfigured[f] = 0;

    if (!ordinary) begin
      frame_reason[f] = "last during the core reset";
      return;
    end

    // one-sided last
    if (!aligned) begin
      frame_bad_low[f] = config_state == CONFIG_VALID && resync == RESYNC_OFF ? 1 : 0;
      frame_bad_high[f] = 1;
      frame_reason[f] = frame_bad_low[f] == 1 ? "one-sided last" : "one-sided last while resynchronizing";
      resync = RESYNC_ON;
      return;
    end
    previous_aligned = cycle;

    // no valid copy
    if (config_state == CONFIG_INVALID) begin
      frame_reason[f] = "no valid configuration";
      frame_unconfigured[f] = 1;
      resync = RESYNC_ON;
      return;
    end

    // copy loading, valid or not
    if (config_state == CONFIG_UNKNOWN) begin
      frame_doubt[f] = 1'b1;
      frame_unconfigured[f] = 2;
      frame_bad_high[f] = early && resync != RESYNC_ON ? 1 : 0;
      if (resync == RESYNC_ON || early) begin
        frame_reason[f] = "resynchronizing while the configuration loads";
      end else begin
        frame_expect[f] = LIST_MAY;
        frame_reason[f] = "the configuration may have become valid before";
      end
      resync = RESYNC_MAYBE;
      return;
    end

    // valid copy
    case (resync)
      RESYNC_ON: begin
        frame_reason[f] = "resynchronizing last";
        frame_bad_high[f] = early ? 1 : 0;
        resync = RESYNC_OFF;
      end
      RESYNC_MAYBE: begin
        frame_doubt[f] = 1'b1;
        if (early) begin
          frame_reason[f] = "early last, or the resynchronizing one";
          frame_bad_high[f] = 1;
        end else begin
          frame_expect[f] = LIST_MAY;
          frame_reason[f] = "resynchronization may have ended before";
          resync = RESYNC_OFF;
        end
      end
      default: begin
        if (early) begin
          frame_reason[f] = "early last";
          frame_bad_low[f] = 1;
          frame_bad_high[f] = 1;
          resync = RESYNC_ON;
        end else begin
          frame_expect[f] = LIST_MUST;
          frame_reason[f] = "good";
        end
      end
    endcase
  endfunction

  function automatic void close_frame(bit aligned, bit ordinary, int line);
    int f = frame_count;

    if (f >= MAX_FRAMES) begin
      abort("too many frames for the bench's tables");
      return;
    end
    frame_T[f] = cycle;
    frame_tag[f] = open_tag;
    frame_aligned[f] = aligned;
    frame_epoch[f] = epoch;
    frame_total[f] = open_total;
    frame_stored[f] = open_stored;
    classify(f, aligned, ordinary);
    frame_resolution[f] = frame_expect[f] == LIST_NONE ? LOST : OPEN;
    frame_resolved_ring[f] = ring_cycle;
    frame_content[f] = -1;

    // against the model's flags
    if (f >= event_count)
      fail($sformatf("frame %0d is beyond the model's %0d events", f, event_count));
    else begin
      if (int'(event_memory[f][31:0]) != line)
        fail($sformatf("frame %0d ends on stimulus line %0d, the model's events say %0d",
                       f, line, int'(event_memory[f][31:0])));
      if (driven_as_model && event_memory[f][32] != (frame_expect[f] == LIST_MUST))
        fail($sformatf("frame %0d: the model marks it %s, the input rules give '%s'",
                       f, event_memory[f][32] ? "good" : "not good", frame_reason[f]));
    end

    open_tag = OPEN_CYCLE;
    open_total = 0;
    open_stored = 0;
    open_sector = '{default: 0};
    open_dropped.delete();
    frame_count++;
  endfunction

  // CONFIGURATION TRACKING

  // Updates in the order they were issued. An update is decided once the frames show which copy is in force.
  int update_count = 0;
  int update_content [MAX_UPDATES];
  int update_start [MAX_UPDATES];                 // core cycle of the ring_update
  int update_settle [MAX_UPDATES];                // core cycle when ring_busy was seen low again
  int update_ring_start [MAX_UPDATES];
  int update_epoch [MAX_UPDATES];
  bit update_may_fail [MAX_UPDATES];              // cut by a ring reset
  int update_next = 0;
  int config_in_force = -1;
  int shadow_content = -1;
  int update_lost_expected = 0;                   // -1 unknown
  int current_copy_expected = -1;                 // -1 unknown

  function automatic void candidates(int tag, output int old_config, output int new_config);
    while (update_next < update_count && !update_may_fail[update_next] && update_settle[update_next] < tag) begin
      config_in_force = update_content[update_next];
      update_next++;
    end
    old_config = config_in_force;
    new_config = -1;
    if (update_next < update_count && update_start[update_next] <= tag)
      new_config = update_content[update_next];
  endfunction

  function automatic int begin_update(int content);
    int k = update_count;

    if (k >= MAX_UPDATES) begin
      abort("too many updates for the bench's tables");
      return 0;
    end
    update_content[k] = content;
    update_start[k] = cycle;
    update_settle[k] = OPEN_CYCLE;
    update_ring_start[k] = ring_cycle;
    update_epoch[k] = epoch;
    update_may_fail[k] = !ring_rst_n;
    update_count++;
    shadow_content = ring_rst_n ? content : -1;
    if (config_state == CONFIG_INVALID && rst_n)
      config_state = CONFIG_UNKNOWN;
    return k;
  endfunction

  // CORE RESET

  int reset_request = 0;
  bit reset_lone_tracks = 1'b0;
  int reset_count = 8;
  int reset_assert_cycle = SYNC_EDGES;           // at power-up the synchronizer needs its edges first
  int reset_release_cycle = 0;
  int reset_release_ring = 0;
  int reset_assert_ring = 0;
  int lone_cycles = 0;

  function automatic void core_reset_asserted();
    epoch++;
    if (epoch >= MAX_EPOCHS)
      abort("too many core resets for the bench's tables");
    config_state = CONFIG_INVALID;
    open_tag = OPEN_CYCLE;
    open_total = 0;
    open_stored = 0;
    open_sector = '{default: 0};
    open_dropped.delete();
    driven_as_model = 1'b0;

    // No list of a frame in flight may leave after the reset.
    for (int f = resolve_next; f < frame_count; f++) begin
      if (frame_resolution[f] == OPEN) begin
        frame_expect[f] = LIST_NONE;
        frame_resolution[f] = LOST;
        frame_resolved_ring[f] = ring_cycle;
        frame_reason[f] = "in flight at a core reset";
      end
    end

    update_next = update_count;
    config_in_force = shadow_content;
    current_copy_expected = -1;
  endfunction

  function automatic void core_reset_released();
    resync = RESYNC_ON;
    previous_aligned = -EVENT_PERIOD;
    config_state = shadow_content >= 0 ? CONFIG_UNKNOWN : CONFIG_INVALID;
  endfunction

  // CORE DRIVER

  bit stream_on = 1'b0;
  bit stream_hold = 1'b0;
  bit hold_at_boundary = 1'b0;
  bit driven_as_model = 1'b1;
  bit wrong_stream_on = 1'b0;                     // wrong-stream tracks while the stream is held
  int stimulus_index = 0;

  function automatic void drive_core();
    logic [131:0] word = '0;
    bit from_stimulus = 1'b0;
    bit ordinary;

    if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_count = reset_request;
      reset_request = 0;
      reset_assert_cycle = cycle;
      reset_assert_ring = ring_cycle;
      core_reset_asserted();
    end else if (reset_count > 0) begin
      reset_count--;
      if (reset_count == 0) begin
        rst_n = 1'b1;
        reset_release_cycle = cycle;
        reset_release_ring = ring_cycle;
        lone_cycles = reset_lone_tracks ? SYNC_EDGES + 1 : 0;
        core_reset_released();
      end
    end

    if (lone_cycles > 0) begin
      word = LONE_TRACKS;
      lone_cycles--;
    end else if (stream_on && stimulus_index < stimulus_cycles) begin
      if (stream_hold) begin
        driven_as_model = 1'b0;
        if (wrong_stream_on && cycle % WRONG_STREAM_SPACING == 0)
          word = WRONG_STREAM_TRACK;
      end else begin
        word = stimulus_memory[stimulus_index][131:0];
        from_stimulus = 1'b1;
      end
    end
    {trk_b_last, trk_b_valid, trk_a_last, trk_a_valid, trk_b_data, trk_a_data} = word;

    // input rules
    ordinary = rst_n && cycle - reset_release_cycle >= SYNC_EDGES;

    // A frame takes its copy with its first track word, or with its aligned last if it has none. While the input
    // resynchronizes no frame is tagged.
    if (ordinary && open_tag == OPEN_CYCLE && resync != RESYNC_ON
        && (word[128] || word[130] || (word[129] && word[131])))
      open_tag = cycle;
    if (ordinary && word[128])
      count_track(word[26:24], 1'b0);
    if (ordinary && word[130])
      count_track(word[90:88], 1'b1);
    if (from_stimulus && (word[129] || word[131]))
      close_frame(word[129] && word[131], ordinary, stimulus_index);

    if (from_stimulus) begin
      stimulus_index++;
      if (hold_at_boundary && word[129] && word[131]) begin
        stream_hold = 1'b1;
        hold_at_boundary = 1'b0;
      end
    end
  endfunction

  // TAU MONITOR

  int list_entries = 0;
  int list_start = 0;
  logic [63:0] list_words [LIST_LENGTH];
  int resolve_next = 0;
  int lists_seen = 0;
  int previous_list_start = -1;
  int smallest_interval = OPEN_CYCLE;
  int smallest_latency = OPEN_CYCLE;
  int largest_latency = 0;
  bit idle_reported = 1'b0;
  bit reset_reported = 1'b0;

  function automatic void resolve_lost(int f);
    frame_resolution[f] = LOST;
    frame_resolved_ring[f] = ring_cycle;
    if (frame_expect[f] == LIST_MUST)
      fail($sformatf("frame %0d (T=%0d): no list", f, frame_T[f]));
    else if (epoch_listed[frame_epoch[f]])
      fail($sformatf("frame %0d (T=%0d): no list, although an earlier frame since the core reset gave one",
                     f, frame_T[f]));
  endfunction

  function automatic int first_difference(int f, int configuration, output int differing);
    int first = -1;
    differing = 0;
    for (int k = 0; k < LIST_LENGTH; k++) begin
      if (list_words[k] != expected_word(f, configuration, k)) begin
        differing++;
        if (first < 0)
          first = k;
      end
    end
    return first;
  endfunction

  function automatic string difference_text(int f, int configuration);
    int differing;
    int k = first_difference(f, configuration, differing);
    return $sformatf("against configuration %0d entry %0d is %016h, expected %016h (%0d entries differ)",
                     configuration, k, list_words[k], expected_word(f, configuration, k), differing);
  endfunction

  function automatic void check_list(int f);
    int old_config;
    int new_config;
    int differing;
    bit old_match;
    bit new_match;
    string text;

    if (f >= event_count)
      return;
    candidates(frame_tag[f], old_config, new_config);
    old_match = old_config >= 0 && first_difference(f, old_config, differing) < 0;
    new_match = new_config >= 0 && first_difference(f, new_config, differing) < 0;

    if (!old_match && !new_match) begin
      text = $sformatf("frame %0d (T=%0d): list matches no configuration in force", f, frame_T[f]);
      if (old_config >= 0)
        text = {text, "; ", difference_text(f, old_config)};
      if (new_config >= 0 && new_config != old_config)
        text = {text, "; ", difference_text(f, new_config)};
      if (old_config < 0 && new_config < 0)
        text = {text, "; no configuration was loaded"};
      fail(text);
    end else if (new_match && !old_match) begin
      config_in_force = new_config;
      update_next++;
    end else if (new_config >= 0 && !new_match && update_may_fail[update_next]
                 && update_settle[update_next] < frame_tag[f]) begin
      update_next++;
    end

    if (old_match != new_match && old_config != new_config)
      frame_content[f] = old_match ? old_config : new_config;
  endfunction

  function automatic void complete_list();
    int target = cycle - LATENCY;
    int found = -1;
    int latency;

    lists_seen++;
    if (previous_list_start >= 0) begin
      if (list_start - previous_list_start < EVENT_PERIOD)
        fail($sformatf("lists start %0d cycles apart, under %0d", list_start - previous_list_start, EVENT_PERIOD));
      if (list_start - previous_list_start < smallest_interval)
        smallest_interval = list_start - previous_list_start;
    end
    previous_list_start = list_start;

    for (int f = resolve_next; f < frame_count && frame_T[f] <= target; f++)
      if (frame_aligned[f] && frame_T[f] == target)
        found = f;

    // A frame that must give no list is passed over once it ends, so it is looked for behind resolve_next as well.
    for (int f = resolve_next - 1; found < 0 && f >= 0 && frame_T[f] >= target; f--)
      if (frame_aligned[f] && frame_T[f] == target && frame_expect[f] == LIST_NONE)
        found = f;

    if (found >= 0 && frame_expect[found] == LIST_NONE) begin
      fail($sformatf("frame %0d (T=%0d) gave a list, but must give none (%s)", found, frame_T[found],
                     frame_reason[found]));
      return;
    end

    // At another latency the list is taken for the oldest frame still waiting.
    if (found < 0) begin
      for (int f = resolve_next; f < frame_count && found < 0; f++)
        if (frame_resolution[f] == OPEN)
          found = f;
      if (found < 0) begin
        fail($sformatf("a list ended, but no frame ended %0d cycles before or still waits for its list", LATENCY));
        return;
      end
      fail($sformatf("frame %0d (T=%0d): list ended %0d cycles after T, not %0d", found, frame_T[found],
                     cycle - frame_T[found], LATENCY));
    end

    for (int f = resolve_next; f < found; f++)
      if (frame_resolution[f] == OPEN)
        resolve_lost(f);
    frame_resolution[found] = LISTED;
    frame_resolved_ring[found] = ring_cycle;
    epoch_listed[frame_epoch[found]] = 1'b1;

    latency = cycle - frame_T[found];
    if (latency < smallest_latency)
      smallest_latency = latency;
    if (latency > largest_latency)
      largest_latency = latency;

    check_list(found);
  endfunction

  function automatic void monitor_tau();
    if (!rst_n) begin
      if ((tau_valid || tau_last || tau_data != '0) && cycle > reset_assert_cycle && !reset_reported) begin
        fail($sformatf("tau_valid %0d, tau_last %0d, tau_data %016h during the core reset", tau_valid, tau_last,
                       tau_data));
        reset_reported = 1'b1;
      end
      list_entries = 0;
      return;
    end
    reset_reported = 1'b0;

    if (tau_valid) begin
      if (list_entries == 0)
        list_start = cycle;
      if (list_entries < LIST_LENGTH)
        list_words[list_entries] = tau_data;
      list_entries++;
      if (tau_last) begin
        if (list_entries != LIST_LENGTH)
          fail($sformatf("tau_last with entry %0d of a list", list_entries));
        else
          complete_list();
        list_entries = 0;
      end else if (list_entries == LIST_LENGTH) begin
        fail("no tau_last with the twelfth entry");
      end
    end else begin
      if (list_entries != 0)
        fail($sformatf("list cut after %0d entries", list_entries));
      list_entries = 0;
      if ((tau_last || tau_data != '0) && !idle_reported) begin
        fail($sformatf("tau_last %0d and tau_data %016h between lists", tau_last, tau_data));
        idle_reported = 1'b1;
      end else if (!tau_last && tau_data == '0) begin
        idle_reported = 1'b0;
      end
    end
  endfunction

  function automatic void check_deadlines();
    if (list_entries != 0)
      return;
    while (resolve_next < frame_count) begin
      if (frame_resolution[resolve_next] == OPEN) begin
        if (cycle <= frame_T[resolve_next] + LATENCY + EVENT_PERIOD)
          break;
        resolve_lost(resolve_next);
      end
      resolve_next++;
    end
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      drive_core();
      monitor_tau();
      check_deadlines();
    end
  end

  // RING HOST

  int ring_release_countdown = 3;
  int ring_assert_cycle = SYNC_EDGES;
  int ring_release_cycle = 0;
  bit ring_busy_seen = 1'b1;
  bit ring_busy_risen = 1'b0;                     // ring_busy seen high since the flag was last cleared
  bit ring_out_seen = 1'b0;
  bit ring_busy_reported = 1'b0;
  bit sweep_reset_done = 1'b0;
  logic [207:0] ring_register = '0;
  bit ring_register_known = 1'b0;
  int ring_quiet = 0;                             // ring cycles since the last control was driven
  bit ring_out_reported = 1'b0;
  int ring_busy_fell = 0;                         // ring cycle of the edge that last lowered ring_busy
  int capture_cycle = 0;                          // core cycle that drove the last ring_capture
  int status_frozen_cycle = OPEN_CYCLE;           // ring reset with no status word since, or OPEN_CYCLE

  function automatic bit ring_ordinary();
    return ring_rst_n && ring_cycle - ring_release_cycle >= SYNC_EDGES;
  endfunction

  function automatic void ring_reset_asserted();
    shadow_content = -1;
    if (update_count > 0 && update_settle[update_count - 1] == OPEN_CYCLE)
      update_may_fail[update_count - 1] = 1'b1;
    if (update_lost_expected != 0)
      update_lost_expected = -1;
    ring_register_known = 1'b0;
    if (status_frozen_cycle == OPEN_CYCLE)
      status_frozen_cycle = cycle;
  endfunction

  // One ring cycle: outputs are sampled and controls set at the falling edge, for the next rising edge.
  task automatic ring_drive(bit shift, bit update, bit capture, bit data);
    bit busy_required;

    @(negedge ring_clk);
    if (ring_busy_seen && !ring_busy)
      ring_busy_fell = ring_cycle;
    ring_busy_seen = ring_busy;
    ring_busy_risen |= ring_busy;
    ring_out_seen = ring_data_out;

    // ring_busy low after a ring reset shows that a status word has arrived since
    if (ring_rst_n && ring_cycle > ring_release_cycle && !ring_busy_seen)
      status_frozen_cycle = OPEN_CYCLE;

    busy_required = (!ring_rst_n && ring_cycle > ring_assert_cycle)
                    || (ring_rst_n && ring_cycle - ring_release_cycle < SYNC_EDGES + 4);
    if (busy_required && !ring_busy_seen) begin
      if (!ring_busy_reported)
        fail($sformatf("ring_busy low in ring cycle %0d, during or within 4 cycles of a ring reset", ring_cycle));
      ring_busy_reported = 1'b1;
    end else begin
      ring_busy_reported = 1'b0;
    end

    if (ring_release_countdown > 0) begin
      ring_release_countdown--;
      if (ring_release_countdown == 0) begin
        ring_rst_n = 1'b1;
        ring_release_cycle = ring_cycle;
      end
    end

    if (update && !capture && ring_ordinary() && ring_busy_seen)
      update_lost_expected = 1;

    // ring_data_out shows bit 0 of the ring register in every cycle, not only while shifting
    if (ring_register_known && ring_ordinary() && ring_quiet > RING_INPUT_STAGES
        && ring_out_seen != ring_register[0] && !ring_out_reported) begin
      fail($sformatf("ring_data_out is %0d in an idle ring cycle, bit 0 of the ring register is %0d", ring_out_seen,
                     ring_register[0]));
      ring_out_reported = 1'b1;
    end
    ring_quiet = shift || update || capture ? 0 : ring_quiet + 1;
    if (capture) begin
      ring_register_known = 1'b0;
      capture_cycle = cycle;
    end

    ring_shift = shift;
    ring_update = update;
    ring_capture = capture;
    ring_data_in = data;
  endtask

  task automatic ring_idle(int count);
    repeat (count) ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic wait_ring_idle(string what);
    int n = 0;
    do begin
      ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      n++;
    end while ((ring_busy_seen || ring_release_countdown > 0) && n < RING_TIMEOUT);
    if (ring_busy_seen)
      abort({"ring_busy stayed high ", what});
  endtask

  // Called right after ring_drive, so that the reset starts at a falling edge.
  task automatic ring_reset_now(int hold);
    ring_rst_n = 1'b0;
    ring_assert_cycle = ring_cycle;
    ring_release_countdown = hold;
    ring_reset_asserted();
  endtask

  // The access goes to the first ring cycle that the logic sees out of reset.
  task automatic ring_reset_with_access(int hold, bit update, bit capture);
    ring_reset_now(hold);
    ring_idle(hold + SYNC_EDGES - 1);
    ring_drive(1'b0, update, capture, 1'b0);
  endtask

  // Called right after ring_drive. The pulse lies in the next ring cycle and ends release_ns before the edge that
  // closes that cycle, so no edge of ring_clk falls inside it. The core's side of the status handshake leaves reset
  // on its own clock before the ring logic has seen an edge in reset.
  task automatic short_ring_reset(real release_ns);
    @(posedge ring_clk);
    #(RING_PERIOD_NS - release_ns - SHORT_RESET_WIDTH_NS);
    ring_rst_n = 1'b0;
    ring_assert_cycle = ring_cycle;
    ring_reset_asserted();
    #(SHORT_RESET_WIDTH_NS);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  // Bit i shows on ring_data_out once the controls before shift i have passed the pin registers.
  task automatic ring_shift_word(logic [207:0] word, output logic [207:0] seen);
    for (int i = 0; i < RING_BITS + RING_INPUT_STAGES; i++) begin
      if (i < RING_BITS)
        ring_drive(1'b1, 1'b0, 1'b0, word[i]);
      else
        ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      if (i >= RING_INPUT_STAGES)
        seen[i - RING_INPUT_STAGES] = ring_out_seen;
    end
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_load(int content);
    logic [207:0] seen;
    logic [207:0] previous = ring_register;
    bit known = ring_register_known;

    ring_shift_word(config_memory[content][207:0], seen);
    if (known && seen != previous)
      fail($sformatf("ring_data_out gave %052h, not the %052h shifted in before", seen, previous));
    ring_register = config_memory[content][207:0];
    ring_register_known = 1'b1;
  endtask

  task automatic ring_update_issue(int content, output int index);
    wait_ring_idle("before an update");
    ring_drive(1'b0, 1'b1, 1'b0, 1'b0);
    index = begin_update(content);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    if (!ring_busy_seen)
      fail($sformatf("ring_busy low in ring cycle %0d, right after a ring_update that was taken", ring_cycle));
  endtask

  // Ring cycle by which every frame tagged before the given core cycle had left or been dropped, leaving out frames
  // whose list showed the given configuration. It is -1 while one of them is in flight and -2 when a frame's fate
  // is not known.
  function automatic int tagged_before_done(int tag_limit, int newer_content);
    int done_ring = 0;

    if (open_tag < tag_limit)
      return -1;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_epoch[f] != epoch || frame_tag[f] >= tag_limit)
        continue;
      if (newer_content >= 0 && frame_content[f] == newer_content)
        continue;
      if (frame_expect[f] == LIST_MAY)
        return -2;
      if (frame_resolution[f] == OPEN)
        return -1;
      if (frame_resolved_ring[f] > done_ring)
        done_ring = frame_resolved_ring[f];
    end
    return done_ring;
  endfunction

  // The older copy is written only once no event tagged with it is in flight, and then without delay. Frames tagged
  // while the previous transfer was under way carry either copy. They are left out of the early bound, and of the
  // late bound only when their list showed the newer configuration.
  function automatic void check_transfer_time(int index);
    int older;
    int free_ring;
    int from;

    if (index == 0 || update_may_fail[index] || update_may_fail[index - 1] || update_settle[index - 1] == OPEN_CYCLE
        || update_epoch[index] != epoch || update_epoch[index - 1] != epoch)
      return;

    older = tagged_before_done(update_start[index - 1] - 2, -1);
    if (older == -1)
      fail($sformatf("update %0d: ring_busy fell while an event tagged with the older copy was in flight", index));

    free_ring = tagged_before_done(update_settle[index - 1] + 2, update_content[index - 1]);
    if (free_ring < 0)
      return;
    from = free_ring > update_ring_start[index] ? free_ring : update_ring_start[index];
    if (ring_cycle - from > UPDATE_RING_CYCLES)
      fail($sformatf("update %0d: ring_busy fell %0d ring cycles after the older copy was free, over %0d",
                     index, ring_cycle - from, UPDATE_RING_CYCLES));
  endfunction

  task automatic ring_update_settle(int index);
    wait_ring_idle("after an update");
    update_settled(index);
  endtask

  function automatic void update_settled(int index);
    update_settle[index] = cycle;
    check_transfer_time(index);
    if (update_may_fail[index]) begin
      current_copy_expected = -1;
    end else begin
      if (config_state == CONFIG_UNKNOWN && rst_n)
        config_state = CONFIG_VALID;
      if (current_copy_expected >= 0)
        current_copy_expected = 1 - current_copy_expected;
    end
  endfunction

  // After a core reset the core asks for the shadow again, which holds ring_busy high until the reload ends.
  task automatic wait_reload(bit risen_before = 1'b0);
    int quiet = 0;
    int n = 0;
    bit risen = risen_before;
    int reload_ring;
    bit alone;
    string reset_name;

    while (n < RING_TIMEOUT && !(risen && quiet >= RELOAD_QUIET)) begin
      ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      n++;
      if (ring_busy_seen) begin
        risen = 1'b1;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (!risen)
      abort("ring_busy did not rise for the reload after the core reset");
    if (quiet < RELOAD_QUIET)
      abort("ring_busy did not fall after the reload that followed the core reset");

    // Reload time, bounded for a core reset alone. A ring reset since the core reset adds its own recovery.
    reload_ring = ring_busy_fell - reset_release_ring;
    alone = ring_release_cycle < reset_assert_ring;
    if (epoch == 1)
      reset_name = "power-up reset";
    else
      reset_name = $sformatf("core reset %0d", epoch - 1);
    if (!alone)
      reset_name = {reset_name, " with a ring reset"};
    $display("RELOAD %s: ring_busy fell %0d ring cycles after rst_n rose", reset_name, reload_ring);
    if (reload_ring < 1)
      fail($sformatf("%s: ring_busy last fell before rst_n rose, not after the reload", reset_name));
    else if (alone && reload_ring > RELOAD_RING_CYCLES)
      fail($sformatf("%s: ring_busy fell %0d ring cycles after rst_n rose, over %0d", reset_name, reload_ring,
                     RELOAD_RING_CYCLES));

    for (int k = 0; k < update_count; k++)
      if (update_settle[k] == OPEN_CYCLE)
        update_settle[k] = cycle;
    if (config_state == CONFIG_UNKNOWN)
      config_state = CONFIG_VALID;
  endtask

  // STATUS

  int dropped_low;
  int dropped_high;
  int bad_low;
  int bad_high;
  int unconfigured_low;
  int unconfigured_high;
  int config_valid_expected;
  int lost_expected;

  function automatic int saturate(int value, int limit);
    return value > limit ? limit : value;
  endfunction

  // Ranges cover what may or may not have reached the ring side yet, and frames whose fate is still open. The
  // capture loads the ring register one edge after the edge that samples it. Until a status word has arrived after
  // a ring reset, the word held from before that reset is read, so its age counts from the reset.
  function automatic void snapshot_status();
    int load = capture_cycle + $rtoi((RING_INPUT_STAGES + 0.5) * RING_PERIOD_NS / period_ns);
    int reference = status_frozen_cycle < load ? status_frozen_cycle : load;
    int cutoff = reference - $rtoi(STATUS_AGE * RING_PERIOD_NS / period_ns);
    int doubt_unconfigured = 0;
    int last_doubt = 0;
    int maybe_open = 0;
    bit listed = 1'b0;

    dropped_low = 0;
    dropped_high = config_state == CONFIG_VALID && resync == RESYNC_OFF ? open_total - open_stored : open_total;
    bad_low = 0;
    bad_high = 0;
    unconfigured_low = 0;
    unconfigured_high = 0;

    for (int f = 0; f < frame_count; f++) begin
      bit settled;
      int low;
      int high;

      if (frame_epoch[f] != epoch)
        continue;
      settled = frame_T[f] < cutoff;
      low = frame_resolution[f] == LOST ? frame_total[f] : frame_total[f] - frame_stored[f];
      high = frame_resolution[f] == LISTED ? frame_total[f] - frame_stored[f] : frame_total[f];
      dropped_low += settled ? low : 0;
      dropped_high += high;
      bad_low += settled ? frame_bad_low[f] : 0;
      bad_high += frame_bad_high[f];

      if (frame_unconfigured[f] == 1) begin
        unconfigured_low += settled ? 1 : 0;
        unconfigured_high += 1;
      end
      if (frame_doubt[f] && frame_resolution[f] == LOST && !listed) begin
        doubt_unconfigured += frame_unconfigured[f] == 2 ? 1 : 0;
        last_doubt = frame_unconfigured[f];
      end
      if (frame_unconfigured[f] == 2 && frame_resolution[f] == OPEN)
        maybe_open++;
      if (frame_resolution[f] == LISTED)
        listed = 1'b1;
    end

    // open frame's sure drops
    foreach (open_dropped[n])
      dropped_low += open_dropped[n] < cutoff ? 1 : 0;

    // The last lost frame in doubt before the first list ended the resynchronization.
    if (listed) begin
      unconfigured_low += doubt_unconfigured - (last_doubt == 2 ? 1 : 0);
      unconfigured_high += doubt_unconfigured - (last_doubt == 2 ? 1 : 0);
    end else begin
      unconfigured_low += doubt_unconfigured > 0 ? doubt_unconfigured - 1 : 0;
      unconfigured_high += doubt_unconfigured;
    end
    unconfigured_high += maybe_open;

    if (!ordinary_now())
      dropped_high = 65535;
    dropped_low = saturate(dropped_low, 65535);
    dropped_high = saturate(dropped_high, 65535);
    bad_low = saturate(bad_low, 255);
    bad_high = saturate(bad_high, 255);
    unconfigured_low = saturate(unconfigured_low, 255);
    unconfigured_high = saturate(unconfigured_high, 255);
    config_valid_expected = config_state == CONFIG_VALID ? 1 : (config_state == CONFIG_INVALID ? 0 : -1);
    lost_expected = update_lost_expected;
  endfunction

  function automatic bit ordinary_now();
    return rst_n && cycle - reset_release_cycle >= SYNC_EDGES;
  endfunction

  function automatic void check_field(string label, string field, int value, int low, int high);
    if (value < low || value > high)
      fail($sformatf("status %s: %s is %0d, expected %0d to %0d", label, field, value, low, high));
  endfunction

  function automatic void check_status(logic [207:0] status, string label);
    check_field(label, "dropped_tracks", int'(status[15:0]), dropped_low, dropped_high);
    check_field(label, "bad_events", int'(status[23:16]), bad_low, bad_high);
    check_field(label, "unconfigured_events", int'(status[31:24]), unconfigured_low, unconfigured_high);
    if (config_valid_expected >= 0)
      check_field(label, "config_valid", int'(status[32]), config_valid_expected, config_valid_expected);
    if (lost_expected >= 0)
      check_field(label, "update_lost", int'(status[33]), lost_expected, lost_expected);
    if (current_copy_expected >= 0)
      check_field(label, "current_copy", int'(status[34]), current_copy_expected, current_copy_expected);
    else
      current_copy_expected = int'(status[34]);
    if (status[207:35] != '0)
      fail($sformatf("status %s: bits 207 to 35 are %044h, not zero", label, status[207:35]));
  endfunction

  // A capture right after a core reset returns the word of before the reset or the reset values, never a mixture
  // of the two. Which copy is current after the reset is left open.
  function automatic void check_status_across_reset(logic [207:0] status, logic [207:0] previous, string label);
    bit held = status[34] == previous[34] && status[32:0] == previous[32:0];
    bit reset_values = status[32:0] == '0;

    if (!held && !reset_values)
      fail($sformatf("status %s: bits 34 and 32 to 0 are %09h, neither %09h of before the reset nor reset values",
                     label, {status[34], status[32:0]}, {previous[34], previous[32:0]}));
    if (status[33])
      fail($sformatf("status %s: update_lost is 1 with no update", label));
    if (status[207:35] != '0)
      fail($sformatf("status %s: bits 207 to 35 are %044h, not zero", label, status[207:35]));
  endfunction

  logic [207:0] last_status;

  task automatic shift_status(int next_content, output logic [207:0] status);
    update_lost_expected = 0;
    ring_shift_word(config_memory[next_content][207:0], status);
    ring_register = config_memory[next_content][207:0];
    ring_register_known = 1'b1;
  endtask

  task automatic read_status(string label, int next_content);
    logic [207:0] status;

    snapshot_status();
    shift_status(next_content, status);
    check_status(status, label);
    last_status = status;
  endtask

  task automatic capture_and_check(string label, int next_content);
    ring_idle(STATUS_AGE);
    ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
    read_status(label, next_content);
  endtask

  // SCENARIO STEPS

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(int count);
    int target = frame_count + count;
    while (frame_count < target) begin
      if (stimulus_index >= stimulus_cycles)
        abort($sformatf("the stimulus of case %s ended before the test did", case_name));
      @(posedge clk);
    end
  endtask

  task automatic hold_after_frame();
    @(posedge clk);
    hold_at_boundary = 1'b1;
    while (!stream_hold) begin
      if (stimulus_index >= stimulus_cycles)
        abort($sformatf("the stimulus of case %s ended before the test did", case_name));
      @(posedge clk);
    end
  endtask

  task automatic hold_now();
    @(posedge clk);
    stream_hold = 1'b1;
  endtask

  task automatic resume();
    @(posedge clk);
    stream_hold = 1'b0;
  endtask

  task automatic core_reset(int hold, bit lone_tracks);
    @(posedge clk);
    reset_request = hold;
    reset_lone_tracks = lone_tracks;
    @(posedge clk);
    while (reset_count > 0)
      @(posedge clk);
  endtask

  // Both resets start offset_ns after a rising edge of ring_clk. The core's ends before the ring's first edge in
  // reset, while the ring logic still shows what it held before, so nothing of that may reach the core.
  task automatic both_resets(real offset_ns);
    @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b0;
    ring_assert_cycle = ring_cycle;
    ring_release_countdown = 3;
    ring_reset_asserted();
    rst_n = 1'b0;
    reset_count = BOTH_RESETS_CORE_EDGES;
    reset_lone_tracks = 1'b0;
    reset_assert_cycle = cycle;
    reset_assert_ring = ring_cycle;
    core_reset_asserted();
  endtask

  // With both streams idle after an aligned last and every list out, no frame holds a copy, so each update must be
  // taken within the handshake time, the second one into the copy that the first one left.
  task automatic idle_updates(int first, int second);
    int index;

    if (open_tag != OPEN_CYCLE || list_entries != 0)
      abort("a frame still holds a copy before the updates with the streams idle");
    capture_and_check("before the updates with the streams idle", first);
    for (int k = 0; k < 2; k++) begin
      ring_update_issue(k == 0 ? first : second, index);
      while (ring_busy_seen && ring_cycle - update_ring_start[index] <= UPDATE_RING_CYCLES)
        ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      if (ring_busy_seen) begin
        fail($sformatf("update %0d with the streams idle: ring_busy still high %0d ring cycles after ring_update",
                       index, ring_cycle - update_ring_start[index]));
        wait_ring_idle("after an update");
      end
      update_settled(index);
      capture_and_check($sformatf("after update %0d with the streams idle", k + 1), k == 0 ? second : 0);
    end
  endtask

  task automatic run_to_end();
    stream_on = 1'b1;
    while (stimulus_index < stimulus_cycles)
      @(posedge clk);
  endtask

  task automatic drain();
    int last_T = frame_count > 0 ? frame_T[frame_count - 1] : cycle;
    while (cycle <= last_T + LATENCY + EVENT_PERIOD + 2 || list_entries != 0)
      @(posedge clk);
  endtask

  // A transfer cut by a reset is decided by the first frame whose list tells old from new.
  task automatic wait_decision(int index, int frames);
    int limit = cycle + frames * EVENT_PERIOD + LATENCY + EVENT_PERIOD;
    while (update_next <= index && cycle < limit)
      @(posedge clk);
    if (update_next <= index)
      fail($sformatf("no frame told whether update %0d (configuration %0d) was taken", index, update_content[index]));
  endtask

  task automatic start_up();
    int index;

    // Both resets together leave no valid copy and no valid shadow.
    wait_reload();
    ring_load(0);
    ring_update_issue(0, index);
    ring_update_settle(index);
    if (config_state != CONFIG_VALID)
      abort("no configuration after the first update");
  endtask

  // TESTS

  task automatic test_plain();
    start_up();
    run_to_end();
    drain();
  endtask

  task automatic test_config(bit repeat_update);
    start_up();
    fork
      run_to_end();
      for (int k = 1; k < config_count; k++) begin
        int index;
        while (stimulus_index < int'(config_memory[k][239:208]) && stimulus_index < stimulus_cycles)
          ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
        if (stimulus_index >= stimulus_cycles)
          abort($sformatf("configuration %0d applies after the stimulus ends", k));
        ring_load(k);
        ring_update_issue(k, index);
        ring_update_settle(index);

        // The same word again, while events of the older copy are still in flight, so the transfer must wait. Done
        // for one configuration only, so that each copy holds configurations for long spans.
        if (repeat_update && k == 2) begin
          ring_update_issue(k, index);
          ring_update_settle(index);
        end
      end
    join
    drain();
    capture_and_check("at the end", 0);
    idle_updates(1, 2);
  endtask

  task automatic test_core_reset();
    int index;
    int cut;

    start_up();
    stream_on = 1'b1;

    // reset in mid-traffic
    wait_frames(6);
    wait_cycles(23);
    core_reset(5, 1'b1);
    wait_reload();
    wait_frames(8);

    // Two ring cycles after the update the core has taken it, and the ring has not yet seen the acknowledge.
    hold_after_frame();
    ring_load(1);
    resume();
    wait_frames(3);
    wait_cycles(17);
    ring_update_issue(1, index);
    ring_idle(1);
    core_reset(4, 1'b1);
    wait_reload();
    wait_frames(8);

    // The core is held in reset over the ring edges that raise the request.
    hold_after_frame();
    ring_load(0);
    resume();
    wait_frames(3);
    wait_cycles(29);
    wait_ring_idle("before an update");
    ring_drive(1'b0, 1'b1, 1'b0, 1'b0);
    index = begin_update(0);
    reset_request = $rtoi(2.5 * RING_PERIOD_NS / period_ns);
    reset_lone_tracks = 1'b0;
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    while (reset_request > 0 || reset_count > 0)
      @(posedge clk);
    wait_reload();
    wait_frames(8);

    // A capture clears ring bits 207 to 35, and the core reset after it must still reload seed_quality_cut from the
    // shadow. The case's last configuration sets the cut, and its frames from its apply cycle on show it.
    cut = config_count - 1;
    if (!config_memory[cut][207])
      abort($sformatf("configuration %0d of case %s does not set seed_quality_cut", cut, case_name));
    while (stimulus_index < int'(config_memory[cut][239:208]) && stimulus_index < stimulus_cycles)
      @(posedge clk);
    hold_after_frame();
    ring_load(cut);
    resume();
    wait_frames(2);
    wait_cycles(11);
    ring_update_issue(cut, index);
    ring_update_settle(index);
    wait_frames(4);
    hold_after_frame();
    capture_and_check("with the seed quality cut in force", 0);
    resume();
    wait_frames(2);
    wait_cycles(23);
    core_reset(5, 1'b1);
    wait_reload();
    wait_frames(8);

    // core reset as soon as an update has ended
    ring_update_issue(0, index);
    ring_update_settle(index);
    core_reset(4, 1'b1);
    wait_reload();
    wait_frames(8);

    hold_after_frame();
    drain();
    capture_and_check("at the end", 0);

    // The status handshake runs through core resets without pause, in rounds that stay in step with ring_cycle. The
    // resets therefore start at offsets that cover one round, and some land between the core's status request and
    // the ring's acknowledge.
    for (int step = 0; step < STATUS_SWEEP_STEPS; step++) begin
      logic [207:0] previous;
      logic [207:0] status;
      string label = $sformatf("right after core reset %0d of the status sweep", step);
      string outcome;

      if (step > 0)
        capture_and_check($sformatf("before core reset %0d of the status sweep", step), 0);
      previous = last_status;
      do
        ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      while (ring_cycle % STATUS_ROUND != 0);
      #(step * STATUS_SWEEP_STEP_NS);
      ring_busy_risen = 1'b0;
      core_reset(4, 1'b0);

      // The capture comes 0 to 2 ring cycles after the reset ends, so that it meets either word. The reload runs
      // while the status is shifted out.
      ring_idle(step % 3);
      ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
      shift_status(0, status);
      check_status_across_reset(status, previous, label);
      wait_reload(ring_busy_risen);
      outcome = {status[34], status[32:0]} == {previous[34], previous[32:0]} ? "the word of before" : "reset values";
      $display("STATUS SWEEP step %0d: core reset %.1f ns into the round, capture %0d ring cycles after it, %s", step,
               step * STATUS_SWEEP_STEP_NS, step % 3, outcome);
    end
    capture_and_check("after the status sweep", 0);

    // Core resets that land as the core drops the acknowledge of an update, one in each phase of the status round.
    // The ring sees the transfer end a few cycles later and takes the reload request only from the second status
    // word after that end, so these reloads are the longest.
    for (int step = 0; step < STATUS_ROUND; step++) begin
      wait_ring_idle("before an update");
      do
        ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      while (ring_cycle % STATUS_ROUND != step);
      ring_drive(1'b0, 1'b1, 1'b0, 1'b0);
      index = begin_update(0);
      ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      #(LATE_RESET_NS - RING_PERIOD_NS / 2.0);
      core_reset(4, 1'b0);
      wait_reload(1'b1);
    end
    capture_and_check("after the reload sweep", 0);
  endtask

  task automatic test_ring_reset();
    int index;
    int content;

    start_up();
    stream_on = 1'b1;
    wait_frames(4);

    // configuration 1 in the ring, not taken
    hold_after_frame();
    ring_load(1);
    resume();
    wait_frames(2);
    wait_cycles(20);

    // refused update after release
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    ring_reset_with_access(3, 1'b1, 1'b0);
    wait_ring_idle("after the ring reset");
    wait_frames(2);
    hold_after_frame();
    capture_and_check("after a refused update", 1);
    resume();
    wait_frames(2);
    wait_cycles(9);

    // capture after release
    ring_reset_with_access(2, 1'b0, 1'b1);
    hold_now();
    read_status("captured in the first cycle after a ring reset", 1);
    resume();
    wait_ring_idle("after the ring reset");
    wait_frames(1);

    // An update sampled one edge before the ring logic leaves reset is ignored, so it sets no update_lost.
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    ring_reset_now(2);
    ring_idle(2 + SYNC_EDGES - 2);
    ring_drive(1'b0, 1'b1, 1'b0, 1'b0);
    wait_ring_idle("after the ring reset");
    capture_and_check("after an update one edge before the ring reset ended", 1);
    wait_frames(1);

    // reset during a transfer
    ring_update_issue(1, index);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    ring_reset_now(2);
    ring_update_settle(index);
    wait_decision(index, 6);

    // plain update
    content = config_in_force == 1 ? 0 : 1;
    hold_after_frame();
    ring_load(content);
    resume();
    wait_frames(2);
    ring_update_issue(content, index);
    ring_update_settle(index);
    wait_frames(6);

    // Short ring resets while wrong-stream tracks move dropped_tracks. The status round stays in step with the edge
    // on which ring_busy falls after a ring reset, so each pulse is placed from that edge, and six pulses in a row
    // meet every ring cycle of the round, those with the ring's acknowledge high among them. Every capture comes as
    // ring_busy falls. An ordinary ring reset goes first, because ring_busy last fell at the end of a transfer.
    hold_after_frame();
    wrong_stream_on = 1'b1;
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    ring_reset_now(2);
    wait_ring_idle("after the ring reset");
    for (int step = 0; step < SHORT_RESET_STEPS; step++) begin
      int phase = step % STATUS_ROUND;
      real release_ns = SHORT_RELEASE_FIRST_NS - step * SHORT_RELEASE_STEP_NS;
      int busy_ring;

      do
        ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      while ((ring_cycle + 1 - ring_busy_fell) % STATUS_ROUND != phase);
      short_ring_reset(release_ns);
      wait_ring_idle("after a short ring reset");
      busy_ring = ring_busy_fell - ring_release_cycle;
      ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
      read_status($sformatf("captured as ring_busy fell after short ring reset %0d", step), 0);
      $display("SHORT RESET step %0d: round cycle %0d, release %.2f ns before the edge, ring_busy fell after %0d",
               step, phase, release_ns, busy_ring);
    end
    if (open_dropped.size() == 0)
      abort("no wrong-stream track was driven during the short ring resets");
    wrong_stream_on = 1'b0;
    resume();
    wait_frames(2);

    // update after the short resets
    content = config_in_force == 1 ? 0 : 1;
    hold_after_frame();
    ring_load(content);
    resume();
    wait_frames(2);
    ring_update_issue(content, index);
    ring_update_settle(index);
    wait_frames(6);

    hold_after_frame();
    drain();
    capture_and_check("at the end", 0);
  endtask

  task automatic test_ring_sweep();
    int index;
    int content;
    real offset_ns;

    start_up();
    stream_on = 1'b1;
    wait_decision(0, 4);

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      content = config_in_force == 0 ? 1 : 0;
      offset_ns = SWEEP_FIRST_NS + step * SWEEP_STEP_NS;
      hold_after_frame();
      ring_load(content);
      resume();
      wait_frames(1);
      wait_ring_idle("before an update");

      // The reset lands offset_ns after the rising edge that samples the update.
      ring_drive(1'b0, 1'b1, 1'b0, 1'b0);
      index = begin_update(content);
      sweep_reset_done = 1'b0;
      fork
        begin
          #(RING_PERIOD_NS / 2.0 + offset_ns);
          ring_rst_n = 1'b0;
          ring_assert_cycle = ring_cycle;
          ring_reset_asserted();
          ring_release_countdown = 3;
          sweep_reset_done = 1'b1;
        end
      join_none
      do
        ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      while (!sweep_reset_done);
      ring_update_settle(index);
      wait_decision(index, 6);
      $display("SWEEP step %0d: ring reset %.1f ns after the edge that took the update, configuration %0d %s",
               step, offset_ns, content, config_in_force == content ? "taken" : "not taken");
    end

    hold_after_frame();
    drain();
  endtask

  task automatic test_core_after_ring();
    int index;
    int loaded;

    start_up();
    stream_on = 1'b1;
    wait_frames(4);

    // The ring reset clears the shadow's valid flag, so the core reset finds nothing to reload.
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    ring_reset_now(3);
    wait_ring_idle("after the ring reset");
    wait_frames(2);
    wait_cycles(30);

    // core reset with no shadow
    core_reset(4, 1'b1);
    wait_reload();
    if (config_state != CONFIG_INVALID)
      fail("the bench expects no configuration after the core reset");
    wait_frames(3);

    // The counters rise with every frame during a long ring reset, and the first capture once ring_busy has fallen
    // must read a word no older than the status age allows.
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    ring_reset_now(LONG_RING_RESET);
    wait_ring_idle("after the long ring reset");
    ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
    read_status("captured as ring_busy fell after a long ring reset", 1);

    hold_after_frame();
    capture_and_check("with no configuration", 1);

    // update inside a frame
    resume();
    wait_frames(1);
    wait_cycles(25);
    hold_now();
    ring_update_issue(1, index);
    ring_update_settle(index);
    resume();
    wait_frames(10);

    // Both resets while a transfer waits: the frame held open keeps the older copy in use, so the same word updated
    // again right after the first update stays requested with its valid flag set.
    loaded = 1;
    for (int step = 0; step < BOTH_RESETS_STEPS; step++) begin
      int first;
      int next = (loaded + 1) % config_count;
      real offset_ns = BOTH_RESETS_FIRST_NS + step * BOTH_RESETS_STEP_NS;
      string label = $sformatf("after both resets %.1f ns after a ring_clk edge", offset_ns);

      wait_cycles(30);
      hold_now();
      ring_update_issue(loaded, first);
      ring_update_settle(first);
      ring_update_issue(loaded, index);
      ring_idle(1);
      if (!ring_busy_seen || open_tag >= update_start[first] - 2)
        abort({"no transfer waits for the older copy before both resets, ", label});
      both_resets(offset_ns);
      wait_reload();
      resume();
      wait_frames(4);

      // Every aligned last is counted as unconfigured and gives no list until the host's first update.
      hold_after_frame();
      capture_and_check(label, next);
      ring_update_issue(next, index);
      ring_update_settle(index);
      resume();
      wait_frames(4);
      loaded = next;
    end

    hold_after_frame();
    drain();
    capture_and_check("at the end", 1);
  endtask

  task automatic test_midframe();
    start_up();
    stream_on = 1'b1;
    wait_frames(5);
    wait_cycles(30);

    // The streams wait inside the frame until the reload is done, so the copy turns valid mid-frame.
    hold_now();
    core_reset(6, 1'b1);
    wait_reload();
    resume();
    wait_frames(12);

    // two updates with the streams idle, then lists under the second
    hold_after_frame();
    drain();
    idle_updates(1, 2);
    resume();
    wait_frames(6);

    hold_after_frame();
    drain();
    capture_and_check("at the end", 0);
  endtask

  task automatic test_status();
    int index;
    int content = config_count > 1 ? 1 : 0;

    start_up();
    capture_and_check("after the first configuration", 0);

    // known drops
    stream_on = 1'b1;
    wait_frames(event_count / 2);
    hold_after_frame();
    drain();
    capture_and_check("after the first half of the frames", 0);

    // capture over update and shift
    ring_idle(STATUS_AGE);
    ring_drive(1'b1, 1'b1, 1'b1, 1'b1);
    repeat (RING_INPUT_STAGES + 1) begin
      ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
      if (ring_busy_seen)
        fail("ring_update was taken with ring_capture on the same edge");
    end
    read_status("captured with update and shift on the same edge", 0);

    // update over shift, then a refused update
    ring_load(content);
    wait_ring_idle("before an update");
    ring_drive(1'b1, 1'b1, 1'b0, 1'b1);
    index = begin_update(content);
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    if (!ring_busy_seen)
      fail($sformatf("ring_busy low in ring cycle %0d, right after a ring_update that was taken", ring_cycle));
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    ring_drive(1'b0, 1'b1, 1'b0, 1'b0);
    if (!ring_busy_seen)
      fail("ring_busy low two ring cycles after a ring_update that was taken");
    ring_update_settle(index);
    ring_load(content);

    resume();
    wait_frames(3);
    hold_after_frame();
    drain();
    capture_and_check("after refused updates", 0);
    capture_and_check("after the capture that cleared update_lost", 0);

    resume();
    run_to_end();
    drain();
    capture_and_check("at the end", 0);

    // Sectors 0 and 4 fill up in a frame with no last, so every further track is dropped and the counter must stop
    // at its top value.
    lone_cycles = SATURATION_CYCLES;
    while (lone_cycles > 0)
      @(posedge clk);
    capture_and_check("after 65,536 dropped tracks", 0);
    if (last_status[15:0] != 16'hffff)
      fail($sformatf("status: dropped_tracks is %0d after 65,536 dropped tracks, not 65535", last_status[15:0]));
  endtask

  // RUN

  function automatic void finish_run();
    int without_list = 0;

    if (finished)
      return;
    finished = 1'b1;
    for (int f = 0; f < frame_count; f++)
      without_list += frame_resolution[f] == LISTED ? 0 : 1;
    $display("SUMMARY test %s case %s: %0d frames, %0d lists, %0d frames without list, latency %0d to %0d, %0d failures",
             test_name, case_name, frame_count, lists_seen, without_list,
             smallest_latency == OPEN_CYCLE ? 0 : smallest_latency, largest_latency, failures);
    if (test_name == "workload") begin
      $display("FIGURE event_interval_cycles %0d", smallest_interval == OPEN_CYCLE ? 0 : smallest_interval);
      $display("FIGURE latency_cycles %0d", largest_latency);
      $display("FIGURE latency_spread_cycles %0d", smallest_latency == OPEN_CYCLE ? 0 : largest_latency - smallest_latency);
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void abort(string text);
    fail(text);
    finish_run();
  endfunction

  int watchdog_cycles = OPEN_CYCLE;

  always @(posedge clk)
    if (cycle >= watchdog_cycles)
      abort($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    load_vectors();
    if (!finished) begin
      watchdog_cycles = 4 * stimulus_cycles + 150000;

      case (test_name)
        "workload", "corners", "badlast": test_plain();
        "config":                         test_config(1'b1);
        "handover":                       test_config(1'b0);
        "core_reset":                     test_core_reset();
        "ring_reset":                     test_ring_reset();
        "ring_sweep":                     test_ring_sweep();
        "core_after_ring":                test_core_after_ring();
        "midframe":                       test_midframe();
        "status":                         test_status();
        default:                          abort({"unknown test ", test_name});
      endcase

      if (test_name == "corners" || test_name == "badlast")
        capture_and_check("at the end", 0);
      if (test_name == "workload" && lists_seen < 2)
        fail("the workload gave fewer than two lists");
      finish_run();
    end
  end

endmodule
