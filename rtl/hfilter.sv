// Horizontal pass of the resampling filter
//
// The four column sums are weighted by the column taps (cx) into the exact
// filter output s, which is rounded to the pixel scale (1/64 squared) and
// clamped to -512..511. The products are radix-4 Booth rows reduced to
// carry-save form in the first cycle, and the second cycle adds, rounds and
// clamps. cx arrives registered from the coefficient bank with the sums.
module hfilter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vert_valid,
  input  logic [71:0] vert_sum,
  input  logic [15:0] vert_jac,
  input  logic        vert_line_last,
  input  logic        vert_frame_first,
  input  logic [31:0] cx,
  output logic        horiz_valid,
  output logic [9:0]  horiz_q,
  output logic [15:0] horiz_jac,
  output logic        horiz_line_last,
  output logic        horiz_frame_first
);

  // |s| stays below 2**26 (4 x 128 x 130,560), so 27 bits hold s exactly.
  localparam int WIDTH  = 27;
  localparam int ROWS   = 17;
  localparam int LEVELS = 6;

  // Row offsets of the sign-flipped Booth rows, -(2**18) for each of the 16
  // rows at weights 1, 4, 16 and 64, plus the rounding half (2048).
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(-(2 ** 20) * 85 + 2048);

  function automatic int rows_at(int level);
    int n;
    n = ROWS;
    for (int l = 0; l < level; l++) begin
      n = n - n / 3;
    end
    return n;
  endfunction

  // Booth digits of the column taps
  logic [3:0] digit_one [4];
  logic [3:0] digit_two [4];
  logic [3:0] digit_neg [4];
  logic [2:0] top_neg_count;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [8:0] code;
      code = {cx[8*c +: 8], 1'b0};
      for (int k = 0; k < 4; k++) begin
        logic [2:0] triple;
        triple = code[2*k +: 3];
        digit_one[c][k] = triple[1] ^ triple[0];
        digit_two[c][k] = (triple == 3'b100) || (triple == 3'b011);
        digit_neg[c][k] = triple[2] && !(triple[1] && triple[0]);
      end
    end
  end

  // The top digit's +1 has no free slot in another row, so the four of them
  // are counted and ride in the constant row, which is zero at those bits.
  assign top_neg_count = 3'(digit_neg[0][3]) + 3'(digit_neg[1][3]) + 3'(digit_neg[2][3]) + 3'(digit_neg[3][3]);

  // Partial-product rows
  // Row k of a product is +-(1 or 2) x column sum at weight 4**k, one's
  // complement when negative with its +1 placed in the free low slot of row
  // k+1.
  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [17:0] column;
      column = vert_sum[18*c +: 18];
      for (int k = 0; k < 4; k++) begin
        logic [18:0] multiple;
        logic [18:0] signed_row;
        logic [WIDTH-1:0] row;
        multiple = ({19{digit_one[c][k]}} & {column[17], column}) | ({19{digit_two[c][k]}} & {column, 1'b0});
        signed_row = multiple ^ {19{digit_neg[c][k]}};
        row = WIDTH'({~signed_row[18], signed_row[17:0]}) << (2 * k);
        if (k > 0) begin
          row[2*k-2] = digit_neg[c][k-1];
        end
        rows[4*c + k] = row;
      end
    end
    rows[ROWS-1] = BIAS | (WIDTH'(top_neg_count) << 6);
  end

  // Carry-save reduction
  // The constant row comes last, so it joins at the second level and its
  // count has a full adder delay of slack.
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int N = rows_at(l);
    localparam int G = N / 3;

    logic [WIDTH-1:0] in  [N];
    logic [WIDTH-1:0] out [N - G];

    for (genvar i = 0; i < N; i++) begin : link
      if (l == 0) begin : leaf
        assign in[i] = rows[i];
      end else begin : inner
        assign in[i] = level[l-1].out[i];
      end
    end

    for (genvar g = 0; g < G; g++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] d;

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

  // Carry-save register, cycle 1
  // The tree leaves the three low carry bits at zero, so the low sum bits
  // never carry into the rounded result and neither is kept.
  logic             save_valid;
  logic [WIDTH-1:3] save_sum;
  logic [WIDTH-1:3] save_carry;
  logic [15:0]      save_jac;
  logic             save_line_last;
  logic             save_frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_valid <= 1'b0;
    end else begin
      save_valid <= vert_valid;
    end
  end

  always_ff @(posedge clk) begin
    save_sum         <= level[LEVELS-1].out[0][WIDTH-1:3];
    save_carry       <= level[LEVELS-1].out[1][WIDTH-1:3];
    save_jac         <= vert_jac;
    save_line_last   <= vert_line_last;
    save_frame_first <= vert_frame_first;
  end

  // Final add, rounding and clamp, cycle 2
  // The sum already holds the rounding half, so q is its top 15 bits.
  logic [14:0] scaled;
  logic [9:0]  clamped;

  assign scaled = 15'((save_sum + save_carry) >> 9);

  always_comb begin
    if (scaled[14:9] == 6'b000000 || scaled[14:9] == 6'b111111) begin
      clamped = scaled[9:0];
    end else if (scaled[14]) begin
      clamped = 10'h200;
    end else begin
      clamped = 10'h1ff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horiz_valid <= 1'b0;
    end else begin
      horiz_valid <= save_valid;
    end
  end

  always_ff @(posedge clk) begin
    horiz_q           <= clamped;
    horiz_jac         <= save_jac;
    horiz_line_last   <= save_line_last;
    horiz_frame_first <= save_frame_first;
  end

endmodule
