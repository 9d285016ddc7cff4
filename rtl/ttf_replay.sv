// Replay: reads each good event two tracks a cycle for 64 cycles and drives the replay and configuration buses.
module ttf_replay (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_mode,

  input  logic             event_done,
  input  logic             event_tag,
  input  logic [2:0]       event_slot,
  input  logic [7:0][4:0]  event_count,

  output logic             read_a,
  output logic             read_b,
  output logic [1:0]       read_sector,
  output logic [6:0]       read_address,
  input  logic [7:0][63:0] read_data,

  output logic             replay_tag,
  input  logic [173:0]     event_config,

  output logic [1:0]       replay_valid,
  output logic             replay_first,
  output logic             replay_last,
  output logic [1:0][49:0] replay_data,   // {charge, z0, eta, phi, pT} by lane
  output logic [173:0]     replay_config
);

  // START DELAY
  // The event strobe comes two cycles after the last flags are sampled. Four more cycles of delay
  // put the read of pair 0 at eight and its arrival at the tile pins at twelve.
  logic [3:0] start_delay_q;
  logic       pending_tag_q;
  logic [2:0] pending_slot_q;
  logic       start;

  assign start = start_delay_q[3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_delay_q <= 4'd0;
    end else begin
      start_delay_q <= {start_delay_q[2:0], event_done};
    end
  end

  always_ff @(posedge clk) begin
    if (event_done) begin
      pending_tag_q  <= event_tag;
      pending_slot_q <= event_slot;
    end
  end

  // PAIR SEQUENCE
  logic            running_q;
  logic [5:0]      pair_q;
  logic [7:0][4:0] count_q;
  logic [2:0]      slot_q;
  logic            tag_q;
  logic [3:0]      index;
  logic [1:0]      sector;
  logic            valid_a;
  logic            valid_b;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running_q <= 1'b0;
      pair_q    <= 6'd0;
    end else if (start) begin
      running_q <= 1'b1;
      pair_q    <= 6'd0;
    end else if (running_q) begin
      running_q <= pair_q != 6'd63;
      pair_q    <= pair_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count_q <= event_count;
      slot_q  <= pending_slot_q;
      tag_q   <= pending_tag_q;
    end
  end

  assign replay_tag = tag_q;

  // Slots beyond a sector's count are sent with valid low and are not read
  assign index   = pair_q[3:0];
  assign sector  = pair_q[5:4];
  assign valid_a = running_q & ({1'b0, index} < count_q[{1'b0, sector}]);
  assign valid_b = running_q & ({1'b0, index} < count_q[{1'b1, sector}]);

  // READ COMMAND
  logic       command_a_q;
  logic       command_b_q;
  logic       command_first_q;
  logic       command_last_q;
  logic [1:0] command_sector_q;
  logic [6:0] command_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_a_q     <= 1'b0;
      command_b_q     <= 1'b0;
      command_first_q <= 1'b0;
      command_last_q  <= 1'b0;
    end else begin
      command_a_q     <= valid_a;
      command_b_q     <= valid_b;
      command_first_q <= running_q & (pair_q == 6'd0);
      command_last_q  <= running_q & (pair_q == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    command_sector_q  <= sector;
    command_address_q <= {slot_q, index};
  end

  assign read_a       = command_a_q;
  assign read_b       = command_b_q;
  assign read_sector  = command_sector_q;
  assign read_address = command_address_q;

  // READ DATA
  logic        data_a_q;
  logic        data_b_q;
  logic        data_first_q;
  logic        data_last_q;
  logic [1:0]  data_sector_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] word_a;
  logic [63:0] word_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [49:0] lane_a;
  logic [49:0] lane_b;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_a_q     <= 1'b0;
      data_b_q     <= 1'b0;
      data_first_q <= 1'b0;
      data_last_q  <= 1'b0;
    end else begin
      data_a_q     <= command_a_q;
      data_b_q     <= command_b_q;
      data_first_q <= command_first_q;
      data_last_q  <= command_last_q;
    end
  end

  always_ff @(posedge clk) begin
    data_sector_q <= command_sector_q;
  end

  assign word_a = read_data[{1'b0, data_sector_q}];
  assign word_b = read_data[{1'b1, data_sector_q}];

  // An empty slot goes out as zero, so stale words of an older event never leave the buffer.
  // Quality and the zero field stay behind, since no tile reads them.
  assign lane_a = data_a_q ? word_a[49:0] : 50'd0;
  assign lane_b = data_b_q ? word_b[49:0] : 50'd0;

  // SPINE MOUTH
  logic [1:0]       replay_valid_q;
  logic             replay_first_q;
  logic             replay_last_q;
  logic [1:0][49:0] replay_data_q;
  logic [173:0]     replay_config_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_valid_q <= 2'b00;
      replay_first_q <= 1'b0;
      replay_last_q  <= 1'b0;
    end else begin
      replay_valid_q <= {data_b_q, data_a_q};
      replay_first_q <= data_first_q;
      replay_last_q  <= data_last_q;
    end
  end

  always_ff @(posedge clk) begin
    replay_data_q <= {lane_b, lane_a};
  end

  // The configuration is loaded with pair 0 only
  logic config_clk;

  ttf_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (data_first_q),
    .scan_mode (scan_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    replay_config_q <= event_config;
  end

  assign replay_valid  = replay_valid_q;
  assign replay_first  = replay_first_q;
  assign replay_last   = replay_last_q;
  assign replay_data   = replay_data_q;
  assign replay_config = replay_config_q;

endmodule
