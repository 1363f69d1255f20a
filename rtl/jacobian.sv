// Jacobian of the mapping over one grid cell, unsigned Q2.14
//
// We sum the node differences into the scale terms 16384 + ax, 16384 + by
// and the shear terms ay, bx, then form (16384 + ax)(16384 + by) - ay bx
// as radix-4 Booth rows. The shear product uses negated digits, so both
// products and the rounding constant share one carry-save tree, split over
// two cycles. The adder and the clamp to 0 .. 65535 take one cycle each.
module jacobian (
  input  logic               clk,
  input  logic signed [15:0] dx00,
  input  logic signed [15:0] dx10,
  input  logic signed [15:0] dx01,
  input  logic signed [15:0] dx11,
  input  logic signed [15:0] dy00,
  input  logic signed [15:0] dy10,
  input  logic signed [15:0] dy01,
  input  logic signed [15:0] dy11,
  output logic [15:0]        jac
);

  localparam int WIDTH        = 38;
  localparam int SCALE_ROWS   = 10;
  localparam int SHEAR_ROWS   = 9;
  localparam int ROWS         = SCALE_ROWS + SHEAR_ROWS + 2;
  localparam int FIRST_LEVELS = 3;

  // Rounding, less the offsets of the sign-flipped rows: 20 bits wide at
  // 4**k for the scale product and 19 bits wide for the shear product
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(8192) - (WIDTH'(20'h55555) << 19) - (WIDTH'(18'h15555) << 18);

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

  localparam int MID_ROWS      = rows_at(ROWS, FIRST_LEVELS);
  localparam int SECOND_LEVELS = levels_for(MID_ROWS);

  // Scale and shear terms, cycle 1
  logic signed [18:0] scale_x;
  logic signed [18:0] scale_y;
  logic signed [17:0] shear_x;
  logic signed [17:0] shear_y;

  always_ff @(posedge clk) begin
    scale_x <= 19'sd16384 + 19'(dx10) + 19'(dx11) - 19'(dx00) - 19'(dx01);
    scale_y <= 19'sd16384 + 19'(dy01) + 19'(dy11) - 19'(dy00) - 19'(dy10);
    shear_x <= 18'(dx01) + 18'(dx11) - 18'(dx00) - 18'(dx10);
    shear_y <= 18'(dy10) + 18'(dy11) - 18'(dy00) - 18'(dy01);
  end

  // Booth rows
  // Digit k of the multiplier selects 0, 1 or 2 times the multiplicand at
  // 4**k; a negative digit takes the one's complement and puts its +1 into
  // the free bit 2k of row k+1. The last +1 of each product goes into a row
  // of its own.
  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    logic [20:0] scale_code;
    logic [18:0] shear_code;
    logic        scale_neg [SCALE_ROWS];
    logic        shear_neg [SHEAR_ROWS];

    scale_code = {scale_y[18], scale_y, 1'b0};
    for (int k = 0; k < SCALE_ROWS; k++) begin
      logic [2:0]  triple;
      logic        one;
      logic        two;
      logic [19:0] magnitude;
      logic [19:0] signed_row;
      triple = scale_code[2*k +: 3];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b100) || (triple == 3'b011);
      scale_neg[k] = triple[2];
      magnitude = ({20{one}} & 20'(scale_x)) | ({20{two}} & {scale_x, 1'b0});
      signed_row = magnitude ^ {20{scale_neg[k]}};
      rows[k] = WIDTH'({~signed_row[19], signed_row[18:0]}) << (2 * k);
      if (k > 0) begin
        rows[k][2*k-2] = scale_neg[k-1];
      end
    end

    // The shear digits are negated, which gives -ay bx
    shear_code = {shear_y, 1'b0};
    for (int k = 0; k < SHEAR_ROWS; k++) begin
      logic [2:0]  triple;
      logic        one;
      logic        two;
      logic [18:0] magnitude;
      logic [18:0] signed_row;
      triple = shear_code[2*k +: 3];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b100) || (triple == 3'b011);
      shear_neg[k] = ~triple[2];
      magnitude = ({19{one}} & 19'(shear_x)) | ({19{two}} & {shear_x, 1'b0});
      signed_row = magnitude ^ {19{shear_neg[k]}};
      rows[SCALE_ROWS+k] = WIDTH'({~signed_row[18], signed_row[17:0]}) << (2 * k);
      if (k > 0) begin
        rows[SCALE_ROWS+k][2*k-2] = shear_neg[k-1];
      end
    end

    rows[ROWS-2] = (WIDTH'(scale_neg[SCALE_ROWS-1]) << 18) | (WIDTH'(shear_neg[SHEAR_ROWS-1]) << 16);
    rows[ROWS-1] = BIAS;
  end

  // First reduction, cycle 2
  for (genvar l = 0; l < FIRST_LEVELS; l++) begin : first_level
    localparam int N = rows_at(ROWS, l);
    localparam int G = N / 3;

    logic [WIDTH-1:0] in  [N];
    logic [WIDTH-1:0] out [N - G];

    for (genvar i = 0; i < N; i++) begin : link
      if (l == 0) begin : leaf
        assign in[i] = rows[i];
      end else begin : inner
        assign in[i] = first_level[l-1].out[i];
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

  logic [WIDTH-1:0] mid_rows [MID_ROWS];

  always_ff @(posedge clk) begin
    mid_rows <= first_level[FIRST_LEVELS-1].out;
  end

  // Second reduction, cycle 3
  for (genvar l = 0; l < SECOND_LEVELS; l++) begin : second_level
    localparam int N = rows_at(MID_ROWS, l);
    localparam int G = N / 3;

    logic [WIDTH-1:0] in  [N];
    logic [WIDTH-1:0] out [N - G];

    for (genvar i = 0; i < N; i++) begin : link
      if (l == 0) begin : leaf
        assign in[i] = mid_rows[i];
      end else begin : inner
        assign in[i] = second_level[l-1].out[i];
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

  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;

  always_ff @(posedge clk) begin
    save_sum   <= second_level[SECOND_LEVELS-1].out[0];
    save_carry <= second_level[SECOND_LEVELS-1].out[1];
  end

  // Final add, cycle 4
  logic signed [WIDTH-15:0] total;

  always_ff @(posedge clk) begin
    total <= (WIDTH-14)'((save_sum + save_carry) >> 14);
  end

  // Clamp, cycle 5
  always_ff @(posedge clk) begin
    if (total < 0) begin
      jac <= 16'd0;
    end else if (total > 65535) begin
      jac <= 16'hffff;
    end else begin
      jac <= 16'(total);
    end
  end

endmodule
