// Track input: port registers, stream and frame checks, buffer write addresses and drop counters.
module ttf_input (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            trk_a_valid,
  input  logic            trk_a_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     trk_a_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            trk_b_valid,
  input  logic            trk_b_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     trk_b_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic            config_valid,
  input  logic            current_copy,

  output logic            accept_a,
  output logic            accept_b,
  output logic [53:0]     track_a,
  output logic [53:0]     track_b,
  output logic [6:0]      address_a,
  output logic [6:0]      address_b,
  output logic [2:0]      write_slot,
  output logic [7:0][4:0] sector_count,

  output logic            frame_end,
  output logic            frame_good_end,
  output logic            frame_tag,

  output logic            tag_increment,
  output logic            tag_decrement,
  output logic            tag_copy,

  output logic            event_done,
  output logic            event_tag,
  output logic [2:0]      event_slot,

  output logic [15:0]     dropped_tracks,
  output logic [7:0]      bad_events,
  output logic [7:0]      unconfigured_events
);

  localparam logic [6:0] EVENT_PERIOD = 7'd64;

  // PORT REGISTERS
  logic        valid_a_q;
  logic        last_a_q;
  logic [53:0] data_a_q;
  logic        valid_b_q;
  logic        last_b_q;
  logic [53:0] data_b_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_a_q <= 1'b0;
      last_a_q  <= 1'b0;
      valid_b_q <= 1'b0;
      last_b_q  <= 1'b0;
    end else begin
      valid_a_q <= trk_a_valid;
      last_a_q  <= trk_a_last;
      valid_b_q <= trk_b_valid;
      last_b_q  <= trk_b_last;
    end
  end

  // Bits 63:54 are zero by contract and are not registered
  always_ff @(posedge clk) begin
    data_a_q <= trk_a_data[53:0];
    data_b_q <= trk_b_data[53:0];
  end

  // FRAME CHECKS
  logic       resync_q;
  logic [6:0] since_last_q;   // cycles since the last aligned last, saturating at 64
  logic       tagged_q;
  logic       frame_tag_q;
  logic       aligned;
  logic       one_sided;
  logic       early;
  logic       bad_last;
  logic       dropping;
  logic       frame_tagged;

  assign aligned   = last_a_q & last_b_q;
  assign one_sided = last_a_q ^ last_b_q;
  assign early     = since_last_q < EVENT_PERIOD;

  // During resynchronization any aligned last is the sync point, early or not
  assign bad_last = one_sided | (aligned & early & !resync_q);
  assign dropping = resync_q | !config_valid | bad_last;

  // A frame is tagged with the copy that is current in its first cycle with a track word on either stream, or in
  // the cycle of its aligned last if it has none. Until then it holds no copy.
  assign tag_increment  = !tagged_q & !resync_q & (valid_a_q | valid_b_q | aligned);
  assign frame_tagged   = tagged_q | tag_increment;
  assign frame_tag      = tagged_q ? frame_tag_q : current_copy;
  assign frame_end      = aligned | one_sided;
  assign frame_good_end = aligned & !early & frame_tagged;
  assign tag_decrement  = bad_last & frame_tagged;
  assign tag_copy       = frame_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resync_q      <= 1'b1;
      since_last_q  <= EVENT_PERIOD;
      tagged_q      <= 1'b0;
    end else begin
      resync_q      <= bad_last | !config_valid | (resync_q & !aligned);
      tagged_q      <= frame_tagged & !frame_end;
      if (aligned) begin
        since_last_q <= 7'd1;
      end else if (early) begin
        since_last_q <= since_last_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    frame_tag_q <= frame_tag;
  end

  // SECTOR CHECKS
  logic [7:0][4:0] count_q;
  logic [1:0]      local_a;
  logic [1:0]      local_b;
  logic [4:0]      held_a;
  logic [4:0]      held_b;

  assign local_a = data_a_q[25:24];
  assign local_b = data_b_q[25:24];
  assign held_a  = count_q[{1'b0, local_a}];
  assign held_b  = count_q[{1'b1, local_b}];

  // Sectors 0 to 3 belong on stream A and 4 to 7 on stream B, sixteen tracks each
  assign accept_a = valid_a_q & !dropping & !data_a_q[26] & !held_a[4];
  assign accept_b = valid_b_q & !dropping & data_b_q[26] & !held_b[4];

  assign track_a   = data_a_q;
  assign track_b   = data_b_q;
  assign address_a = {data_a_q[26:24], held_a[3:0]};
  assign address_b = {data_b_q[26:24], held_b[3:0]};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sector_count[s]     = count_q[s] + {4'd0, accept_a & (local_a == 2'(s))};
      sector_count[s + 4] = count_q[s + 4] + {4'd0, accept_b & (local_b == 2'(s))};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
    end else if (frame_end) begin
      count_q <= '0;
    end else begin
      count_q <= sector_count;
    end
  end

  // WRITE SLOT
  logic [2:0] slot_q;

  assign write_slot = slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_q <= 3'd0;
    end else if (frame_good_end) begin
      slot_q <= slot_q + 3'd1;
    end
  end

  // EVENT STROBE
  logic       event_done_q;
  logic       event_tag_q;
  logic [2:0] event_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_done_q <= 1'b0;
    end else begin
      event_done_q <= frame_good_end;
    end
  end

  always_ff @(posedge clk) begin
    event_tag_q  <= frame_tag;
    event_slot_q <= slot_q;
  end

  assign event_done = event_done_q;
  assign event_tag  = event_tag_q;
  assign event_slot = event_slot_q;

  // DROP COUNTERS
  logic [7:0]  frame_tracks_q;   // tracks accepted so far in this frame
  logic [7:0]  drop_step;
  logic [7:0]  drop_step_q;
  logic        bad_step_q;
  logic        unconfigured_step_q;
  logic [16:0] dropped_sum;
  logic [15:0] dropped_q;
  logic [7:0]  bad_q;
  logic [7:0]  unconfigured_q;

  // A bad last also drops the tracks that its frame had already accepted
  assign drop_step = {7'd0, valid_a_q & !accept_a}
                   + {7'd0, valid_b_q & !accept_b}
                   + (tag_decrement ? frame_tracks_q : 8'd0);

  assign dropped_sum = {1'b0, dropped_q} + {9'd0, drop_step_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_tracks_q <= 8'd0;
    end else if (frame_end) begin
      frame_tracks_q <= 8'd0;
    end else begin
      frame_tracks_q <= frame_tracks_q + {7'd0, accept_a} + {7'd0, accept_b};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_step_q         <= 8'd0;
      bad_step_q          <= 1'b0;
      unconfigured_step_q <= 1'b0;
      dropped_q           <= 16'd0;
      bad_q               <= 8'd0;
      unconfigured_q      <= 8'd0;
    end else begin
      drop_step_q         <= drop_step;
      bad_step_q          <= bad_last;
      unconfigured_step_q <= aligned & !config_valid;
      dropped_q           <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
      if (bad_step_q && bad_q != 8'hff) begin
        bad_q <= bad_q + 8'd1;
      end
      if (unconfigured_step_q && unconfigured_q != 8'hff) begin
        unconfigured_q <= unconfigured_q + 8'd1;
      end
    end
  end

  assign dropped_tracks      = dropped_q;
  assign bad_events          = bad_q;
  assign unconfigured_events = unconfigured_q;

endmodule
