// Event buffer: one memory per sector with eight event slots, and the track counts of the last good event.
module ttf_event_buffer (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             accept_a,
  input  logic             accept_b,
  input  logic [53:0]      track_a,
  input  logic [53:0]      track_b,
  input  logic [5:0]       address_a,   // {sector within the stream, index}
  input  logic [5:0]       address_b,
  input  logic [2:0]       write_slot,
  input  logic [7:0][4:0]  sector_count,
  input  logic             count_load,

  input  logic             read_a,
  input  logic             read_b,
  input  logic [1:0]       read_sector,
  input  logic [6:0]       read_address,

  output logic [7:0][4:0]  event_count,
  output logic [7:0][63:0] read_data
);

  // WRITE REGISTERS
  logic        write_a_q;
  logic        write_b_q;
  logic [1:0]  sector_a_q;
  logic [1:0]  sector_b_q;
  logic [6:0]  waddr_a_q;
  logic [6:0]  waddr_b_q;
  logic [53:0] wdata_a_q;
  logic [53:0] wdata_b_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_a_q <= 1'b0;
      write_b_q <= 1'b0;
    end else begin
      write_a_q <= accept_a;
      write_b_q <= accept_b;
    end
  end

  always_ff @(posedge clk) begin
    sector_a_q <= address_a[5:4];
    sector_b_q <= address_b[5:4];
    waddr_a_q  <= {write_slot, address_a[3:0]};
    waddr_b_q  <= {write_slot, address_b[3:0]};
    wdata_a_q  <= track_a;
    wdata_b_q  <= track_b;
  end

  // TRACK COUNTS
  logic [7:0][4:0] event_count_q;

  always_ff @(posedge clk) begin
    if (count_load) begin
      event_count_q <= sector_count;
    end
  end

  assign event_count = event_count_q;

  // MEMORIES
  logic [7:0]       write_enable;
  logic [7:0]       read_enable;
  logic [7:0][6:0]  write_address;
  logic [7:0][63:0] write_data;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_enable[s]      = write_a_q & (sector_a_q == 2'(s));
      write_enable[s + 4]  = write_b_q & (sector_b_q == 2'(s));
      read_enable[s]       = read_a & (read_sector == 2'(s));
      read_enable[s + 4]   = read_b & (read_sector == 2'(s));
      write_address[s]     = waddr_a_q;
      write_address[s + 4] = waddr_b_q;
      write_data[s]        = {10'd0, wdata_a_q};
      write_data[s + 4]    = {10'd0, wdata_b_q};
    end
  end

  wire [7:0][63:0] memory_data;

  for (genvar m = 0; m < 8; m++) begin : g_sector
    ttf_sram_128x64 u_sram (
      .clk   (clk),
      .write (write_enable[m]),
      .waddr (write_address[m]),
      .wdata (write_data[m]),
      .read  (read_enable[m]),
      .raddr (read_address),
      .rdata (memory_data[m])
    );
  end

  assign read_data = memory_data;

endmodule
