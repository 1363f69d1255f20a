// Bilinear step of the deflection grid for one component (dx or dy)
//
// We first take the differences along the two cell rows, then form
// a = 32 N00 + (N10 - N00) fx and b = 32 N01 + (N11 - N01) fx in carry-save
// form, add a and b - a, and reduce 32 a + (b - a) fy, the rounding constant
// and 1024 x offset to one sum whose bits above 10 are the result. The
// offset (256 x + h, or 256 y) joins in the last carry-save stage, so it is
// taken three cycles after the nodes; the result follows two cycles later.
module grid_interp (
  input  logic               clk,
  input  logic signed [15:0] node00,
  input  logic signed [15:0] node10,
  input  logic signed [15:0] node01,
  input  logic signed [15:0] node11,
  input  logic [5:0]         fx,
  input  logic [5:0]         fy,
  input  logic signed [19:0] offset,
  output logic signed [21:0] value
);

  localparam int EDGE_WIDTH = 24;
  localparam int EDGE_ROWS  = 8;
  localparam int SUM_WIDTH  = 32;
  localparam int SUM_ROWS   = 9;

  // Offsets of the sign-flipped rows: 32 N at 2**20, the six fx rows at
  // 2**16 .. 2**21.
  localparam logic [EDGE_WIDTH-1:0] EDGE_BIAS = -(EDGE_WIDTH'(1) << 20) - (EDGE_WIDTH'(63) << 16);

  // Rounding, less the offsets of 32 a at 2**28, the six fy rows at
  // 2**23 .. 2**28 and the offset row at 2**29
  localparam logic [SUM_WIDTH-1:0] SUM_BIAS = SUM_WIDTH'(512) - (SUM_WIDTH'(1) << 28) - (SUM_WIDTH'(63) << 23) - (SUM_WIDTH'(1) << 29);

  function automatic int rows_at(int rows, int level);
    int n;
    n = rows;
    for (int l = 0; l < level; l++) begin
      n = n - n / 3;
    end
    return n;
  endfunction

  function automatic int levels_for(int rows);
    int n;
    int l;
    n = rows;
    l = 0;
    while (n > 2) begin
      n = n - n / 3;
      l = l + 1;
    end
    return l;
  endfunction

  localparam int EDGE_LEVELS = levels_for(EDGE_ROWS);
  localparam int SUM_LEVELS  = levels_for(SUM_ROWS);

  // Edge differences, cycle 1
  logic signed [16:0] diff_top;
  logic signed [16:0] diff_bottom;
  logic signed [15:0] base_top;
  logic signed [15:0] base_bottom;
  logic [5:0]         fx_1;
  logic [5:0]         fy_1;

  always_ff @(posedge clk) begin
    diff_top    <= 17'(node10) - 17'(node00);
    diff_bottom <= 17'(node11) - 17'(node01);
    base_top    <= node00;
    base_bottom <= node01;
    fx_1        <= fx;
    fy_1        <= fy;
  end

  // Edge rows
  // Row 0 is 32 N and rows 1 to 6 are fx bit k times the difference, all
  // with the sign bit inverted so that they add as unsigned numbers.
  logic [EDGE_WIDTH-1:0] edge_rows [2][EDGE_ROWS];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic signed [15:0] base;
      logic signed [16:0] diff;
      base = (e == 0) ? base_top : base_bottom;
      diff = (e == 0) ? diff_top : diff_bottom;
      edge_rows[e][0] = EDGE_WIDTH'({~base[15], base[14:0]}) << 5;
      for (int k = 0; k < 6; k++) begin
        logic [16:0] copy;
        copy = fx_1[k] ? diff : 17'd0;
        edge_rows[e][k+1] = EDGE_WIDTH'({~copy[16], copy[15:0]}) << k;
      end
      edge_rows[e][EDGE_ROWS-1] = EDGE_BIAS;
    end
  end

  // Edge reduction
  logic [EDGE_WIDTH-1:0] edge_sum_next   [2];
  logic [EDGE_WIDTH-1:0] edge_carry_next [2];

  for (genvar e = 0; e < 2; e++) begin : edge_tree
    for (genvar l = 0; l < EDGE_LEVELS; l++) begin : level
      localparam int N = rows_at(EDGE_ROWS, l);
      localparam int G = N / 3;

      logic [EDGE_WIDTH-1:0] in  [N];
      logic [EDGE_WIDTH-1:0] out [N - G];

      for (genvar i = 0; i < N; i++) begin : link
        if (l == 0) begin : leaf
          assign in[i] = edge_rows[e][i];
        end else begin : inner
          assign in[i] = level[l-1].out[i];
        end
      end

      for (genvar g = 0; g < G; g++) begin : adder
        logic [EDGE_WIDTH-1:0] a;
        logic [EDGE_WIDTH-1:0] b;
        logic [EDGE_WIDTH-1:0] d;

        assign a = in[3*g];
        assign b = in[3*g + 1];
        assign d = in[3*g + 2];
        assign out[2*g] = a ^ b ^ d;
        assign out[2*g + 1] = ((a & b) | (a & d) | (b & d)) << 1;
      end

      for (genvar i = 3 * G; i < N; i++) begin : pass
        assign out[i - G] = in[i];
      end
    end

    assign edge_sum_next[e]   = level[EDGE_LEVELS-1].out[0];
    assign edge_carry_next[e] = level[EDGE_LEVELS-1].out[1];
  end

  // Edge carry-save register, cycle 2
  logic [EDGE_WIDTH-1:0] top_sum;
  logic [EDGE_WIDTH-1:0] top_carry;
  logic [EDGE_WIDTH-1:0] bottom_sum;
  logic [EDGE_WIDTH-1:0] bottom_carry;
  logic [5:0]            fy_2;

  always_ff @(posedge clk) begin
    top_sum      <= edge_sum_next[0];
    top_carry    <= edge_carry_next[0];
    bottom_sum   <= edge_sum_next[1];
    bottom_carry <= edge_carry_next[1];
    fy_2         <= fy_1;
  end

  // a and b - a, cycle 3
  // b - a is b_sum + b_carry + ~a_sum + ~a_carry + 2. Both +1 go into the
  // carry vectors' free bit 0, so one 4:2 step and one adder are enough.
  logic [EDGE_WIDTH-1:0] span_sum;
  logic [EDGE_WIDTH-1:0] span_carry;
  logic [EDGE_WIDTH-1:0] span_mid_sum;
  logic [EDGE_WIDTH-1:0] span_mid_carry;
  logic [EDGE_WIDTH-1:0] bottom_carry_plus;
  logic [EDGE_WIDTH-1:0] top_sum_inverse;
  logic [EDGE_WIDTH-1:0] top_carry_inverse;

  assign bottom_carry_plus = bottom_carry | EDGE_WIDTH'(1);
  assign top_sum_inverse = ~top_sum;
  assign top_carry_inverse = ~top_carry;

  assign span_mid_sum = bottom_sum ^ bottom_carry_plus ^ top_sum_inverse;
  assign span_mid_carry = ((bottom_sum & bottom_carry_plus) | (bottom_sum & top_sum_inverse) | (bottom_carry_plus & top_sum_inverse)) << 1;
  assign span_sum = span_mid_sum ^ span_mid_carry ^ top_carry_inverse;
  assign span_carry = ((span_mid_sum & span_mid_carry) | (span_mid_sum & top_carry_inverse) | (span_mid_carry & top_carry_inverse)) << 1;

  logic signed [EDGE_WIDTH-1:0] top;
  logic signed [EDGE_WIDTH-1:0] span;
  logic [5:0]                   fy_3;

  always_ff @(posedge clk) begin
    top  <= top_sum + top_carry;
    span <= span_sum + (span_carry | EDGE_WIDTH'(1));
    fy_3 <= fy_2;
  end

  // Sum rows
  // 32 a, fy bit k times (b - a), and the offset at 2**10, sign bits
  // inverted as above.
  logic [SUM_WIDTH-1:0] sum_rows [SUM_ROWS];

  always_comb begin
    sum_rows[0] = SUM_WIDTH'({~top[EDGE_WIDTH-1], top[EDGE_WIDTH-2:0]}) << 5;
    for (int k = 0; k < 6; k++) begin
      logic [EDGE_WIDTH-1:0] copy;
      copy = fy_3[k] ? span : '0;
      sum_rows[k+1] = SUM_WIDTH'({~copy[EDGE_WIDTH-1], copy[EDGE_WIDTH-2:0]}) << k;
    end
    sum_rows[7] = SUM_WIDTH'({~offset[19], offset[18:0]}) << 10;
    sum_rows[SUM_ROWS-1] = SUM_BIAS;
  end

  // Sum reduction
  for (genvar l = 0; l < SUM_LEVELS; l++) begin : sum_level
    localparam int N = rows_at(SUM_ROWS, l);
    localparam int G = N / 3;

    logic [SUM_WIDTH-1:0] in  [N];
    logic [SUM_WIDTH-1:0] out [N - G];

    for (genvar i = 0; i < N; i++) begin : link
      if (l == 0) begin : leaf
        assign in[i] = sum_rows[i];
      end else begin : inner
        assign in[i] = sum_level[l-1].out[i];
      end
    end

    for (genvar g = 0; g < G; g++) begin : adder
      logic [SUM_WIDTH-1:0] a;
      logic [SUM_WIDTH-1:0] b;
      logic [SUM_WIDTH-1:0] d;

      assign a = in[3*g];
      assign b = in[3*g + 1];
      assign d = in[3*g + 2];
      assign out[2*g] = a ^ b ^ d;
      assign out[2*g + 1] = ((a & b) | (a & d) | (b & d)) << 1;
    end

    for (genvar i = 3 * G; i < N; i++) begin : pass
      assign out[i - G] = in[i];
    end
  end

  // Sum carry-save register, cycle 4
  logic [SUM_WIDTH-1:0] save_sum;
  logic [SUM_WIDTH-1:0] save_carry;

  always_ff @(posedge clk) begin
    save_sum   <= sum_level[SUM_LEVELS-1].out[0];
    save_carry <= sum_level[SUM_LEVELS-1].out[1];
  end

  // Final add, cycle 5
  always_ff @(posedge clk) begin
    value <= 22'((save_sum + save_carry) >> 10);
  end

endmodule
