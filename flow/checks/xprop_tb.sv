// Four-state run of ttf_top: after both resets no control output may be X or Z.
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_BITS = 208;
  localparam int RING_TIMEOUT = 400;
  localparam int FRAMES = 3;
  localparam int DRAIN_CYCLES = 200;
  localparam int MAX_STIMULUS = 65536;
  localparam int TILES = 12;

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

  logic [TILES-1:0] cand_valid;
  logic [TILES-1:0][63:0] cand_data;

  assign cand_valid = {dut.u_tile_11.cand_valid, dut.u_tile_10.cand_valid, dut.u_tile_9.cand_valid,
                       dut.u_tile_8.cand_valid, dut.u_tile_7.cand_valid, dut.u_tile_6.cand_valid,
                       dut.u_tile_5.cand_valid, dut.u_tile_4.cand_valid, dut.u_tile_3.cand_valid,
                       dut.u_tile_2.cand_valid, dut.u_tile_1.cand_valid, dut.u_tile_0.cand_valid};
  assign cand_data = {dut.u_tile_11.cand_data, dut.u_tile_10.cand_data, dut.u_tile_9.cand_data,
                      dut.u_tile_8.cand_data, dut.u_tile_7.cand_data, dut.u_tile_6.cand_data,
                      dut.u_tile_5.cand_data, dut.u_tile_4.cand_data, dut.u_tile_3.cand_data,
                      dut.u_tile_2.cand_data, dut.u_tile_1.cand_data, dut.u_tile_0.cand_data};

  // CLOCKS
  initial forever begin
    #(CORE_PERIOD_NS / 2.0) clk = 1'b1;
    #(CORE_PERIOD_NS / 2.0) clk = 1'b0;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // CHECKS
  // Sampled at the falling edges, once the reset of the output's own domain has been released.
  int core_cycles = 0;
  int ring_cycles = 0;
  int core_unknown = 0;
  int ring_unknown = 0;
  int data_unknown = 0;
  int tau_entries = 0;
  int candidates = 0;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;

  function automatic void report(string text);
    if (core_unknown + ring_unknown <= 20)
      $display("XPROP unknown at %0.3f ns: %s", $realtime, text);
  endfunction

  always @(negedge clk) if (core_checked) begin
    core_cycles++;
    if ($isunknown({tau_valid, tau_last})) begin
      core_unknown++;
      report($sformatf("tau_valid %b, tau_last %b", tau_valid, tau_last));
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if ($isunknown(cand_valid[tile])) begin
        core_unknown++;
        report($sformatf("u_tile_%0d cand_valid %b", tile, cand_valid[tile]));
      end
    end
    if ($isunknown(tau_data) || $isunknown(cand_data))
      data_unknown++;
    tau_entries += (tau_valid === 1'b1);
    candidates += (cand_valid[0] === 1'b1);
  end

  always @(negedge ring_clk) if (ring_checked) begin
    ring_cycles++;
    if ($isunknown({ring_busy, ring_data_out})) begin
      ring_unknown++;
      report($sformatf("ring_busy %b, ring_data_out %b", ring_busy, ring_data_out));
    end
  end

  // VECTORS
  logic [99:0]  counts_memory [1];
  logic [135:0] stimulus_memory [MAX_STIMULUS];
  logic [243:0] config_memory [1];
  string        folder;
  int           stimulus_cycles;

  task automatic ring_drive(bit shift, bit update, bit data);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_update = update;
    ring_data_in = data;
  endtask

  task automatic wait_ring_idle(string what);
    int count = 0;
    do begin
      ring_drive(1'b0, 1'b0, 1'b0);
      count++;
    end while (ring_busy !== 1'b0 && count < RING_TIMEOUT);
    if (ring_busy !== 1'b0) begin
      $display("XPROP ERROR: ring_busy stayed high %s", what);
      $finish;
    end
  endtask

  initial begin
    int frames;

    if (!$value$plusargs("case=%s", folder)) begin
      $display("XPROP ERROR: give +case=FOLDER");
      $finish;
    end
    counts_memory[0] = {1'b1, 99'b0};
    config_memory[0] = {1'b1, 243'b0};
    $readmemh({folder, "/counts.hex"}, counts_memory);
    $readmemh({folder, "/cfg.hex"}, config_memory);
    $readmemh({folder, "/stim.hex"}, stimulus_memory);
    stimulus_cycles = int'(counts_memory[0][95:64]);
    if (counts_memory[0][99] || config_memory[0][243] || stimulus_cycles < 1 || stimulus_cycles >= MAX_STIMULUS
        || $isunknown(stimulus_memory[0])) begin
      $display("XPROP ERROR: the vectors in %s are missing or empty", folder);
      $finish;
    end

    // RESETS
    // Both resets are asserted together from time 0, and each is released on a falling edge of its clock.
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_checked = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;

    // CONFIGURATION
    wait_ring_idle("after the resets");
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++)
      ring_drive(1'b1, 1'b0, config_memory[0][bit_index]);
    ring_drive(1'b0, 1'b1, 1'b0);
    ring_drive(1'b0, 1'b0, 1'b0);
    wait_ring_idle("after the update");

    // EVENTS
    // The first aligned last ends the resynchronization, so the next frames give lists.
    frames = 0;
    for (int cycle = 0; cycle < stimulus_cycles && frames < FRAMES; cycle++) begin
      @(negedge clk);
      {trk_b_last, trk_b_valid, trk_a_last, trk_a_valid, trk_b_data, trk_a_data} = stimulus_memory[cycle][131:0];
      frames += trk_a_last & trk_b_last;
    end
    @(negedge clk);
    {trk_b_last, trk_b_valid, trk_a_last, trk_a_valid, trk_b_data, trk_a_data} = '0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("XPROP DONE core %0d cycles, %0d unknown; ring %0d cycles, %0d unknown; data unknown in %0d cycles; %0d tau entries, %0d candidates of tile 0",
             core_cycles, core_unknown, ring_cycles, ring_unknown, data_unknown, tau_entries, candidates);
    $finish;
  end

endmodule
