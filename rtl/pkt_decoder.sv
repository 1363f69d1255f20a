// Beat decoder between the input FIFO and the line writer.
// Pixels, line amplitudes and frame registers leave in stream order through one item register.
// Table packets are assembled byte by byte and written on the table bus one whole entry at a time.
// A table header first waits until the writer is idle, so that in_frame_open is final, and the
// packet is then dropped if a frame is open, or written once the output has finished its frame.
module pkt_decoder #(
  parameter int COEF_PHASES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        det_clear,

  input  logic        rd_valid,
  input  logic [10:0] rd_data,
  output logic        rd_pop,

  output logic        item_valid,
  input  logic        item_ready,
  output logic [1:0]  item_kind,
  output logic [19:0] item_data,
  output logic        item_first,
  output logic        item_last,

  output logic        cfg_we,
  output logic [1:0]  cfg_sel,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,

  input  logic        writer_idle,
  input  logic        in_frame_open,
  input  logic        out_frame_busy
);

  localparam logic [1:0] ITEM_PIXEL = 2'd0;
  localparam logic [1:0] ITEM_AMPLITUDE = 2'd1;
  localparam logic [1:0] ITEM_FRAME = 2'd2;

  localparam logic [1:0] SEL_GRID = 2'd0;
  localparam logic [1:0] SEL_HYST = 2'd1;
  localparam logic [1:0] SEL_COEF = 2'd2;

  localparam logic [9:0] GRID_LAST = 10'd1023;
  localparam logic [9:0] HYST_LAST = 10'd255;
  localparam logic [9:0] COEF_LAST = 10'(4 * COEF_PHASES - 1);

  typedef enum logic [2:0] {
    DISCARD,
    OUTSIDE,
    AMPLITUDE,
    FRAME,
    TABLE_WAIT,
    TABLE
  } state_t;

  state_t      state_q;
  state_t      state_next;
  state_t      header_state;

  logic        item_valid_q;
  logic [1:0]  item_kind_q;
  logic [19:0] item_data_q;
  logic        item_first_q;
  logic        item_last_q;

  logic [23:0] byte_q;
  logic [1:0]  byte_count_q;
  logic [1:0]  table_sel_q;
  logic [9:0]  entry_q;
  logic        cfg_we_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  logic        beat_last;
  logic [1:0]  beat_user;
  logic [7:0]  beat_byte;
  logic        beat_pixel;
  logic        beat_header;
  logic        beat_payload;

  logic        item_free;
  logic        pixel_taken;
  logic        amplitude_taken;
  logic        frame_taken;
  logic        emit_item;
  logic        table_byte;
  logic        entry_complete;
  logic [9:0]  table_last;
  logic        table_done;
  logic        packet_ends;
  logic [31:0] entry_word;

  assign {beat_last, beat_user, beat_byte} = rd_data;
  assign beat_pixel = !beat_user[1];
  assign beat_header = beat_user == 2'b11;
  assign beat_payload = beat_user == 2'b10;

  // Every beat waits for a free item register, which keeps the pop off the beat's own decode
  assign item_free = !item_valid_q || item_ready;
  assign rd_pop = rd_valid && state_q != TABLE_WAIT && item_free;

  // Beat classes
  assign pixel_taken = beat_pixel && (state_q != DISCARD || beat_user[0]);
  assign amplitude_taken = beat_payload && state_q == AMPLITUDE;
  assign frame_taken = beat_payload && state_q == FRAME && byte_count_q == 2'd3;
  assign emit_item = pixel_taken || amplitude_taken || frame_taken;
  assign table_byte = beat_payload && state_q == TABLE;

  // Table entries
  always_comb begin
    case (table_sel_q)
      SEL_GRID: begin
        entry_complete = byte_count_q == 2'd3;
        table_last = GRID_LAST;
        entry_word = {beat_byte, byte_q};
      end
      SEL_HYST: begin
        entry_complete = byte_count_q[0];
        table_last = HYST_LAST;
        entry_word = {16'd0, beat_byte, byte_q[23:16]};
      end
      default: begin
        entry_complete = 1'b1;
        table_last = COEF_LAST;
        entry_word = {24'd0, beat_byte};
      end
    endcase
  end

  assign table_done = entry_complete && entry_q == table_last;

  // Next state
  always_comb begin
    case (beat_byte)
      8'h01: header_state = AMPLITUDE;
      8'h02: header_state = FRAME;
      8'h03: header_state = TABLE_WAIT;
      8'h04: header_state = TABLE_WAIT;
      8'h05: header_state = TABLE_WAIT;
      default: header_state = OUTSIDE;
    endcase
  end

  assign packet_ends = beat_last || amplitude_taken || frame_taken || (table_byte && table_done);

  always_comb begin
    state_next = state_q;
    if (state_q == TABLE_WAIT) begin
      if (writer_idle && in_frame_open) begin
        state_next = OUTSIDE;
      end else if (writer_idle && !out_frame_busy) begin
        state_next = TABLE;
      end
    end else if (rd_pop) begin
      if (beat_header) begin
        state_next = beat_last ? OUTSIDE : header_state;
      end else if (pixel_taken) begin
        state_next = OUTSIDE;
      end else if (beat_payload && state_q != DISCARD && packet_ends) begin
        state_next = OUTSIDE;
      end
    end
  end

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DISCARD;
      item_valid_q <= 1'b0;
      item_kind_q <= ITEM_PIXEL;
      item_first_q <= 1'b0;
      item_last_q <= 1'b0;
      byte_count_q <= '0;
      table_sel_q <= SEL_GRID;
      entry_q <= '0;
      cfg_we_q <= 1'b0;
    end else if (det_clear) begin
      state_q <= DISCARD;
      item_valid_q <= 1'b0;
      cfg_we_q <= 1'b0;
    end else begin
      state_q <= state_next;
      cfg_we_q <= rd_pop && table_byte && entry_complete;

      if (rd_pop && emit_item) begin
        item_valid_q <= 1'b1;
        item_kind_q <= pixel_taken ? ITEM_PIXEL : (amplitude_taken ? ITEM_AMPLITUDE : ITEM_FRAME);
        item_first_q <= pixel_taken && beat_user[0];
        item_last_q <= pixel_taken && beat_last;
      end else if (item_ready) begin
        item_valid_q <= 1'b0;
      end

      if (rd_pop && beat_header) begin
        byte_count_q <= '0;
        entry_q <= '0;
        if (beat_byte == 8'h03) begin
          table_sel_q <= SEL_GRID;
        end else if (beat_byte == 8'h04) begin
          table_sel_q <= SEL_HYST;
        end else begin
          table_sel_q <= SEL_COEF;
        end
      end else if (rd_pop && beat_payload && state_q == FRAME) begin
        byte_count_q <= byte_count_q + 2'd1;
      end else if (rd_pop && table_byte) begin
        byte_count_q <= entry_complete ? 2'd0 : byte_count_q + 2'd1;
        if (entry_complete) begin
          entry_q <= entry_q + 10'd1;
        end
      end
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (rd_pop && emit_item) begin
      if (frame_taken) begin
        item_data_q <= {beat_byte[1:0], byte_q[23:16], byte_q[9:0]};
      end else begin
        item_data_q <= {12'd0, beat_byte};
      end
    end

    if (rd_pop && beat_payload) begin
      byte_q <= {beat_byte, byte_q[23:8]};
    end

    if (rd_pop && table_byte && entry_complete) begin
      cfg_addr_q <= entry_q;
      cfg_wdata_q <= entry_word;
    end
  end

  assign item_valid = item_valid_q;
  assign item_kind = item_kind_q;
  assign item_data = item_data_q;
  assign item_first = item_first_q;
  assign item_last = item_last_q;

  assign cfg_we = cfg_we_q;
  assign cfg_sel = table_sel_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

endmodule
