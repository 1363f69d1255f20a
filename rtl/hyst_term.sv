// Hysteresis term, (A x profile + 128) >>> 8, zero where disabled
//
// The eight amplitude bits select shifted copies of the profile, which are
// reduced to carry-save form in the first cycle and added in the second.
// A disabled pixel gets a zero amplitude, so the rounding constant alone
// reaches the adder and the term is zero.
module hyst_term (
  input  logic               clk,
  input  logic               enable,
  input  logic [7:0]         amplitude,
  input  logic signed [15:0] profile,
  output logic signed [15:0] term
);

  localparam int WIDTH  = 24;
  localparam int ROWS   = 9;
  localparam int LEVELS = 4;

  // Rounding constant less the offsets of the eight sign-flipped rows
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(128) - (WIDTH'(255) << 15);

  function automatic int rows_at(int level);
    int n;
    n = ROWS;
    for (int l = 0; l < level; l++) begin
      n = n - n / 3;
    end
    return n;
  endfunction

  // Partial-product rows
  // Each row is a signed copy of the profile with its sign bit inverted, so
  // that it can be added as an unsigned number; BIAS takes the offset back.
  logic [7:0]       weight;
  logic [WIDTH-1:0] rows [ROWS];

  assign weight = enable ? amplitude : 8'd0;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [15:0] copy;
      copy = weight[k] ? profile : 16'd0;
      rows[k] = WIDTH'({~copy[15], copy[14:0]}) << k;
    end
    rows[ROWS-1] = BIAS;
  end

  // Carry-save reduction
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
  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;

  always_ff @(posedge clk) begin
    save_sum   <= level[LEVELS-1].out[0];
    save_carry <= level[LEVELS-1].out[1];
  end

  // Final add, cycle 2
  always_ff @(posedge clk) begin
    term <= 16'((save_sum + save_carry) >> 8);
  end

endmodule
