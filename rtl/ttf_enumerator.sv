// Triplet enumerator: one (seed, i, j) a cycle, i outer and j inner, and the event's cut windows.
module ttf_enumerator #(
  parameter  int CONE_DEPTH = 8,
  localparam int NEIGHBOURS = CONE_DEPTH - 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  start,
  input  logic                  handover,
  input  logic [31:0]           m2_min,
  input  logic [31:0]           m2_max,
  input  logic [31:0]           pt2_min,
  input  logic [31:0]           pt2_max,
  output logic [NEIGHBOURS-1:0] select_i,
  output logic [NEIGHBOURS-1:0] select_j,
  output logic                  triplet_valid,
  output logic                  triplet_first,
  output logic                  triplet_last,
  output logic [3:0]            triplet_i,
  output logic [3:0]            triplet_j,
  output logic [31:0]           cut_m2_min,
  output logic [31:0]           cut_m2_max,
  output logic [31:0]           cut_pt2_min,
  output logic [31:0]           cut_pt2_max
);

  localparam logic [3:0] LAST_I = 4'(CONE_DEPTH - 3);
  localparam logic [3:0] LAST_J = 4'(CONE_DEPTH - 2);

  // TRIPLET SEQUENCE
  logic                  busy_q;
  logic                  first_q;
  logic                  last_q;
  logic [3:0]            i_q;
  logic [3:0]            j_q;
  logic [NEIGHBOURS-1:0] select_i_q;
  logic [NEIGHBOURS-1:0] select_j_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q     <= 1'b0;
      first_q    <= 1'b0;
      last_q     <= 1'b0;
      i_q        <= 4'd0;
      j_q        <= 4'd0;
      select_i_q <= '0;
      select_j_q <= '0;
    end else if (start) begin
      busy_q     <= 1'b1;
      first_q    <= 1'b1;
      last_q     <= 1'b0;
      i_q        <= 4'd0;
      j_q        <= 4'd1;
      select_i_q <= NEIGHBOURS'(1);
      select_j_q <= NEIGHBOURS'(2);
    end else if (busy_q) begin
      first_q <= 1'b0;
      if (last_q) begin
        busy_q <= 1'b0;
      end
      if (j_q == LAST_J) begin
        i_q        <= i_q + 4'd1;
        j_q        <= i_q + 4'd2;
        select_i_q <= select_i_q << 1;
        select_j_q <= select_i_q << 2;
        last_q     <= i_q + 4'd1 == LAST_I;
      end else begin
        j_q        <= j_q + 4'd1;
        select_j_q <= select_j_q << 1;
      end
    end
  end

  assign select_i = select_i_q;
  assign select_j = select_j_q;

  // OPERAND STAGE
  logic       triplet_valid_q;
  logic       triplet_first_q;
  logic       triplet_last_q;
  logic [3:0] triplet_i_q;
  logic [3:0] triplet_j_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      triplet_valid_q <= 1'b0;
      triplet_first_q <= 1'b0;
      triplet_last_q  <= 1'b0;
    end else begin
      triplet_valid_q <= busy_q;
      triplet_first_q <= busy_q && first_q;
      triplet_last_q  <= busy_q && last_q;
    end
  end

  always_ff @(posedge clk) begin
    triplet_i_q <= i_q;
    triplet_j_q <= j_q;
  end

  assign triplet_valid = triplet_valid_q;
  assign triplet_first = triplet_first_q;
  assign triplet_last  = triplet_last_q;
  assign triplet_i     = triplet_i_q;
  assign triplet_j     = triplet_j_q;

  // CUT WINDOWS
  // Own copy, taken when the seed's entry is written: the next event's configuration is
  // latched before this event's first cut.
  logic        window_clk;
  logic [31:0] m2_min_q;
  logic [31:0] m2_max_q;
  logic [31:0] pt2_min_q;
  logic [31:0] pt2_max_q;

  ttf_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (handover),
    .scan_mode (scan_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    m2_min_q  <= m2_min;
    m2_max_q  <= m2_max;
    pt2_min_q <= pt2_min;
    pt2_max_q <= pt2_max;
  end

  assign cut_m2_min  = m2_min_q;
  assign cut_m2_max  = m2_max_q;
  assign cut_pt2_min = pt2_min_q;
  assign cut_pt2_max = pt2_max_q;

endmodule
