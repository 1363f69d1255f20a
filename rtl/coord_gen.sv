// Coordinate generator
//
// Each output line begins with a scan pass: sy at every grid column and at
// the last pixel runs through the pixel pipeline and gives the line's lowest
// and highest source rows and the row of its first pixel. The line then
// waits for the writer to finish the rows it needs, takes its amplitude and
// walks x one pixel a cycle through the grid reads, the bilinear step, the
// hysteresis term and the Jacobian into the coordinate FIFO. Pixels are
// issued against credits that cover the pipeline and the FIFO, so the
// pipeline itself never stalls.
module coord_gen #(
  parameter int COEF_PHASES = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cfg_we,
  input  logic [1:0]         cfg_sel,
  input  logic [9:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,

  output logic               ge_p0_en,
  output logic               ge_p0_we,
  output logic [8:0]         ge_p0_addr,
  output logic [31:0]        ge_p0_wdata,
  input  logic [31:0]        ge_p0_rdata,
  output logic               ge_p1_en,
  output logic [8:0]         ge_p1_addr,
  input  logic [31:0]        ge_p1_rdata,

  output logic               go_p0_en,
  output logic               go_p0_we,
  output logic [8:0]         go_p0_addr,
  output logic [31:0]        go_p0_wdata,
  input  logic [31:0]        go_p0_rdata,
  output logic               go_p1_en,
  output logic [8:0]         go_p1_addr,
  input  logic [31:0]        go_p1_rdata,

  output logic               hy_p0_en,
  output logic               hy_p0_we,
  output logic [7:0]         hy_p0_addr,
  output logic [31:0]        hy_p0_wdata,
  input  logic [31:0]        hy_p0_rdata,

  input  logic               frame_start,
  input  logic [9:0]         in_width_m1,
  input  logic [9:0]         in_height_m1,
  input  logic [10:0]        rows_done,
  input  logic               in_frame_open,
  output logic [2:0]         amp_slot,
  input  logic [7:0]         amp_value,

  output logic               rec_valid,
  input  logic               rec_ready,
  output logic signed [11:0] rec_xs,
  output logic signed [11:0] rec_ys,
  output logic [5:0]         rec_phx,
  output logic [5:0]         rec_phy,
  output logic [15:0]        rec_jac,
  output logic               rec_straddle,
  output logic               rec_line_first,
  output logic               rec_line_last,
  output logic               rec_frame_first,
  output logic [10:0]        rec_lo,

  output logic [9:0]         out_width_m1,
  output logic [9:0]         out_height_m1,
  input  logic               line_issued,
  output logic [10:0]        release_row,
  output logic               cg_busy
);

  localparam logic [4:0] CREDITS = 5'd16;
  localparam logic [2:0] LINES   = 3'd4;
  localparam int         RESULT  = 9;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    WAIT,
    PIXELS
  } state_t;

  // One walk step, a pixel or a scan point
  typedef struct packed {
    logic       pixel;
    logic       scan_first;
    logic       scan_last;
    logic       line_first;
    logic       line_last;
    logic       frame_first;
    logic [9:0] x;
    logic [9:0] y;
  } step_t;

  typedef struct packed {
    logic signed [11:0] xs;
    logic signed [11:0] ys;
    logic [5:0]         phx;
    logic [5:0]         phy;
    logic [15:0]        jac;
    logic               straddle;
    logic               line_first;
    logic               line_last;
    logic               frame_first;
    logic [10:0]        lo;
  } record_t;

  function automatic logic [4:0] cell_of(input logic [4:0] group);
    return (group == 5'd31) ? 5'd30 : group;
  endfunction

  function automatic logic [5:0] offset_in_cell(input logic [9:0] position);
    return {position[9:5] == 5'd31, position[4:0]};
  endfunction

  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (value < -14'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  // Frame and line control
  state_t       state;
  logic         frame_active;
  logic [9:0]   width_m1;
  logic [9:0]   height_m1;
  logic [4:0]   scan_column_last;
  logic [4:0]   scan_column;
  logic         scan_tail;
  logic [9:0]   x_count;
  logic [9:0]   y_count;
  logic [4:0]   credits;
  logic [7:0]   amplitude;
  logic [10:0]  line_lo;

  logic               bounds_ready;
  logic               bounds_valid;
  logic [9:0]         first_clamped;
  logic signed [14:0] bounds_hi;
  logic signed [14:0] bounds_clamp;
  logic [10:0]        bounds_lo;
  logic               scan_done;

  logic [10:0]  line_lows [4];
  logic [1:0]   line_head;
  logic [2:0]   line_count;

  logic         issue;
  logic         line_end;
  logic         rows_ready;
  logic         line_start;
  logic         frame_stop;
  logic         record_taken;

  // The line may start once rows_done passes any one of hi, the clamp row
  // and H-1, since the last row it needs is the least of the three.
  assign rows_ready = ($signed({4'd0, rows_done}) > bounds_hi) || ($signed({4'd0, rows_done}) > bounds_clamp) || (rows_done > {1'b0, height_m1});
  assign line_start = (state == WAIT) && bounds_valid && rows_ready && (line_count != LINES);
  assign frame_stop = (state == WAIT) && bounds_valid && !rows_ready && !in_frame_open;
  assign issue = (state == PIXELS) && (credits != 5'd0);
  assign line_end = issue && (x_count == width_m1);
  assign record_taken = rec_valid && rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      frame_active     <= 1'b0;
      width_m1         <= 10'd1023;
      height_m1        <= 10'd1023;
      scan_column_last <= 5'd30;
      scan_column      <= 5'd0;
      scan_tail        <= 1'b0;
      x_count          <= 10'd0;
      y_count          <= 10'd0;
      amplitude        <= 8'd0;
      line_lo          <= 11'd0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_start) begin
            state            <= SCAN;
            frame_active     <= 1'b1;
            width_m1         <= in_width_m1;
            height_m1        <= in_height_m1;
            scan_column_last <= cell_of(in_width_m1[9:5]);
            scan_column      <= 5'd0;
            scan_tail        <= 1'b0;
            x_count          <= 10'd0;
            y_count          <= 10'd0;
          end
        end

        SCAN: begin
          if (scan_tail) begin
            state       <= WAIT;
            scan_tail   <= 1'b0;
            scan_column <= 5'd0;
          end else if (scan_column == scan_column_last) begin
            scan_tail <= 1'b1;
          end else begin
            scan_column <= scan_column + 5'd1;
          end
        end

        // The amplitude and line_lo are read at stages 4 and 9 without a
        // copy in the pipeline. A line starts at least 15 cycles after the
        // last pixel of the line before, which has left stage 9 by then.
        // A line above the frame (hi < 0) may start before row 0 has taken
        // its amplitude, so it gets zero, which keeps the records a function
        // of the tables.
        WAIT: begin
          if (line_start) begin
            state     <= PIXELS;
            amplitude <= (bounds_hi < 0) ? 8'd0 : amp_value;
            line_lo   <= bounds_lo;
          end else if (frame_stop) begin
            state        <= IDLE;
            frame_active <= 1'b0;
          end
        end

        PIXELS: begin
          if (line_end) begin
            x_count <= 10'd0;
            if (y_count == height_m1) begin
              state        <= IDLE;
              frame_active <= 1'b0;
            end else begin
              state   <= SCAN;
              y_count <= y_count + 10'd1;
            end
          end else if (issue) begin
            x_count <= x_count + 10'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign out_width_m1 = width_m1;
  assign out_height_m1 = height_m1;

  // Walk step
  step_t step_next;
  logic  step_valid_next;

  always_comb begin
    step_next = '0;
    step_next.y = y_count;
    if (state == SCAN) begin
      step_next.x = scan_tail ? width_m1 : {scan_column, 5'd0};
      step_next.scan_first = !scan_tail && (scan_column == 5'd0);
      step_next.scan_last = scan_tail;
    end else begin
      step_next.pixel = 1'b1;
      step_next.x = x_count;
      step_next.line_first = (x_count == 10'd0);
      step_next.line_last = (x_count == width_m1);
      step_next.frame_first = (x_count == 10'd0) && (y_count == 10'd0);
    end
  end

  assign step_valid_next = issue || (state == SCAN);

  // Step pipeline
  // Stage 0 is the walk, 1 the table request, 3 the wrappers' read data,
  // 4 the node registers and 9 the interpolated position and Jacobian.
  step_t step       [RESULT+1];
  logic  step_valid [RESULT+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= RESULT; s++) begin
        step_valid[s] <= 1'b0;
      end
    end else begin
      step_valid[0] <= step_valid_next;
      for (int s = 1; s <= RESULT; s++) begin
        step_valid[s] <= step_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    step[0] <= step_next;
    for (int s = 1; s <= RESULT; s++) begin
      step[s] <= step[s-1];
    end
  end

  // Table requests
  // Grid row cy comes from one macro and cy+1 from the other, node cx on
  // port 0 and cx+1 on port 1. Port 0 also takes the table writes, which
  // only arrive between frames.
  logic [4:0]  request_cell_x;
  logic [4:0]  request_cell_y;
  logic [3:0]  even_row;
  logic [3:0]  odd_row;
  logic        grid_write;
  logic        grid_write_even;
  logic        grid_write_odd;
  logic        hyst_write;
  logic        hyst_read;
  logic [31:0] table_wdata;

  assign request_cell_x = cell_of(step[0].x[9:5]);
  assign request_cell_y = cell_of(step[0].y[9:5]);
  assign even_row = request_cell_y[4:1] + {3'd0, request_cell_y[0]};
  assign odd_row = request_cell_y[4:1];
  assign grid_write = cfg_we && (cfg_sel == 2'd0);
  assign grid_write_even = grid_write && !cfg_addr[5];
  assign grid_write_odd = grid_write && cfg_addr[5];
  assign hyst_write = cfg_we && (cfg_sel == 2'd1);
  assign hyst_read = step_valid[0] && step[0].pixel && (step[0].x[9:8] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ge_p0_en <= 1'b0;
      ge_p0_we <= 1'b0;
      ge_p1_en <= 1'b0;
      go_p0_en <= 1'b0;
      go_p0_we <= 1'b0;
      go_p1_en <= 1'b0;
      hy_p0_en <= 1'b0;
      hy_p0_we <= 1'b0;
    end else begin
      ge_p0_en <= step_valid[0] || grid_write_even;
      ge_p0_we <= grid_write_even;
      ge_p1_en <= step_valid[0];
      go_p0_en <= step_valid[0] || grid_write_odd;
      go_p0_we <= grid_write_odd;
      go_p1_en <= step_valid[0];
      hy_p0_en <= hyst_read || hyst_write;
      hy_p0_we <= hyst_write;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_write) begin
      ge_p0_addr <= {cfg_addr[9:6], cfg_addr[4:0]};
      go_p0_addr <= {cfg_addr[9:6], cfg_addr[4:0]};
    end else begin
      ge_p0_addr <= {even_row, request_cell_x};
      go_p0_addr <= {odd_row, request_cell_x};
    end
    ge_p1_addr <= {even_row, request_cell_x + 5'd1};
    go_p1_addr <= {odd_row, request_cell_x + 5'd1};
    hy_p0_addr <= hyst_write ? cfg_addr[7:0] : step[0].x[7:0];
    table_wdata <= cfg_wdata;
  end

  assign ge_p0_wdata = table_wdata;
  assign go_p0_wdata = table_wdata;
  assign hy_p0_wdata = table_wdata;

  // Node registers, stage 4
  // The read data cross from the macros' pins in a cycle of their own.
  logic        swap;
  logic [31:0] node00;
  logic [31:0] node10;
  logic [31:0] node01;
  logic [31:0] node11;
  logic [15:0] profile;

  assign swap = step[3].y[5] && (step[3].y[9:5] != 5'd31);

  always_ff @(posedge clk) begin
    node00  <= swap ? go_p0_rdata : ge_p0_rdata;
    node10  <= swap ? go_p1_rdata : ge_p1_rdata;
    node01  <= swap ? ge_p0_rdata : go_p0_rdata;
    node11  <= swap ? ge_p1_rdata : go_p1_rdata;
    profile <= hy_p0_rdata[15:0];
  end

  // The upper half of a profile word is written as zero and never read
  logic unused_profile_high;

  assign unused_profile_high = ^hy_p0_rdata[31:16];

  // Hysteresis term, stage 6
  logic signed [15:0] hysteresis;

  hyst_term u_hyst_term (
    .clk       (clk),
    .enable    (step[4].pixel && (step[4].x[9:8] == 2'd0)),
    .amplitude (amplitude),
    .profile   (profile),
    .term      (hysteresis)
  );

  // Offsets, stage 7
  // The whole-pixel offsets join the bilinear step's last carry-save stage,
  // ahead of its final shift, which saves an adder stage after it.
  logic signed [19:0] offset_x;
  logic signed [19:0] offset_y;

  always_ff @(posedge clk) begin
    offset_x <= $signed({2'd0, step[6].x, 8'd0}) + 20'(hysteresis);
    offset_y <= $signed({2'd0, step[6].y, 8'd0});
  end

  // Bilinear step and Jacobian, stage 9
  logic signed [21:0] position_x;
  logic signed [21:0] position_y;
  logic [15:0]        jac;

  grid_interp u_interp_x (
    .clk    (clk),
    .node00 (node00[15:0]),
    .node10 (node10[15:0]),
    .node01 (node01[15:0]),
    .node11 (node11[15:0]),
    .fx     (offset_in_cell(step[4].x)),
    .fy     (offset_in_cell(step[4].y)),
    .offset (offset_x),
    .value  (position_x)
  );

  grid_interp u_interp_y (
    .clk    (clk),
    .node00 (node00[31:16]),
    .node10 (node10[31:16]),
    .node01 (node01[31:16]),
    .node11 (node11[31:16]),
    .fx     (offset_in_cell(step[4].x)),
    .fy     (offset_in_cell(step[4].y)),
    .offset (offset_y),
    .value  (position_y)
  );

  jacobian u_jacobian (
    .clk  (clk),
    .dx00 (node00[15:0]),
    .dx10 (node10[15:0]),
    .dx01 (node01[15:0]),
    .dx11 (node11[15:0]),
    .dy00 (node00[31:16]),
    .dy10 (node10[31:16]),
    .dy01 (node01[31:16]),
    .dy11 (node11[31:16]),
    .jac  (jac)
  );

  // Record
  record_t record_next;

  always_comb begin
    record_next.xs = saturate(position_x[21:8]);
    record_next.ys = saturate(position_y[21:8]);
    record_next.phx = 6'((14'(position_x[7:0]) * 14'(COEF_PHASES)) >> 8);
    record_next.phy = 6'((14'(position_y[7:0]) * 14'(COEF_PHASES)) >> 8);
    record_next.jac = jac;
    record_next.straddle = (record_next.xs[1:0] != 2'b01);
    record_next.line_first = step[RESULT].line_first;
    record_next.line_last = step[RESULT].line_last;
    record_next.frame_first = step[RESULT].frame_first;
    record_next.lo = line_lo;
  end

  // Scan bounds
  // Floor is monotonic, so we keep the rows of the lowest and highest sy.
  logic signed [13:0] scan_row;
  logic signed [13:0] low_row;
  logic signed [13:0] high_row;
  logic signed [13:0] first_row;
  logic               scan_point;

  assign scan_row = position_y[21:8];
  assign scan_point = step_valid[RESULT] && !step[RESULT].pixel;

  always_ff @(posedge clk) begin
    if (scan_point) begin
      if (step[RESULT].scan_first) begin
        low_row   <= scan_row;
        high_row  <= scan_row;
        first_row <= scan_row;
      end else begin
        if (scan_row < low_row) begin
          low_row <= scan_row;
        end
        if (scan_row > high_row) begin
          high_row <= scan_row;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
    end else begin
      scan_done <= scan_point && step[RESULT].scan_last;
    end
  end

  // Line bounds
  // With lo = low_row - 1 and hi = high_row + 2 we keep hi, the clamp row
  // max(lo, 0) + 7, max(lo, 0) saturated for the records and release, and
  // ys0 clamped to the frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bounds_ready  <= 1'b0;
      bounds_hi     <= 15'sd0;
      bounds_clamp  <= 15'sd0;
      bounds_lo     <= 11'd0;
      first_clamped <= 10'd0;
    end else if (frame_start) begin
      bounds_ready  <= 1'b0;
      bounds_lo     <= 11'd0;
    end else begin
      bounds_ready <= scan_done;
      if (scan_done) begin
        bounds_hi <= 15'(high_row) + 15'sd2;
        if (low_row <= 14'sd0) begin
          bounds_clamp <= 15'sd7;
          bounds_lo    <= 11'd0;
        end else begin
          bounds_clamp <= 15'(low_row) + 15'sd6;
          bounds_lo    <= (low_row > 14'sd2048) ? 11'd2047 : 11'(low_row - 14'sd1);
        end
        if (first_row < 14'sd0) begin
          first_clamped <= 10'd0;
        end else if (first_row > $signed({4'd0, height_m1})) begin
          first_clamped <= height_m1;
        end else begin
          first_clamped <= first_row[9:0];
        end
      end
    end
  end

  // Amplitude slot
  // The amplitude row is clamped to the clamp row like every other row, a
  // cycle after the bounds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bounds_valid <= 1'b0;
      amp_slot     <= 3'd0;
    end else if (frame_start) begin
      bounds_valid <= 1'b0;
    end else if (bounds_ready) begin
      bounds_valid <= 1'b1;
      if ($signed({5'd0, first_clamped}) > bounds_clamp) begin
        amp_slot <= bounds_clamp[2:0];
      end else begin
        amp_slot <= first_clamped[2:0];
      end
    end else if (line_start || frame_stop) begin
      bounds_valid <= 1'b0;
    end
  end

  // Line queue
  // The lo of every started line stays here until the gather has issued
  // the line's last record. The oldest entry is the release row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_head  <= 2'd0;
      line_count <= 3'd0;
    end else if (frame_start) begin
      line_head  <= 2'd0;
      line_count <= 3'd0;
    end else begin
      if (line_issued) begin
        line_head <= line_head + 2'd1;
      end
      line_count <= line_count + {2'd0, line_start} - {2'd0, line_issued};
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      line_lows[line_head + line_count[1:0]] <= bounds_lo;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_row <= 11'd0;
    end else if (!cg_busy) begin
      release_row <= 11'd0;
    end else if (line_count != 3'd0) begin
      release_row <= line_lows[line_head];
    end else begin
      release_row <= bounds_lo;
    end
  end

  // Coordinate FIFO
  // The credits count free places in the pipeline, the store and the output
  // register together, so a store never finds the FIFO full.
  record_t    store [16];
  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [4:0] stored;
  logic       store_write;
  logic       store_read;
  record_t    record;

  assign store_write = step_valid[RESULT] && step[RESULT].pixel;
  assign store_read = (stored != 5'd0) && (!rec_valid || rec_ready);

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_index] <= record_next;
    end
    if (store_read) begin
      record <= store[read_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index  <= 4'd0;
      stored      <= 5'd0;
      rec_valid   <= 1'b0;
      credits     <= CREDITS;
    end else begin
      if (store_write) begin
        write_index <= write_index + 4'd1;
      end
      if (store_read) begin
        read_index <= read_index + 4'd1;
      end
      stored <= stored + {4'd0, store_write} - {4'd0, store_read};
      rec_valid <= store_read || (rec_valid && !rec_ready);
      credits <= credits - {4'd0, issue} + {4'd0, record_taken};
    end
  end

  assign rec_xs = record.xs;
  assign rec_ys = record.ys;
  assign rec_phx = record.phx;
  assign rec_phy = record.phy;
  assign rec_jac = record.jac;
  assign rec_straddle = record.straddle;
  assign rec_line_first = record.line_first;
  assign rec_line_last = record.line_last;
  assign rec_frame_first = record.frame_first;
  assign rec_lo = record.lo;

  assign cg_busy = frame_active || (credits != CREDITS);

  // Checks
  // A table write and a read never meet on port 0, because tables are only
  // written between frames.
  table_write_idle : assert property (@(posedge clk) disable iff (!rst_n) (grid_write || hyst_write) |-> !frame_active && !step_valid[0]);
  frame_start_idle : assert property (@(posedge clk) disable iff (!rst_n) frame_start |-> (state == IDLE) && !cg_busy);
  store_room       : assert property (@(posedge clk) disable iff (!rst_n) store_write |-> (stored != 5'd16) || store_read);
  line_known       : assert property (@(posedge clk) disable iff (!rst_n) line_issued |-> (line_count != 3'd0));

endmodule
