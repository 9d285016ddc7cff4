// Reset synchronizer: asserts at once, releases on the second clock edge.
module ttf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Held out of reset in test mode, so that scan capture is not cleared
  assign rst_n_sync = scan_mode | sync_q;

endmodule
