// Triplet adder, squarers, invariant mass and transverse momentum squared, and window cuts.
module ttf_mass_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [81:0] seed_entry,     // {valid, charge, E, px, py, pz}
  input  logic [81:0] operand_i,
  input  logic [81:0] operand_j,
  input  logic        triplet_valid,
  input  logic        triplet_first,
  input  logic        triplet_last,
  input  logic [3:0]  triplet_i,
  input  logic [3:0]  triplet_j,
  input  logic [31:0] m2_min,
  input  logic [31:0] m2_max,
  input  logic [31:0] pt2_min,
  input  logic [31:0] pt2_max,
  output logic        cut_valid,
  output logic        cut_first,
  output logic        cut_last,
  output logic        cut_pass,
  output logic [31:0] cut_pt2,
  output logic [15:0] cut_m2_field,
  output logic        cut_charge,
  output logic [3:0]  cut_i,
  output logic [3:0]  cut_j
);

  localparam int VALID_BIT  = 81;
  localparam int CHARGE_BIT = 80;
  localparam int E_LSB      = 60;
  localparam int PX_LSB     = 40;
  localparam int PY_LSB     = 20;
  localparam int PZ_LSB     = 0;

  // Control that travels with each triplet: {first, last, counts, charge, i, j}.
  localparam int TAG_BITS = 12;

  function automatic logic [21:0] triplet_sum(input logic [19:0] seed, input logic [19:0] first, input logic [19:0] second);
    return {{2{seed[19]}}, seed} + {{2{first[19]}}, first} + {{2{second[19]}}, second};
  endfunction

  // The squarer's first half: x = 256 h + l with h signed and l unsigned, so that
  // x^2 = 2^16 h^2 + 2^9 h l + l^2. Only values with abs(x) < 65536 are kept.
  function automatic logic [48:0] partial_squares(input logic [16:0] value);
    logic signed [8:0]  high;
    logic        [7:0]  low;
    logic        [15:0] high_square;
    logic signed [16:0] middle;
    logic        [15:0] low_square;

    high        = value[16:8];
    low         = value[7:0];
    high_square = 16'(high * high);
    middle      = 17'(high * signed'({1'b0, low}));
    low_square  = low * low;
    return {high_square, middle, low_square};
  endfunction

  // The second half adds modulo 2^32, which is exact because every kept square is below 2^32.
  function automatic logic [31:0] square_sum(input logic [48:0] partial);
    return {partial[48:33], 16'b0}
         + {{6{partial[32]}}, partial[32:16], 9'b0}
         + {16'b0, partial[15:0]};
  endfunction

  function automatic logic too_large(input logic signed [21:0] value);
    return value > 22'sd65535 || value < -22'sd65535;
  endfunction

  // TRIPLET ADDER
  logic                triplet_counts;
  logic                triplet_charge;
  logic                sum_valid_q;
  logic [TAG_BITS-1:0] sum_tag_q;
  logic [21:0]         sum_e_q;
  logic [21:0]         sum_px_q;
  logic [21:0]         sum_py_q;
  logic [21:0]         sum_pz_q;

  // Charge bits are 1 for -1, so the total is -1 exactly when most of them are set.
  assign triplet_counts = seed_entry[VALID_BIT] && operand_i[VALID_BIT] && operand_j[VALID_BIT]
                       && !(seed_entry[CHARGE_BIT] == operand_i[CHARGE_BIT] && seed_entry[CHARGE_BIT] == operand_j[CHARGE_BIT]);
  assign triplet_charge = (seed_entry[CHARGE_BIT] && operand_i[CHARGE_BIT])
                       || (seed_entry[CHARGE_BIT] && operand_j[CHARGE_BIT])
                       || (operand_i[CHARGE_BIT] && operand_j[CHARGE_BIT]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= triplet_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag_q <= {triplet_first, triplet_last, triplet_counts, triplet_charge, triplet_i, triplet_j};
    sum_e_q   <= triplet_sum(seed_entry[E_LSB +: 20], operand_i[E_LSB +: 20], operand_j[E_LSB +: 20]);
    sum_px_q  <= triplet_sum(seed_entry[PX_LSB +: 20], operand_i[PX_LSB +: 20], operand_j[PX_LSB +: 20]);
    sum_py_q  <= triplet_sum(seed_entry[PY_LSB +: 20], operand_i[PY_LSB +: 20], operand_j[PY_LSB +: 20]);
    sum_pz_q  <= triplet_sum(seed_entry[PZ_LSB +: 20], operand_i[PZ_LSB +: 20], operand_j[PZ_LSB +: 20]);
  end

  // SQUARER FIRST HALF
  logic                square_p1_valid_q;
  logic [TAG_BITS-1:0] square_p1_tag_q;
  logic [3:0]          square_p1_saturated_q;
  logic [48:0]         square_e_p1_q;
  logic [48:0]         square_px_p1_q;
  logic [48:0]         square_py_p1_q;
  logic [48:0]         square_pz_p1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_p1_valid_q <= 1'b0;
    end else begin
      square_p1_valid_q <= sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    square_p1_tag_q       <= sum_tag_q;
    square_p1_saturated_q <= {too_large(sum_e_q), too_large(sum_px_q), too_large(sum_py_q), too_large(sum_pz_q)};
    square_e_p1_q         <= partial_squares(sum_e_q[16:0]);
    square_px_p1_q        <= partial_squares(sum_px_q[16:0]);
    square_py_p1_q        <= partial_squares(sum_py_q[16:0]);
    square_pz_p1_q        <= partial_squares(sum_pz_q[16:0]);
  end

  // SQUARER SECOND HALF
  logic                square_valid_q;
  logic [TAG_BITS-1:0] square_tag_q;
  logic                square_saturated_q;
  logic [31:0]         square_e_q;
  logic [31:0]         square_px_q;
  logic [31:0]         square_py_q;
  logic [31:0]         square_pz_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid_q <= 1'b0;
    end else begin
      square_valid_q <= square_p1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    square_tag_q       <= square_p1_tag_q;
    square_saturated_q <= |square_p1_saturated_q;
    square_e_q         <= square_p1_saturated_q[3] ? 32'hffff_ffff : square_sum(square_e_p1_q);
    square_px_q        <= square_p1_saturated_q[2] ? 32'hffff_ffff : square_sum(square_px_p1_q);
    square_py_q        <= square_p1_saturated_q[1] ? 32'hffff_ffff : square_sum(square_py_p1_q);
    square_pz_q        <= square_p1_saturated_q[0] ? 32'hffff_ffff : square_sum(square_pz_p1_q);
  end

  // PARTIAL SUMS
  logic                partial_valid_q;
  logic [TAG_BITS-1:0] partial_tag_q;
  logic                partial_saturated_q;
  logic [32:0]         transverse_sum_q;
  logic [32:0]         e2_minus_pz2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= square_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    partial_tag_q       <= square_tag_q;
    partial_saturated_q <= square_saturated_q;
    transverse_sum_q    <= {1'b0, square_px_q} + {1'b0, square_py_q};
    e2_minus_pz2_q      <= {1'b0, square_e_q} - {1'b0, square_pz_q};
  end

  // MASS AND PT SQUARED
  logic                mass_negative;
  logic [31:0]         mass_difference;
  logic                mass_valid_q;
  logic [TAG_BITS-1:0] mass_tag_q;
  logic                mass_saturated_q;
  logic [31:0]         m2_q;
  logic [31:0]         pt2_q;

  assign mass_negative   = signed'({e2_minus_pz2_q[32], e2_minus_pz2_q}) < signed'({1'b0, transverse_sum_q});
  assign mass_difference = e2_minus_pz2_q[31:0] - transverse_sum_q[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mass_valid_q <= 1'b0;
    end else begin
      mass_valid_q <= partial_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mass_tag_q       <= partial_tag_q;
    mass_saturated_q <= partial_saturated_q;
    m2_q             <= mass_negative ? 32'd0 : mass_difference;
    pt2_q            <= transverse_sum_q[32] ? 32'hffff_ffff : transverse_sum_q[31:0];
  end

  // WINDOW CUTS
  logic                inside_windows;
  logic                cut_valid_q;
  logic [TAG_BITS-2:0] cut_tag_q;
  logic                cut_pass_q;
  logic [31:0]         cut_pt2_q;
  logic [15:0]         cut_m2_field_q;

  assign inside_windows = m2_q >= m2_min && m2_q <= m2_max && pt2_q >= pt2_min && pt2_q <= pt2_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid_q <= 1'b0;
    end else begin
      cut_valid_q <= mass_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    cut_tag_q      <= {mass_tag_q[11:10], mass_tag_q[8:0]};
    cut_pass_q     <= mass_tag_q[9] && !mass_saturated_q && inside_windows;
    cut_pt2_q      <= pt2_q;
    cut_m2_field_q <= |m2_q[31:20] ? 16'hffff : m2_q[19:4];
  end

  assign cut_valid    = cut_valid_q;
  assign cut_first    = cut_tag_q[10];
  assign cut_last     = cut_tag_q[9];
  assign cut_pass     = cut_pass_q;
  assign cut_pt2      = cut_pt2_q;
  assign cut_m2_field = cut_m2_field_q;
  assign cut_charge   = cut_tag_q[8];
  assign cut_i        = cut_tag_q[7:4];
  assign cut_j        = cut_tag_q[3:0];

endmodule
