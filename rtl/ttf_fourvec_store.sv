// Four-vector store of the neighbours and the seed, with the enumerator's operand selects.
module ttf_fourvec_store #(
  parameter  int CONE_DEPTH = 8,
  localparam int NEIGHBOURS = CONE_DEPTH - 1
) (
  input  logic                  clk,
  input  logic                  scan_mode,
  input  logic [CONE_DEPTH-1:0] write_enable,
  input  logic [81:0]           write_entry,    // {valid, charge, E, px, py, pz}
  input  logic [NEIGHBOURS-1:0] select_i,
  input  logic [NEIGHBOURS-1:0] select_j,
  output logic [81:0]           seed_entry,
  output logic [81:0]           operand_i,
  output logic [81:0]           operand_j
);

  // ENTRIES
  // Entries 0 to n-2 hold the neighbour slots and entry n-1 the seed.
  logic [CONE_DEPTH-1:0][81:0] entry;

  for (genvar index = 0; index < CONE_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [81:0] entry_q;

    ttf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_enable[index]),
      .scan_mode (scan_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_entry;
    end

    assign entry[index] = entry_q;
  end

  assign seed_entry = entry[CONE_DEPTH-1];

  // OPERAND SELECTS
  logic [81:0] select_i_entry;
  logic [81:0] select_j_entry;
  logic [81:0] operand_i_q;
  logic [81:0] operand_j_q;

  always_comb begin
    select_i_entry = '0;
    select_j_entry = '0;
    for (int slot = 0; slot < NEIGHBOURS; slot++) begin
      select_i_entry = select_i_entry | ({82{select_i[slot]}} & entry[slot]);
      select_j_entry = select_j_entry | ({82{select_j[slot]}} & entry[slot]);
    end
  end

  always_ff @(posedge clk) begin
    operand_i_q <= select_i_entry;
    operand_j_q <= select_j_entry;
  end

  assign operand_i = operand_i_q;
  assign operand_j = operand_j_q;

endmodule
