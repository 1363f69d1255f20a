// Vertical pass of the resampling filter
//
// Every window column is weighted by the four row taps (cy) into an exact
// 18-bit sum. We hold the window for one cycle while the coefficient bank
// looks up cy, then form the products as radix-4 Booth rows and reduce them
// to carry-save form, and add the two vectors in the third cycle. The x phase
// leaves one cycle ahead of the sums, so that cx is registered in time for
// the horizontal pass.
module vfilter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         win_valid,
  input  logic [127:0] win_pix,
  input  logic [5:0]   win_phx,
  input  logic [15:0]  win_jac,
  input  logic         win_line_last,
  input  logic         win_frame_first,
  input  logic [31:0]  cy,
  output logic [5:0]   cx_phase,
  output logic         vert_valid,
  output logic [71:0]  vert_sum,
  output logic [15:0]  vert_jac,
  output logic         vert_line_last,
  output logic         vert_frame_first
);

  localparam int WIDTH  = 18;
  localparam int ROWS   = 17;
  localparam int LEVELS = 6;

  // Row offsets of the sign-flipped Booth rows, folded into one constant:
  // -(2**9) for each of the 16 rows at weights 1, 4, 16 and 64.
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(-2048 * 85);

  function automatic int rows_at(int level);
    int n;
    n = ROWS;
    for (int l = 0; l < level; l++) begin
      n = n - n / 3;
    end
    return n;
  endfunction

  // Window hold, cycle 1
  logic         hold_valid;
  logic [127:0] hold_pix;
  logic [5:0]   hold_phx;
  logic [15:0]  hold_jac;
  logic         hold_line_last;
  logic         hold_frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    hold_pix         <= win_pix;
    hold_phx         <= win_phx;
    hold_jac         <= win_jac;
    hold_line_last   <= win_line_last;
    hold_frame_first <= win_frame_first;
  end

  // Booth digits of the row taps
  logic [3:0] digit_one [4];
  logic [3:0] digit_two [4];
  logic [3:0] digit_neg [4];
  logic [2:0] top_neg_count;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [8:0] code;
      code = {cy[8*r +: 8], 1'b0};
      for (int k = 0; k < 4; k++) begin
        logic [2:0] triple;
        triple = code[2*k +: 3];
        digit_one[r][k] = triple[1] ^ triple[0];
        digit_two[r][k] = (triple == 3'b100) || (triple == 3'b011);
        digit_neg[r][k] = triple[2] && !(triple[1] && triple[0]);
      end
    end
  end

  // The top digit's +1 has no free slot in another row, so the four of them
  // are counted and ride in the constant row, which is zero at those bits.
  assign top_neg_count = 3'(digit_neg[0][3]) + 3'(digit_neg[1][3]) + 3'(digit_neg[2][3]) + 3'(digit_neg[3][3]);

  // Partial-product rows
  // Row k of a product is +-(1 or 2) x pixel at weight 4**k, one's complement
  // when negative with its +1 placed in the free low slot of row k+1.
  logic [WIDTH-1:0] rows [4][ROWS];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        logic [7:0] pixel;
        pixel = hold_pix[8*(4*r + c) +: 8];
        for (int k = 0; k < 4; k++) begin
          logic [8:0] magnitude;
          logic [9:0] signed_row;
          logic [WIDTH-1:0] row;
          magnitude = ({9{digit_one[r][k]}} & {1'b0, pixel}) | ({9{digit_two[r][k]}} & {pixel, 1'b0});
          signed_row = {1'b0, magnitude} ^ {10{digit_neg[r][k]}};
          row = WIDTH'({~signed_row[9], signed_row[8:0]}) << (2 * k);
          if (k > 0) begin
            row[2*k-2] = digit_neg[r][k-1];
          end
          rows[c][4*r + k] = row;
        end
      end
      rows[c][ROWS-1] = BIAS | (WIDTH'(top_neg_count) << 6);
    end
  end

  // Carry-save reduction
  // The constant row comes last, so it joins at the second level and its
  // count has a full adder delay of slack.
  logic [WIDTH-1:0] save_sum_next   [4];
  logic [WIDTH-1:3] save_carry_next [4];

  for (genvar c = 0; c < 4; c++) begin : column
    for (genvar l = 0; l < LEVELS; l++) begin : level
      localparam int N = rows_at(l);
      localparam int G = N / 3;

      logic [WIDTH-1:0] in  [N];
      logic [WIDTH-1:0] out [N - G];

      for (genvar i = 0; i < N; i++) begin : link
        if (l == 0) begin : leaf
          assign in[i] = rows[c][i];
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

    assign save_sum_next[c]   = level[LEVELS-1].out[0];
    assign save_carry_next[c] = level[LEVELS-1].out[1][WIDTH-1:3];
  end

  // Carry-save register, cycle 2
  // The tree leaves the three low carry bits at zero, so they are not kept.
  logic             save_valid;
  logic [WIDTH-1:0] save_sum   [4];
  logic [WIDTH-1:3] save_carry [4];
  logic [15:0]      save_jac;
  logic             save_line_last;
  logic             save_frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_valid <= 1'b0;
    end else begin
      save_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    save_sum         <= save_sum_next;
    save_carry       <= save_carry_next;
    cx_phase         <= hold_phx;
    save_jac         <= hold_jac;
    save_line_last   <= hold_line_last;
    save_frame_first <= hold_frame_first;
  end

  // Final add, cycle 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vert_valid <= 1'b0;
    end else begin
      vert_valid <= save_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      vert_sum[WIDTH*c +: WIDTH] <= save_sum[c] + {save_carry[c], 3'b000};
    end
    vert_jac         <= save_jac;
    vert_line_last   <= save_line_last;
    vert_frame_first <= save_frame_first;
  end

endmodule
