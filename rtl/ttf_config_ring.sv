// Configuration ring: shift register, shadow and the ring side of the transfer and status handshakes.
module ttf_config_ring (
  input  logic         ring_clk,
  input  logic         reset_n,
  input  logic         scan_mode,

  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  input  logic         ring_data_in,
  output logic         ring_data_out,
  output logic         ring_busy,

  output logic         transfer_request,
  output logic         transfer_valid,
  output logic [207:0] transfer_data,
  input  logic         transfer_acknowledge,

  input  logic         status_request,
  input  logic [34:0]  status_word,   // {need, current_copy, config_valid, unconfigured, bad, dropped}
  output logic         status_acknowledge
);

  localparam int RING_BITS = 208;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  // PORT REGISTERS
  logic shift_q;
  logic update_q;
  logic capture_q;
  logic data_in_q;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      shift_q   <= 1'b0;
      update_q  <= 1'b0;
      capture_q <= 1'b0;
      data_in_q <= 1'b0;
    end else begin
      shift_q   <= ring_shift;
      update_q  <= ring_update;
      capture_q <= ring_capture;
      data_in_q <= ring_data_in;
    end
  end

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic status_request_sync;

  ttf_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (reset_n),
    .async_in (transfer_acknowledge),
    .sync_out (acknowledge_sync)
  );

  ttf_sync u_status_request_sync (
    .clk      (ring_clk),
    .rst_n    (reset_n),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  // STATUS RECEIVE
  logic [34:0] status_q;
  logic        status_acknowledge_q;
  logic        status_received;

  // The reset, which asserts without waiting for a clock edge, stops the sampling at once: the core side of the
  // status handshake is reset with the ring and may load a new word in the next core cycles.
  assign status_received = reset_n & status_request_sync & !status_acknowledge_q;

  logic        status_seen_q;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      status_q[34]         <= 1'b0;
      status_acknowledge_q <= 1'b0;
      status_seen_q        <= 1'b0;
    end else if (status_received) begin
      status_q[34]         <= status_word[34];
      status_acknowledge_q <= 1'b1;
      status_seen_q        <= 1'b1;
    end else if (!status_request_sync) begin
      status_acknowledge_q <= 1'b0;
    end
  end

  // The counters and flags keep their last word through a ring reset, so a capture in the first
  // cycle after it reads the core's status and not zeros.
  always_ff @(posedge ring_clk) begin
    if (status_received) begin
      status_q[33:0] <= status_word[33:0];
    end
  end

  assign status_acknowledge = status_acknowledge_q;

  // RESET RECOVERY
  // After a ring reset the ring stays busy for four cycles, which flush its acknowledge
  // synchronizer, until the core's acknowledge is seen low, and until a status word has
  // arrived, so that the status is defined once ring_busy falls.
  logic [2:0] recovery_count_q;
  logic       recovered_q;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      recovery_count_q <= 3'd0;
      recovered_q      <= 1'b0;
    end else begin
      if (recovery_count_q != 3'd4) begin
        recovery_count_q <= recovery_count_q + 3'd1;
      end else if (!acknowledge_sync & status_seen_q) begin
        recovered_q <= 1'b1;
      end
    end
  end

  // TRANSFER
  // An update is judged against ring_busy as it was shown on the edge that sampled ring_update.
  // ring_busy rises on that same edge, from the pin, so that the host never sees it low while an
  // update is still on its way through the port register.
  // A reload for the core first raises ring_busy in PENDING, where an update sampled on that
  // same edge is still taken instead.
  logic [1:0] state_q;
  logic [1:0] state_next;
  logic       busy_q;
  logic       busy_seen_q;
  logic       shadow_valid_q;
  logic       update_lost_q;
  logic [1:0] guard_q;   // status words received since the last transfer ended
  logic       need_seen;
  logic       update_open;
  logic       accept_update;
  logic       transfer_valid_q;

  // The core clears need when it takes a transfer, so need counts only from the second status word after one
  assign need_seen     = status_q[34] & (guard_q == 2'd2);
  assign update_open   = !busy_seen_q & ((state_q == IDLE) | (state_q == PENDING));
  assign accept_update = update_q & !capture_q & update_open;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (accept_update) begin
          state_next = REQUEST;
        end else if (recovered_q & need_seen) begin
          state_next = PENDING;
        end
      end
      PENDING: begin
        state_next = REQUEST;
      end
      REQUEST: begin
        if (acknowledge_sync) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (!acknowledge_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      state_q        <= IDLE;
      busy_q         <= 1'b1;
      busy_seen_q    <= 1'b1;
      shadow_valid_q <= 1'b0;
      update_lost_q  <= 1'b0;
      guard_q        <= 2'd2;
    end else begin
      state_q     <= state_next;
      busy_q      <= (state_next != IDLE) | !recovered_q | (ring_update & !ring_capture);
      busy_seen_q <= busy_q;
      if (accept_update) begin
        shadow_valid_q <= 1'b1;
      end
      if (capture_q) begin
        update_lost_q <= 1'b0;
      end else if (update_q & !accept_update) begin
        update_lost_q <= 1'b1;
      end
      if ((state_q == RELEASE) & !acknowledge_sync) begin
        guard_q <= 2'd0;
      end else if (status_received & (guard_q != 2'd2)) begin
        guard_q <= guard_q + 2'd1;
      end
    end
  end

  // The transfer word has no reset, so that a ring reset never changes it while the core may read it
  always_ff @(posedge ring_clk) begin
    if ((state_next == REQUEST) & (state_q != REQUEST)) begin
      transfer_valid_q <= accept_update | shadow_valid_q;
    end
  end

  // The request is gated by the reset, which asserts without waiting for a clock edge, so that the core never sees
  // the power-up or pre-reset state of state_q and transfer_valid_q before the first ring_clk edge in reset.
  assign transfer_request = reset_n & (state_q == REQUEST);
  assign transfer_valid   = transfer_valid_q;
  assign ring_busy        = busy_q;

  // RING REGISTER
  // Capture wins over update, which wins over shift. Bit 0 is the ring_data_out port register.
  logic                 ring_register_clk;
  logic                 ring_load;
  logic [RING_BITS-1:0] ring_q;
  logic [RING_BITS-1:0] status_image;

  assign ring_load    = !reset_n | capture_q | (shift_q & !update_q);
  assign status_image = {173'd0, status_q[33], update_lost_q, status_q[32:0]};

  ttf_clock_gate u_ring_gate (
    .clk       (ring_clk),
    .enable    (ring_load),
    .scan_mode (scan_mode),
    .gated_clk (ring_register_clk)
  );

  always_ff @(posedge ring_register_clk) begin
    if (!reset_n) begin
      ring_q <= '0;
    end else if (capture_q) begin
      ring_q <= status_image;
    end else begin
      ring_q <= {data_in_q, ring_q[RING_BITS-1:1]};
    end
  end

  assign ring_data_out = ring_q[0];

  // SHADOW
  logic         shadow_clk;
  logic [207:0] shadow_q;

  ttf_clock_gate u_shadow_gate (
    .clk       (ring_clk),
    .enable    (accept_update),
    .scan_mode (scan_mode),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_q <= ring_q;
  end

  assign transfer_data = shadow_q;

endmodule
