// Line writer: packs source pixels four to a word and writes them into the line-buffer banks.
// Row r goes to bank r mod 4, half (r >> 2) & 1, pixel x in byte x mod 4 of word x >> 2. We take
// one item per cycle, drop beats past the width and rows past the height, and start a row only
// while its slot is free (r < release_row + 8, or no output frame is under way). A short row is
// padded with its last pixel up to the width in the background, in the cycles that the next row
// leaves the write register free, so the input goes on meanwhile. The module also holds the frame
// register sets and the line amplitudes, and counts the rows whose last word has been written.
module line_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        det_clear,

  input  logic        item_valid,
  output logic        item_ready,
  input  logic [1:0]  item_kind,
  input  logic [19:0] item_data,
  input  logic        item_first,
  input  logic        item_last,

  input  logic [10:0] release_row,
  input  logic        out_frame_busy,

  output logic        wr_req,
  output logic [1:0]  wr_bank,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  input  logic        wr_grant,

  output logic [10:0] rows_done,
  output logic        in_frame_open,
  output logic        writer_idle,
  output logic        frame_start,
  output logic [9:0]  in_width_m1,
  output logic [9:0]  in_height_m1,

  input  logic [2:0]  amp_slot,
  output logic [7:0]  amp_value
);

  localparam logic [1:0] ITEM_PIXEL = 2'd0;
  localparam logic [1:0] ITEM_AMPLITUDE = 2'd1;
  localparam logic [1:0] ITEM_FRAME = 2'd2;

  // Frame registers and amplitudes
  logic [9:0]  shadow_width_m1_q;
  logic [9:0]  shadow_height_m1_q;
  logic [9:0]  in_width_m1_q;
  logic [9:0]  in_height_m1_q;
  logic [7:0]  pending_amp_q;
  logic [7:0]  slot_amp_q [8];

  // Frame and row state
  logic        in_frame_open_q;
  logic        accepting_q;
  logic        started_q;
  logic        frame_start_q;
  logic [10:0] rows_done_q;
  logic [10:0] row_q;
  logic [9:0]  column_q;
  logic        dropping_q;
  logic        padding_q;
  logic [2:0]  pad_slot_q;
  logic [7:0]  pad_word_q;
  logic [7:0]  pad_pixel_q;
  logic [23:0] pack_q;
  logic [11:0] row_limit_q;

  // Write request register
  logic        wr_req_q;
  logic [1:0]  wr_bank_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        wr_row_last_q;

  logic        word_slot_free;
  logic        pop_allowed;
  logic        word_leaves;
  logic        item_pixel;
  logic        start_wait;
  logic        start_close;
  logic        start_open;
  logic        pixel_drop;
  logic        row_release_ok;
  logic        item_take;
  logic        pixel_accept;
  logic        pad_wait;
  logic        pad_start;
  logic        pixel_mid_word;
  logic        pad_select;
  logic        pad_step;
  logic        pad_last;
  logic        row_end;
  logic        last_word;
  logic        item_completes_word;
  logic        pixel_load;
  logic        word_load;
  logic        row_advance;
  logic        row_close;
  logic        last_row;
  logic [7:0]  pixel;
  logic [31:0] pixel_word;
  logic [31:0] word_next;

  assign pixel = item_data[7:0];
  assign item_pixel = item_kind == ITEM_PIXEL;

  // Pop condition
  assign word_slot_free = !wr_req_q || wr_grant;
  assign pop_allowed = word_slot_free;
  assign word_leaves = wr_req_q && wr_grant;

  // A frame start first closes an open frame, then waits for the output to finish. The item
  // itself is taken as row 0's first pixel in a later cycle, once started_q is set.
  assign start_wait = item_pixel && item_first && !started_q;
  assign start_close = item_valid && start_wait && !padding_q && word_slot_free && !det_clear;
  assign start_open = start_close && !out_frame_busy;

  // Pixel handling
  assign pixel_drop = !accepting_q || dropping_q;
  assign row_release_ok = {1'b0, row_q} < row_limit_q;
  assign row_end = column_q == in_width_m1_q;
  assign last_word = column_q[9:2] == in_width_m1_q[9:2];
  assign last_row = row_q == {1'b0, in_height_m1_q};
  assign item_completes_word = row_end || item_last || column_q[1:0] == 2'd3;

  // While the previous row is padded, the pixel that would end the next one waits, so that rows
  // complete in order
  assign pad_wait = padding_q && item_pixel && !pixel_drop && (row_end || item_last);

  assign item_ready = !det_clear && pop_allowed && !start_wait && !pad_wait
                      && (!item_pixel || pixel_drop || row_release_ok || column_q != 10'd0);
  assign item_take = item_valid && item_ready;
  assign pixel_accept = item_take && item_pixel && !pixel_drop;
  assign pixel_load = pixel_accept && item_completes_word;
  assign row_advance = pixel_accept && (row_end || item_last);
  assign pad_start = pixel_accept && item_last && !last_word;

  // A pad word takes the write register when no pixel word inside a row completes. While the
  // writer pads, that pixel is the only one that can load a word, so the choice of word depends on
  // the item alone and not on whether it is taken.
  assign pixel_mid_word = item_valid && item_pixel && !pixel_drop && !start_wait && column_q[1:0] == 2'd3
                          && !row_end && !item_last;
  assign pad_select = padding_q && !pixel_mid_word;
  assign pad_step = pad_select && word_slot_free && !det_clear;
  assign pad_last = pad_word_q == in_width_m1_q[9:2];

  assign word_load = pixel_load || pad_step;
  assign row_close = pad_select ? pad_last : pixel_accept && (row_end || (item_last && last_word));

  // Word assembly: bytes below the current column come from the pack register, the rest repeat
  // the pixel, which also pads the word of a short row.
  assign pixel_word[7:0] = column_q[1:0] > 2'd0 ? pack_q[7:0] : pixel;
  assign pixel_word[15:8] = column_q[1:0] > 2'd1 ? pack_q[15:8] : pixel;
  assign pixel_word[23:16] = column_q[1:0] > 2'd2 ? pack_q[23:16] : pixel;
  assign pixel_word[31:24] = pixel;
  assign word_next = pad_select ? {4{pad_pixel_q}} : pixel_word;

  // Frame registers and amplitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_width_m1_q <= 10'd1023;
      shadow_height_m1_q <= 10'd1023;
      in_width_m1_q <= 10'd1023;
      in_height_m1_q <= 10'd1023;
      pending_amp_q <= '0;
      for (int slot = 0; slot < 8; slot++) begin
        slot_amp_q[slot] <= '0;
      end
    end else begin
      if (item_take && item_kind == ITEM_FRAME) begin
        shadow_width_m1_q <= item_data[9:0];
        shadow_height_m1_q <= item_data[19:10];
      end

      if (item_take && item_kind == ITEM_AMPLITUDE) begin
        pending_amp_q <= item_data[7:0];
      end

      if (start_open) begin
        in_width_m1_q <= shadow_width_m1_q;
        in_height_m1_q <= shadow_height_m1_q;
      end

      if (pixel_accept && column_q == 10'd0) begin
        slot_amp_q[row_q[2:0]] <= pending_amp_q;
      end
    end
  end

  // Frame and row state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_open_q <= 1'b0;
      accepting_q <= 1'b0;
      started_q <= 1'b0;
      frame_start_q <= 1'b0;
      rows_done_q <= '0;
      row_q <= '0;
      column_q <= '0;
      dropping_q <= 1'b0;
      padding_q <= 1'b0;
      row_limit_q <= '0;
    end else begin
      frame_start_q <= start_open;

      // Once the output frame is over, the rest of the input frame reaches
      // no output line and drains without a slot limit
      if (out_frame_busy) begin
        row_limit_q <= {1'b0, release_row} + 12'd8;
      end else begin
        row_limit_q <= '1;
      end

      // rows_done survives a close, so the output can finish its line
      if (start_open) begin
        rows_done_q <= '0;
      end else if (word_leaves && wr_row_last_q) begin
        rows_done_q <= rows_done_q + 11'd1;
      end

      if (start_open) begin
        in_frame_open_q <= 1'b1;
      end else if (det_clear || start_close) begin
        in_frame_open_q <= 1'b0;
      end else if (word_leaves && wr_row_last_q && rows_done_q == {1'b0, in_height_m1_q}) begin
        in_frame_open_q <= 1'b0;
      end

      if (start_open) begin
        started_q <= 1'b1;
      end else if (det_clear || item_take) begin
        started_q <= 1'b0;
      end

      if (det_clear || start_close) begin
        accepting_q <= start_open;
        row_q <= '0;
        column_q <= '0;
        dropping_q <= 1'b0;
        padding_q <= 1'b0;
      end else begin
        if (row_advance) begin
          row_q <= row_q + 11'd1;
          column_q <= '0;
          if (last_row) begin
            accepting_q <= 1'b0;
          end
          if (row_end && !item_last) begin
            dropping_q <= 1'b1;
          end
        end else if (pixel_accept) begin
          column_q <= column_q + 10'd1;
        end else if (item_take && item_pixel && dropping_q && item_last) begin
          dropping_q <= 1'b0;
        end

        if (pad_start) begin
          padding_q <= 1'b1;
        end else if (pad_step && pad_last) begin
          padding_q <= 1'b0;
        end
      end
    end
  end

  // Pad state of the row being padded
  always_ff @(posedge clk) begin
    if (pad_start) begin
      pad_slot_q <= row_q[2:0];
      pad_word_q <= column_q[9:2] + 8'd1;
      pad_pixel_q <= pixel;
    end else if (pad_step) begin
      pad_word_q <= pad_word_q + 8'd1;
    end
  end

  // Pack register
  always_ff @(posedge clk) begin
    if (pixel_accept && column_q[1:0] == 2'd0) begin
      pack_q[7:0] <= pixel;
    end
    if (pixel_accept && column_q[1:0] == 2'd1) begin
      pack_q[15:8] <= pixel;
    end
    if (pixel_accept && column_q[1:0] == 2'd2) begin
      pack_q[23:16] <= pixel;
    end
  end

  // Write request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req_q <= 1'b0;
      wr_row_last_q <= 1'b0;
    end else if (word_load) begin
      wr_req_q <= 1'b1;
      wr_row_last_q <= row_close;
    end else if (wr_grant) begin
      wr_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      wr_bank_q <= pad_select ? pad_slot_q[1:0] : row_q[1:0];
      wr_addr_q <= pad_select ? {pad_slot_q[2], pad_word_q} : {row_q[2], column_q[9:2]};
      wr_data_q <= word_next;
    end
  end

  assign wr_req = wr_req_q;
  assign wr_bank = wr_bank_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;

  assign rows_done = rows_done_q;
  assign in_frame_open = in_frame_open_q;
  assign writer_idle = !item_valid && !wr_req_q && !padding_q;
  assign frame_start = frame_start_q;
  assign in_width_m1 = in_width_m1_q;
  assign in_height_m1 = in_height_m1_q;
  assign amp_value = slot_amp_q[amp_slot];

endmodule
