// Event buffer memory: one 128 x 64 register file macro with a write port and a read port.
module ttf_sram_128x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // The mask is tied high so that every write replaces the whole word
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .wen_in    (write),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
