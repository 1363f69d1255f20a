// Intensity correction and output FIFO
//
// The filtered value q is scaled by the Jacobian J (unsigned Q2.14), rounded
// and clamped to 0..255: five radix-4 Booth rows are reduced to carry-save
// form in the first cycle, and the second cycle adds, clamps and writes the
// 16-entry output FIFO that drives lin_*. The gather's credits keep a free
// entry for every pixel in flight, so the FIFO is never written while full
// and nothing upstream waits on lin_tready. A credit goes back one cycle
// after each beat leaves.
module out_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        horiz_valid,
  input  logic [9:0]  horiz_q,
  input  logic [15:0] horiz_jac,
  input  logic        horiz_line_last,
  input  logic        horiz_frame_first,
  output logic [7:0]  lin_tdata,
  output logic        lin_tuser,
  output logic        lin_tlast,
  output logic        lin_tvalid,
  input  logic        lin_tready,
  output logic        credit_return
);

  localparam int WIDTH  = 26;
  localparam int ROWS   = 6;
  localparam int LEVELS = 3;

  // Row offsets of the sign-flipped Booth rows, -(2**17) at weights 1, 4,
  // 16, 64 and 256, plus the rounding half (8192).
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(-(2 ** 17) * 341 + 8192);

  function automatic int rows_at(int level);
    int n;
    n = ROWS;
    for (int l = 0; l < level; l++) begin
      n = n - n / 3;
    end
    return n;
  endfunction

  // Booth digits of q
  logic [4:0] digit_one;
  logic [4:0] digit_two;
  logic [4:0] digit_neg;

  always_comb begin
    logic [10:0] code;
    code = {horiz_q, 1'b0};
    for (int k = 0; k < 5; k++) begin
      logic [2:0] triple;
      triple = code[2*k +: 3];
      digit_one[k] = triple[1] ^ triple[0];
      digit_two[k] = (triple == 3'b100) || (triple == 3'b011);
      digit_neg[k] = triple[2] && !(triple[1] && triple[0]);
    end
  end

  // Partial-product rows
  // Row k is +-(1 or 2) x J at weight 4**k, one's complement when negative
  // with its +1 in the free low slot of row k+1. The top row's +1 rides in
  // the constant row, which is zero at bit 8.
  // Rows 2 and 3 trade places in the tree, which leaves no carry bit above
  // bit 2 constant.
  localparam int SLOT [5] = '{0, 1, 3, 2, 4};

  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [16:0] magnitude;
      logic [17:0] signed_row;
      logic [WIDTH-1:0] row;
      magnitude = ({17{digit_one[k]}} & {1'b0, horiz_jac}) | ({17{digit_two[k]}} & {horiz_jac, 1'b0});
      signed_row = {1'b0, magnitude} ^ {18{digit_neg[k]}};
      row = WIDTH'({~signed_row[17], signed_row[16:0]}) << (2 * k);
      if (k > 0) begin
        row[2*k-2] = digit_neg[k-1];
      end
      rows[SLOT[k]] = row;
    end
    rows[ROWS-1] = BIAS | (WIDTH'(digit_neg[4]) << 8);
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

  // Carry-save register
  // The tree leaves the three low carry bits at zero, so the low sum bits
  // never carry into the rounded result and neither is kept.
  logic             save_valid;
  logic [WIDTH-1:3] save_sum;
  logic [WIDTH-1:3] save_carry;
  logic             save_line_last;
  logic             save_frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_valid <= 1'b0;
    end else begin
      save_valid <= horiz_valid;
    end
  end

  always_ff @(posedge clk) begin
    save_sum         <= level[LEVELS-1].out[0][WIDTH-1:3];
    save_carry       <= level[LEVELS-1].out[1][WIDTH-1:3];
    save_line_last   <= horiz_line_last;
    save_frame_first <= horiz_frame_first;
  end

  // Final add and clamp
  // The sum already holds the rounding half, so o is its top 12 bits.
  logic [11:0] scaled;
  logic [7:0]  pixel;

  assign scaled = 12'((save_sum + save_carry) >> 11);

  always_comb begin
    if (scaled[11]) begin
      pixel = 8'h00;
    end else if (scaled[10:8] != 3'b000) begin
      pixel = 8'hff;
    end else begin
      pixel = scaled[7:0];
    end
  end

  // Output FIFO
  logic [9:0] entry [16];
  logic [4:0] write_ptr;
  logic [4:0] read_ptr;
  logic       beat_out;

  always_ff @(posedge clk) begin
    if (save_valid) begin
      entry[write_ptr[3:0]] <= {save_frame_first, save_line_last, pixel};
    end
  end

  assign beat_out = lin_tvalid && lin_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      credit_return <= 1'b0;
    end else begin
      if (save_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (beat_out) begin
        read_ptr <= read_ptr + 5'd1;
      end
      credit_return <= beat_out;
    end
  end

  assign lin_tvalid = write_ptr != read_ptr;
  assign lin_tdata = entry[read_ptr[3:0]][7:0];

  // The FIFO entries have no reset, so the flags are gated by valid to keep
  // them defined while the FIFO is still empty after reset
  assign lin_tlast = entry[read_ptr[3:0]][8] & lin_tvalid;
  assign lin_tuser = entry[read_ptr[3:0]][9] & lin_tvalid;

endmodule
