// Seed sorter: keeps the twelve highest-pT tracks that pass the seed cuts, two insertions a cycle.
module ttf_seed_sorter (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_mode,

  input  logic              accept_a,
  input  logic              accept_b,
  input  logic [49:0]       track_a,
  input  logic [49:0]       track_b,
  input  logic [6:0]        address_a,
  input  logic [6:0]        address_b,
  input  logic [14:0]       seed_pt_min,
  input  logic              seed_quality_cut,
  input  logic              quality_a,   // track bit 53
  input  logic              quality_b,
  input  logic              frame_end,
  input  logic              frame_good_end,
  input  logic              frame_tag,

  output logic              result_ready,
  output logic              result_tag,
  output logic [11:0][57:0] result   // {valid, address, charge, z0, eta, phi, pT} by rank
);

  localparam int SEEDS = 12;

  // PAIR ORDER
  logic candidate_a;
  logic candidate_b;
  logic eligible_a;
  logic eligible_b;
  logic b_first;

  // The quality term joins the early acceptance term, so the comparator's path keeps its length
  assign candidate_a = accept_a & (!seed_quality_cut | quality_a);
  assign candidate_b = accept_b & (!seed_quality_cut | quality_b);
  assign eligible_a  = candidate_a & (track_a[14:0] >= seed_pt_min);
  assign eligible_b  = candidate_b & (track_b[14:0] >= seed_pt_min);

  // Stream A goes first on equal pT
  assign b_first = eligible_b & (!eligible_a | (track_b[14:0] > track_a[14:0]));

  logic        first_valid_q;
  logic        second_valid_q;
  logic [56:0] first_q;
  logic [56:0] second_q;
  logic        last_pair_q;
  logic        good_pair_q;
  logic        pair_tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid_q  <= 1'b0;
      second_valid_q <= 1'b0;
      last_pair_q    <= 1'b0;
      good_pair_q    <= 1'b0;
    end else begin
      first_valid_q  <= eligible_a | eligible_b;
      second_valid_q <= eligible_a & eligible_b;
      last_pair_q    <= frame_end;
      good_pair_q    <= frame_good_end;
    end
  end

  always_ff @(posedge clk) begin
    first_q    <= b_first ? {address_b, track_b} : {address_a, track_a};
    second_q   <= b_first ? {address_a, track_a} : {address_b, track_b};
    pair_tag_q <= frame_tag;
  end

  // INSERTION
  logic [SEEDS-1:0]       valid_q;
  logic [SEEDS-1:0][56:0] entry_q;
  logic                   fresh_q;   // the pair opens a new frame, so the array counts as empty
  logic [SEEDS-1:0]       held_valid;
  logic [SEEDS-1:0]       beats_first;
  logic [SEEDS-2:0]       beats_second;   // the last entry never moves below the second track
  logic [SEEDS-1:0]       first_above;
  logic [SEEDS-1:0]       second_above;
  logic [SEEDS-1:0]       second_above_two;
  logic [SEEDS-1:0]       held_valid_one;
  logic [SEEDS-1:0]       held_valid_two;
  logic [SEEDS-1:0][56:0] entry_one;
  logic [SEEDS-1:0][56:0] entry_two;
  logic [SEEDS-1:0]       valid_next;
  logic [SEEDS-1:0][56:0] entry_next;

  // A new track goes below an entry of equal pT, which came earlier
  for (genvar i = 0; i < SEEDS; i++) begin : g_compare
    logic [14:0] entry_pt;

    assign entry_pt       = entry_q[i][14:0];
    assign held_valid[i]  = valid_q[i] & !fresh_q;
    assign beats_first[i] = first_valid_q & (!held_valid[i] | (first_q[14:0] > entry_pt));

    if (i < SEEDS - 1) begin : g_second
      assign beats_second[i] = second_valid_q & (!held_valid[i] | (second_q[14:0] > entry_pt));
    end
  end

  // Entries one and two places above
  assign first_above      = {beats_first[SEEDS-2:0], 1'b0};
  assign second_above     = {beats_second, 1'b0};
  assign second_above_two = {beats_second[SEEDS-3:0], 2'b00};
  assign held_valid_one   = {held_valid[SEEDS-2:0], 1'b0};
  assign held_valid_two   = {held_valid[SEEDS-3:0], 2'b00};
  assign entry_one        = {entry_q[SEEDS-2:0], 57'd0};
  assign entry_two        = {entry_q[SEEDS-3:0], 114'd0};

  // One-hot selects, so that each bit is a single and-or
  logic [SEEDS-1:0] take_held;
  logic [SEEDS-1:0] take_first;
  logic [SEEDS-1:0] take_one;
  logic [SEEDS-1:0] take_second;
  logic [SEEDS-1:0] take_two;

  assign take_held   = ~beats_first;
  assign take_first  = beats_first & ~first_above;
  assign take_one    = first_above & ~second_above;
  assign take_second = second_above & ~second_above_two;
  assign take_two    = second_above_two;

  assign valid_next = (take_held & held_valid)
                    | take_first
                    | (take_one & held_valid_one)
                    | take_second
                    | (take_two & held_valid_two);

  for (genvar i = 0; i < SEEDS; i++) begin : g_next
    assign entry_next[i] = ({57{take_held[i]}} & entry_q[i])
                         | ({57{take_first[i]}} & first_q)
                         | ({57{take_one[i]}} & entry_one[i])
                         | ({57{take_second[i]}} & second_q)
                         | ({57{take_two[i]}} & entry_two[i]);
  end

  logic load_result_q;
  logic result_ready_q;
  logic tag_hold_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q        <= '0;
      fresh_q        <= 1'b0;
      load_result_q  <= 1'b0;
      result_ready_q <= 1'b0;
    end else begin
      valid_q        <= valid_next;
      fresh_q        <= last_pair_q;
      load_result_q  <= good_pair_q;
      result_ready_q <= load_result_q;
    end
  end

  always_ff @(posedge clk) begin
    entry_q    <= entry_next;
    tag_hold_q <= pair_tag_q;
  end

  // RESULT BUFFER
  // Loaded in the cycle after the last insertion, while the next frame starts in the array.
  logic                   result_clk;
  logic [SEEDS-1:0]       result_valid_q;
  logic [SEEDS-1:0][56:0] result_entry_q;
  logic                   result_tag_q;

  ttf_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (load_result_q),
    .scan_mode (scan_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_valid_q <= valid_q;
    result_entry_q <= entry_q;
    result_tag_q   <= tag_hold_q;
  end

  always_comb begin
    for (int i = 0; i < SEEDS; i++) begin
      result[i] = {result_valid_q[i], result_entry_q[i]};
    end
  end

  assign result_ready = result_ready_q;
  assign result_tag   = result_tag_q;

endmodule
