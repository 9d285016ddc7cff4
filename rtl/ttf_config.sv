// Core side of the configuration: two copies with in-flight counts, the transfer and status handshakes.
module ttf_config (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         status_reset_n,   // the ring reset, synchronized to clk
  input  logic         scan_mode,

  input  logic         transfer_request,
  input  logic         transfer_valid,
  input  logic [207:0] transfer_data,
  output logic         transfer_acknowledge,

  output logic         status_request,
  output logic [34:0]  status_word,   // {need, current_copy, config_valid, unconfigured, bad, dropped}
  input  logic         status_acknowledge,

  input  logic [15:0]  dropped_tracks,
  input  logic [7:0]   bad_events,
  input  logic [7:0]   unconfigured_events,

  output logic         current_copy,
  output logic         config_valid,

  input  logic         tag_increment,
  input  logic         tag_decrement,
  input  logic         tag_copy,
  input  logic         list_done,
  input  logic         list_tag,

  input  logic         frame_tag,
  output logic [14:0]  seed_pt_min,
  output logic         seed_quality_cut,
  input  logic         replay_tag,
  output logic [173:0] replay_config,
  input  logic         seeds_tag,
  output logic [17:0]  overlap_r2
);

  // SYNCHRONIZERS
  logic request_sync;
  logic status_acknowledge_sync;

  ttf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .async_in (transfer_request),
    .sync_out (request_sync)
  );

  ttf_sync u_status_acknowledge_sync (
    .clk      (clk),
    .rst_n    (status_reset_n),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_sync)
  );

  // IN-FLIGHT COUNTS
  logic [1:0][2:0] in_flight_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        in_flight_q[c] <= in_flight_q[c]
                        + {2'd0, tag_increment & (tag_copy == 1'(c))}
                        - {2'd0, tag_decrement & (tag_copy == 1'(c))}
                        - {2'd0, list_done & (list_tag == 1'(c))};
      end
    end
  end

  // TRANSFER
  // A valid word goes into the copy that is not current, once no event in flight uses it. A
  // word without its valid flag answers the reload request and writes nothing.
  logic       current_q;
  logic [1:0] valid_q;
  logic       need_q;
  logic       acknowledge_q;
  logic       other;
  logic       take;
  logic [1:0] write_copy;

  assign other = !current_q;
  assign take  = request_sync & !acknowledge_q & (!transfer_valid | (in_flight_q[other] == 3'd0));

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      write_copy[c] = take & transfer_valid & (other == 1'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_q     <= 1'b0;
      valid_q       <= 2'b00;
      need_q        <= 1'b1;
      acknowledge_q <= 1'b0;
    end else begin
      if (take) begin
        need_q        <= 1'b0;
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
      if (take & transfer_valid) begin
        current_q      <= other;
        valid_q[other] <= 1'b1;
      end
    end
  end

  assign transfer_acknowledge = acknowledge_q;
  assign current_copy         = current_q;
  assign config_valid         = valid_q[current_q];

  // COPIES
  wire [1:0][207:0] copy;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic         copy_clk;
    logic [207:0] copy_q;

    ttf_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (write_copy[c]),
      .scan_mode (scan_mode),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_q <= transfer_data;
    end

    assign copy[c] = copy_q;
  end

  // FIELDS BY EVENT TAG
  assign seed_pt_min      = frame_tag ? copy[1][14:0] : copy[0][14:0];
  assign seed_quality_cut = frame_tag ? copy[1][207] : copy[0][207];
  assign overlap_r2       = seeds_tag ? copy[1][78:61] : copy[0][78:61];
  assign replay_config    = replay_tag ? {copy[1][206:79], copy[1][60:15]} : {copy[0][206:79], copy[0][60:15]};

  // STATUS
  // The status handshake is reset by the ring reset alone, so that a core reset never ends it from one side: the
  // word is loaded only while the request is low and the ring's acknowledge is seen low, and is held still from the
  // rise of the request until the acknowledge has risen and fallen again. During a core reset the word takes the
  // reset values of the counters and flags.
  logic        status_request_q;
  logic [34:0] status_word_q;

  always_ff @(posedge clk) begin
    if (!status_reset_n) begin
      status_request_q <= 1'b0;
    end else if (!status_request_q & !status_acknowledge_sync) begin
      status_request_q <= 1'b1;
    end else if (status_request_q & status_acknowledge_sync) begin
      status_request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_request_q & !status_acknowledge_sync) begin
      status_word_q <= {need_q, current_q, config_valid, unconfigured_events, bad_events, dropped_tracks};
    end
  end

  assign status_request = status_request_q;
  assign status_word    = status_word_q;

endmodule
