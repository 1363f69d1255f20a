// Gather issue stage for the line buffer.
// We take one source-position record a cycle, decode its four rows and two
// words in a first register, and hold it in the issue register until it has
// an output credit and the arbiter lets it go. Issuing reads port 1 of every
// bank at the word holding column xs-1 and, for a straddling window, port 0
// at the next word, and the window's sideband follows the reads to the
// cycle in which the banks' read registers hold the data.
module gather (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  rec_valid,
  output logic                  rec_ready,
  input  logic signed [11:0]    rec_xs,
  input  logic signed [11:0]    rec_ys,
  input  logic [5:0]            rec_phx,
  input  logic [5:0]            rec_phy,
  input  logic [15:0]           rec_jac,
  input  logic                  rec_straddle,
  input  logic                  rec_line_last,
  input  logic                  rec_frame_first,
  input  logic [10:0]           rec_lo,
  input  logic [9:0]            out_width_m1,
  input  logic [9:0]            out_height_m1,
  output logic                  line_issued,

  output logic                  issue_valid,
  output logic                  issue_straddle,
  input  logic                  issue_hold,
  input  logic                  wr_grant,
  input  logic [1:0]            wr_bank,
  input  logic [8:0]            wr_addr,

  input  logic                  credit_return,
  output logic                  gather_busy,

  output logic [3:0]            lb_p0_en,
  output logic [3:0]            lb_p0_we,
  output logic [3:0][8:0]       lb_p0_addr,
  output logic [3:0]            lb_p1_en,
  output logic [3:0][8:0]       lb_p1_addr,

  output logic                  sel_valid,
  output logic [1:0]            sel_offset,
  output logic [3:0]            sel_row_in,
  output logic [3:0]            sel_col_in,
  output logic [3:0][1:0]       sel_bank,
  output logic [5:0]            sel_phx,
  output logic [5:0]            sel_phy,
  output logic [15:0]           sel_jac,
  output logic                  sel_line_last,
  output logic                  sel_frame_first
);

  localparam logic [4:0] CREDITS = 5'd16;

  // Handshake
  logic       fire;
  logic       issue_ready;
  logic       decode_ready;
  logic       pop;
  logic       decode_valid;
  logic [4:0] credits;

  assign fire = issue_valid & (credits != 5'd0) & ~issue_hold;
  assign issue_ready = ~issue_valid | fire;
  assign decode_ready = ~decode_valid | issue_ready;
  assign rec_ready = decode_ready;
  assign pop = rec_valid & decode_ready;

  // Record decode
  // We share one subtraction per bound and compare it with small constants.
  // Column xs-1+c is in frame when xs >= 1-c and xs-(W-1) <= 1-c, row ys-1+k
  // when ys >= 1-k and ys-(H-1) <= 1-k. The row is past lo+7 when
  // ys-lo >= 9-k and before lo when ys-lo <= -k.
  logic signed [12:0] xs_wide;
  logic signed [12:0] ys_wide;
  logic signed [12:0] right_gap;
  logic signed [12:0] bottom_gap;
  logic signed [12:0] lo_gap;
  logic [3:0]         col_in;
  logic [3:0]         row_in;
  logic [3:0]         clamp_high;
  logic [3:0]         clamp_low;

  assign xs_wide = {rec_xs[11], rec_xs};
  assign ys_wide = {rec_ys[11], rec_ys};
  assign right_gap = xs_wide - signed'({3'b000, out_width_m1});
  assign bottom_gap = ys_wide - signed'({3'b000, out_height_m1});
  assign lo_gap = ys_wide - signed'({2'b00, rec_lo});

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      col_in[i] = (xs_wide >= 13'(1 - i)) && (right_gap <= 13'(1 - i));
      row_in[i] = (ys_wide >= 13'(1 - i)) && (bottom_gap <= 13'(1 - i));
      clamp_high[i] = lo_gap >= 13'(9 - i);
      clamp_low[i] = lo_gap <= 13'(-i);
    end
  end

  // Word of column xs-1 and the word after it
  logic [7:0] first_word;
  logic [7:0] next_word;
  logic       aligned;

  assign aligned = rec_xs[1:0] == 2'd0;
  assign first_word = rec_xs[9:2] - {7'd0, aligned};
  assign next_word = rec_xs[9:2] + {7'd0, ~aligned};

  // Decode register
  logic [7:0]  decode_first_word;
  logic [7:0]  decode_next_word;
  logic [1:0]  decode_offset;
  logic [3:0]  decode_col_in;
  logic [3:0]  decode_row_in;
  logic [3:0]  decode_clamp_high;
  logic [3:0]  decode_clamp_low;
  logic [2:0]  decode_top_slot;
  logic [2:0]  decode_lo_slot;
  logic        decode_straddle;
  logic [5:0]  decode_phx;
  logic [5:0]  decode_phy;
  logic [15:0] decode_jac;
  logic        decode_line_last;
  logic        decode_frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (decode_ready) begin
      decode_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      decode_first_word <= first_word;
      decode_next_word <= next_word;
      decode_offset <= rec_xs[1:0] - 2'd1;
      decode_col_in <= col_in;
      decode_row_in <= row_in;
      decode_clamp_high <= clamp_high;
      decode_clamp_low <= clamp_low;
      decode_top_slot <= rec_ys[2:0] - 3'd1;
      decode_lo_slot <= rec_lo[2:0];
      decode_straddle <= rec_straddle;
      decode_phx <= rec_phx;
      decode_phy <= rec_phy;
      decode_jac <= rec_jac;
      decode_line_last <= rec_line_last;
      decode_frame_first <= rec_frame_first;
    end
  end

  // Row slots and bank halves
  // A row outside lo..lo+7 takes the nearest resident slot, also when it is
  // out of frame. The four rows then still cover consecutive slots, and two
  // rows that share a bank share its address, so we OR the halves together.
  logic [3:0][2:0] row_slot;
  logic [3:0]      bank_half;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (decode_clamp_high[k]) begin
        row_slot[k] = decode_lo_slot + 3'd7;
      end else if (decode_clamp_low[k]) begin
        row_slot[k] = decode_lo_slot;
      end else begin
        row_slot[k] = decode_top_slot + 3'(k);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_half[b] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (row_slot[k][1:0] == 2'(b)) begin
          bank_half[b] = bank_half[b] | row_slot[k][2];
        end
      end
    end
  end

  // Issue register
  logic [7:0]      issue_first_word;
  logic [7:0]      issue_next_word;
  logic [1:0]      issue_offset;
  logic [3:0]      issue_col_in;
  logic [3:0]      issue_row_in;
  logic [3:0][1:0] issue_bank;
  logic [3:0]      issue_half;
  logic [5:0]      issue_phx;
  logic [5:0]      issue_phy;
  logic [15:0]     issue_jac;
  logic            issue_line_last;
  logic            issue_frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_ready) begin
      issue_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_ready && decode_valid) begin
      issue_first_word <= decode_first_word;
      issue_next_word <= decode_next_word;
      issue_offset <= decode_offset;
      issue_col_in <= decode_col_in;
      issue_row_in <= decode_row_in;
      for (int k = 0; k < 4; k++) begin
        issue_bank[k] <= row_slot[k][1:0];
      end
      issue_half <= bank_half;
      issue_straddle <= decode_straddle;
      issue_phx <= decode_phx;
      issue_phy <= decode_phy;
      issue_jac <= decode_jac;
      issue_line_last <= decode_line_last;
      issue_frame_first <= decode_frame_first;
    end
  end

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else if (fire && !credit_return) begin
      credits <= credits - 5'd1;
    end else if (credit_return && !fire) begin
      credits <= credits + 5'd1;
    end
  end

  assign gather_busy = decode_valid | issue_valid | (credits != CREDITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_issued <= 1'b0;
    end else begin
      line_issued <= fire & issue_line_last;
    end
  end

  // Bank ports
  // Port 0 carries a granted write, else the straddling read. The arbiter
  // never lets both happen in one cycle, and the write wins here anyway.
  logic [3:0] write_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_bank[b] = wr_grant && wr_bank == 2'(b);
      lb_p1_en[b] = fire;
      lb_p1_addr[b] = {issue_half[b], issue_first_word};
      lb_p0_en[b] = write_bank[b] | (fire & issue_straddle);
      lb_p0_we[b] = write_bank[b];
      if (write_bank[b]) begin
        lb_p0_addr[b] = wr_addr;
      end else begin
        lb_p0_addr[b] = {issue_half[b], issue_next_word};
      end
    end
  end

  // Sideband to the capture cycle
  logic            read_valid;
  logic [1:0]      read_offset;
  logic [3:0]      read_row_in;
  logic [3:0]      read_col_in;
  logic [3:0][1:0] read_bank;
  logic [5:0]      read_phx;
  logic [5:0]      read_phy;
  logic [15:0]     read_jac;
  logic            read_line_last;
  logic            read_frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      sel_valid <= 1'b0;
    end else begin
      read_valid <= fire;
      sel_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_offset <= issue_offset;
    read_row_in <= issue_row_in;
    read_col_in <= issue_col_in;
    read_bank <= issue_bank;
    read_phx <= issue_phx;
    read_phy <= issue_phy;
    read_jac <= issue_jac;
    read_line_last <= issue_line_last;
    read_frame_first <= issue_frame_first;
  end

  always_ff @(posedge clk) begin
    sel_offset <= read_offset;
    sel_row_in <= read_row_in;
    sel_col_in <= read_col_in;
    sel_bank <= read_bank;
    sel_phx <= read_phx;
    sel_phy <= read_phy;
    sel_jac <= read_jac;
    sel_line_last <= read_line_last;
    sel_frame_first <= read_frame_first;
  end

endmodule
