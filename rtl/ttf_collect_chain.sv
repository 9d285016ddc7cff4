// Collection chain: one candidate register beside each tile, shifted east in rank order to the tau port.
module ttf_collect_chain (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [11:0]       cand_valid,
  input  logic [11:0][63:0] cand_data,
  output logic              loaded,
  output logic [11:0]       found,

  input  logic              kept_valid,
  input  logic [11:0]       kept,
  input  logic              kept_tag,

  output logic              tau_valid,
  output logic              tau_last,
  output logic [63:0]       tau_data,
  output logic              list_done,
  output logic              list_tag
);

  localparam int SEEDS = 12;

  // CHAIN
  // Register k sits beside tile k and takes the word of register k + 1 in every cycle in which
  // its tile does not load it. Rank 0 is at the east end. Two more registers there delay the list
  // by the two cycles of the arbiter, so the chain never has to hold.
  logic [SEEDS-1:0][63:0] word_q;
  logic [SEEDS-1:0][63:0] word_behind;
  logic [63:0]            east_q;
  logic [63:0]            head_q;
  logic                   loaded_q;

  assign word_behind = {64'd0, word_q[SEEDS-1:1]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < SEEDS; k++) begin
      if (cand_valid[k]) begin
        word_q[k] <= cand_data[k];
      end else begin
        word_q[k] <= word_behind[k];
      end
    end
    east_q <= word_q[0];
    head_q <= east_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded_q <= 1'b0;
    end else begin
      loaded_q <= cand_valid[0];
    end
  end

  assign loaded = loaded_q;

  // Valid in the cycle of loaded only
  for (genvar k = 0; k < SEEDS; k++) begin : g_found
    assign found[k] = word_q[k][63];
  end

  // LIST SEQUENCE
  logic             listing_q;
  logic [3:0]       entry_q;   // entry that goes to the tau register next
  logic [SEEDS-1:0] keep_q;
  logic             tag_q;
  logic             sending;
  logic             keep_head;
  logic             final_entry;

  assign sending     = kept_valid | listing_q;
  assign keep_head   = kept_valid ? kept[0] : keep_q[0];
  assign final_entry = listing_q & (entry_q == 4'd11);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      listing_q <= 1'b0;
      entry_q   <= 4'd0;
    end else if (kept_valid) begin
      listing_q <= 1'b1;
      entry_q   <= 4'd1;
    end else if (final_entry) begin
      listing_q <= 1'b0;
    end else if (listing_q) begin
      entry_q <= entry_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (kept_valid) begin
      keep_q <= {1'b0, kept[SEEDS-1:1]};
      tag_q  <= kept_tag;
    end else if (listing_q) begin
      keep_q <= {1'b0, keep_q[SEEDS-1:1]};
    end
  end

  // TAU PORT REGISTERS
  logic        tau_valid_q;
  logic        tau_last_q;
  logic [63:0] tau_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tau_valid_q <= 1'b0;
      tau_last_q  <= 1'b0;
      tau_data_q  <= 64'd0;
    end else begin
      tau_valid_q <= sending;
      tau_last_q  <= final_entry;
      tau_data_q  <= (sending & keep_head) ? head_q : 64'd0;
    end
  end

  assign tau_valid = tau_valid_q;
  assign tau_last  = tau_last_q;
  assign tau_data  = tau_data_q;
  assign list_done = tau_last_q;
  assign list_tag  = tag_q;

endmodule
