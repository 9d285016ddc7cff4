// Shifts the vectors of flow/checks/scan_chains.py through every scan chain of a netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 1 << 18;
  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are held at 0 and the resets released. In shift every flop takes SI, so they only have
  // to be known.
`ifdef SCAN_TOP
  ttf_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .trk_a_valid   (1'b0),
    .trk_a_last    (1'b0),
    .trk_a_data    (64'b0),
    .trk_b_valid   (1'b0),
    .trk_b_last    (1'b0),
    .trk_b_data    (64'b0),
    .tau_valid     (),
    .tau_last      (),
    .tau_data      (),
    .ring_clk      (clk),
    .ring_rst_n    (1'b1),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_capture  (1'b0),
    .ring_data_in  (1'b0),
    .ring_data_out (),
    .ring_busy     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  ttf_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .tile_index     (4'd0),
    .seed_valid     (2'b0),
    .seed_rank      (8'b0),
    .seed_data      (128'b0),
    .replay_valid   (2'b0),
    .replay_first   (1'b0),
    .replay_last    (1'b0),
    .replay_data    (128'b0),
    .cfg_cone_r2    (18'b0),
    .cfg_annulus_r2 (18'b0),
    .cfg_dz_max     (10'b0),
    .cfg_m2_min     (32'b0),
    .cfg_m2_max     (32'b0),
    .cfg_pt2_min    (32'b0),
    .cfg_pt2_max    (32'b0),
    .cand_valid     (),
    .cand_data      (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // SHIFT
  // Line t of the vectors is {mask, expected scan_out, scan_in}, 5 bits each. scan_out is compared and the
  // next scan_in applied at each falling edge.
  logic [14:0] vectors [MAX_CYCLES];
  int          cycles;
  string       path;
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          compared [CHAINS];

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("cycles=%d", cycles)
        || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR: give +vectors=FILE and +cycles=N, at most %0d", MAX_CYCLES);
      $finish;
    end
    $readmemh(path, vectors, 0, cycles - 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (vectors[cycle][10 + chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== vectors[cycle][5 + chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        scan_in[chain] = vectors[cycle][chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SHIFT chain %0d: %0d of %0d compared bits wrong, first at cycle %0d", chain, mismatches[chain],
               compared[chain], first_mismatch[chain]);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
