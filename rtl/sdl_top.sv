// Scan-distortion linearizer, one detector channel
module sdl_top #(
  parameter int COEF_PHASES = 48
) (
  input  logic [7:0]   det_tdata,
  input  logic [1:0]   det_tuser,
  input  logic         det_tlast,
  input  logic         det_tvalid,
  output logic         det_tready,
  output logic [7:0]   lin_tdata,
  output logic         lin_tuser,
  output logic         lin_tlast,
  output logic         lin_tvalid,
  input  logic         lin_tready,
  input  logic [143:0] arc_in,
  output logic [143:0] arc_out,
  input  logic         core_clk,
  input  logic         det_clk,
  input  logic         core_rst_n,
  input  logic         det_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  // Each reset also reaches the other domain, so the input FIFO's two sides
  // are cleared together whichever reset falls. The detector reset enters the
  // core domain as a synchronous clear. The core reset enters the detector
  // domain through a reset synchronizer of its own, which the detector reset
  // leaves alone, so det_tready falls at once and stays low until both sides
  // have left reset in either order.
  logic core_rst_sync_n;
  logic det_rst_sync_n;
  logic det_clear;
  logic det_core_rst_n;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_det_rst_sync (
    .clk       (det_clk),
    .rst_in_n  (det_rst_n),
    .test_mode (test_mode),
    .rst_out_n (det_rst_sync_n)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_det_clear_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (~det_rst_n),
    .q     (det_clear)
  );

  reset_sync u_core_det_rst_sync (
    .clk       (det_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (det_core_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Input FIFO
  logic        rd_valid;
  logic [10:0] rd_data;
  logic        rd_pop;

  in_fifo u_in_fifo (
    .det_clk        (det_clk),
    .det_rst_n      (det_rst_sync_n),
    .det_core_rst_n (det_core_rst_n),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .det_tdata      (det_tdata),
    .det_tuser      (det_tuser),
    .det_tlast      (det_tlast),
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .core_clear     (det_clear),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_pop         (rd_pop)
  );

  // Packet decoder
  logic        item_valid;
  logic        item_ready;
  logic [1:0]  item_kind;
  logic [19:0] item_data;
  logic        item_first;
  logic        item_last;
  logic        cfg_we;
  logic [1:0]  cfg_sel;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        writer_idle;
  logic        in_frame_open;
  logic        out_frame_busy;

  pkt_decoder #(
    .COEF_PHASES (COEF_PHASES)
  ) u_pkt_decoder (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .det_clear      (det_clear),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_pop         (rd_pop),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item_kind      (item_kind),
    .item_data      (item_data),
    .item_first     (item_first),
    .item_last      (item_last),
    .cfg_we         (cfg_we),
    .cfg_sel        (cfg_sel),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .writer_idle    (writer_idle),
    .in_frame_open  (in_frame_open),
    .out_frame_busy (out_frame_busy)
  );

  // Line writer
  logic [10:0] release_row;
  logic        wr_req;
  logic [1:0]  wr_bank;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        wr_grant;
  logic [10:0] rows_done;
  logic        frame_start;
  logic [9:0]  in_width_m1;
  logic [9:0]  in_height_m1;
  logic [2:0]  amp_slot;
  logic [7:0]  amp_value;

  line_writer u_line_writer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .det_clear      (det_clear),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item_kind      (item_kind),
    .item_data      (item_data),
    .item_first     (item_first),
    .item_last      (item_last),
    .release_row    (release_row),
    .out_frame_busy (out_frame_busy),
    .wr_req         (wr_req),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_grant       (wr_grant),
    .rows_done      (rows_done),
    .in_frame_open  (in_frame_open),
    .writer_idle    (writer_idle),
    .frame_start    (frame_start),
    .in_width_m1    (in_width_m1),
    .in_height_m1   (in_height_m1),
    .amp_slot       (amp_slot),
    .amp_value      (amp_value)
  );

  // Archive bus
  archive_pipe u_archive_pipe (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .arc_in  (arc_in),
    .arc_out (arc_out)
  );

  // Coordinate generator
  logic               ge_p0_en;
  logic               ge_p0_we;
  logic [8:0]         ge_p0_addr;
  logic [31:0]        ge_p0_wdata;
  logic [31:0]        ge_p0_rdata;
  logic               ge_p1_en;
  logic [8:0]         ge_p1_addr;
  logic [31:0]        ge_p1_rdata;
  logic               go_p0_en;
  logic               go_p0_we;
  logic [8:0]         go_p0_addr;
  logic [31:0]        go_p0_wdata;
  logic [31:0]        go_p0_rdata;
  logic               go_p1_en;
  logic [8:0]         go_p1_addr;
  logic [31:0]        go_p1_rdata;
  logic               hy_p0_en;
  logic               hy_p0_we;
  logic [7:0]         hy_p0_addr;
  logic [31:0]        hy_p0_wdata;
  logic [31:0]        hy_p0_rdata;
  logic               rec_valid;
  logic               rec_ready;
  logic signed [11:0] rec_xs;
  logic signed [11:0] rec_ys;
  logic [5:0]         rec_phx;
  logic [5:0]         rec_phy;
  logic [15:0]        rec_jac;
  logic               rec_straddle;
  logic               rec_line_last;
  logic               rec_frame_first;
  logic [10:0]        rec_lo;
  logic [9:0]         out_width_m1;
  logic [9:0]         out_height_m1;
  logic               line_issued;
  logic               cg_busy;

  // The gather has no use for the line-start flag, so it is left open
  coord_gen #(
    .COEF_PHASES (COEF_PHASES)
  ) u_coord_gen (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .cfg_we          (cfg_we),
    .cfg_sel         (cfg_sel),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .ge_p0_en        (ge_p0_en),
    .ge_p0_we        (ge_p0_we),
    .ge_p0_addr      (ge_p0_addr),
    .ge_p0_wdata     (ge_p0_wdata),
    .ge_p0_rdata     (ge_p0_rdata),
    .ge_p1_en        (ge_p1_en),
    .ge_p1_addr      (ge_p1_addr),
    .ge_p1_rdata     (ge_p1_rdata),
    .go_p0_en        (go_p0_en),
    .go_p0_we        (go_p0_we),
    .go_p0_addr      (go_p0_addr),
    .go_p0_wdata     (go_p0_wdata),
    .go_p0_rdata     (go_p0_rdata),
    .go_p1_en        (go_p1_en),
    .go_p1_addr      (go_p1_addr),
    .go_p1_rdata     (go_p1_rdata),
    .hy_p0_en        (hy_p0_en),
    .hy_p0_we        (hy_p0_we),
    .hy_p0_addr      (hy_p0_addr),
    .hy_p0_wdata     (hy_p0_wdata),
    .hy_p0_rdata     (hy_p0_rdata),
    .frame_start     (frame_start),
    .in_width_m1     (in_width_m1),
    .in_height_m1    (in_height_m1),
    .rows_done       (rows_done),
    .in_frame_open   (in_frame_open),
    .amp_slot        (amp_slot),
    .amp_value       (amp_value),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_xs          (rec_xs),
    .rec_ys          (rec_ys),
    .rec_phx         (rec_phx),
    .rec_phy         (rec_phy),
    .rec_jac         (rec_jac),
    .rec_straddle    (rec_straddle),
    .rec_line_first  (),
    .rec_line_last   (rec_line_last),
    .rec_frame_first (rec_frame_first),
    .rec_lo          (rec_lo),
    .out_width_m1    (out_width_m1),
    .out_height_m1   (out_height_m1),
    .line_issued     (line_issued),
    .release_row     (release_row),
    .cg_busy         (cg_busy)
  );

  // Grid and hysteresis memories
  sram_512x32 u_grid_even (
    .clk       (core_clk),
    .test_mode (test_mode),
    .p0_en     (ge_p0_en),
    .p0_we     (ge_p0_we),
    .p0_addr   (ge_p0_addr),
    .p0_wdata  (ge_p0_wdata),
    .p0_rdata  (ge_p0_rdata),
    .p1_en     (ge_p1_en),
    .p1_addr   (ge_p1_addr),
    .p1_rdata  (ge_p1_rdata)
  );

  sram_512x32 u_grid_odd (
    .clk       (core_clk),
    .test_mode (test_mode),
    .p0_en     (go_p0_en),
    .p0_we     (go_p0_we),
    .p0_addr   (go_p0_addr),
    .p0_wdata  (go_p0_wdata),
    .p0_rdata  (go_p0_rdata),
    .p1_en     (go_p1_en),
    .p1_addr   (go_p1_addr),
    .p1_rdata  (go_p1_rdata)
  );

  sram_256x32 u_hyst (
    .clk       (core_clk),
    .test_mode (test_mode),
    .p0_en     (hy_p0_en),
    .p0_we     (hy_p0_we),
    .p0_addr   (hy_p0_addr),
    .p0_wdata  (hy_p0_wdata),
    .p0_rdata  (hy_p0_rdata)
  );

  // Line-buffer arbiter and gather
  logic             issue_valid;
  logic             issue_straddle;
  logic             issue_hold;
  logic             credit_return;
  logic             gather_busy;
  logic [3:0]       lb_p0_en;
  logic [3:0]       lb_p0_we;
  logic [3:0][8:0]  lb_p0_addr;
  logic [3:0][31:0] lb_p0_rdata;
  logic [3:0]       lb_p1_en;
  logic [3:0][8:0]  lb_p1_addr;
  logic [3:0][31:0] lb_p1_rdata;
  logic             sel_valid;
  logic [1:0]       sel_offset;
  logic [3:0]       sel_row_in;
  logic [3:0]       sel_col_in;
  logic [3:0][1:0]  sel_bank;
  logic [5:0]       sel_phx;
  logic [5:0]       sel_phy;
  logic [15:0]      sel_jac;
  logic             sel_line_last;
  logic             sel_frame_first;

  lb_arbiter u_lb_arbiter (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .wr_req         (wr_req),
    .issue_valid    (issue_valid),
    .issue_straddle (issue_straddle),
    .wr_grant       (wr_grant),
    .issue_hold     (issue_hold)
  );

  gather u_gather (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_xs          (rec_xs),
    .rec_ys          (rec_ys),
    .rec_phx         (rec_phx),
    .rec_phy         (rec_phy),
    .rec_jac         (rec_jac),
    .rec_straddle    (rec_straddle),
    .rec_line_last   (rec_line_last),
    .rec_frame_first (rec_frame_first),
    .rec_lo          (rec_lo),
    .out_width_m1    (out_width_m1),
    .out_height_m1   (out_height_m1),
    .line_issued     (line_issued),
    .issue_valid     (issue_valid),
    .issue_straddle  (issue_straddle),
    .issue_hold      (issue_hold),
    .wr_grant        (wr_grant),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .credit_return   (credit_return),
    .gather_busy     (gather_busy),
    .lb_p0_en        (lb_p0_en),
    .lb_p0_we        (lb_p0_we),
    .lb_p0_addr      (lb_p0_addr),
    .lb_p1_en        (lb_p1_en),
    .lb_p1_addr      (lb_p1_addr),
    .sel_valid       (sel_valid),
    .sel_offset      (sel_offset),
    .sel_row_in      (sel_row_in),
    .sel_col_in      (sel_col_in),
    .sel_bank        (sel_bank),
    .sel_phx         (sel_phx),
    .sel_phy         (sel_phy),
    .sel_jac         (sel_jac),
    .sel_line_last   (sel_line_last),
    .sel_frame_first (sel_frame_first)
  );

  assign out_frame_busy = cg_busy | gather_busy;

  // Line-buffer banks
  // Every bank takes the writer's data, and only the granted one has
  // its write enable.
  sram_512x32 u_lb_bank0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .p0_en     (lb_p0_en[0]),
    .p0_we     (lb_p0_we[0]),
    .p0_addr   (lb_p0_addr[0]),
    .p0_wdata  (wr_data),
    .p0_rdata  (lb_p0_rdata[0]),
    .p1_en     (lb_p1_en[0]),
    .p1_addr   (lb_p1_addr[0]),
    .p1_rdata  (lb_p1_rdata[0])
  );

  sram_512x32 u_lb_bank1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .p0_en     (lb_p0_en[1]),
    .p0_we     (lb_p0_we[1]),
    .p0_addr   (lb_p0_addr[1]),
    .p0_wdata  (wr_data),
    .p0_rdata  (lb_p0_rdata[1]),
    .p1_en     (lb_p1_en[1]),
    .p1_addr   (lb_p1_addr[1]),
    .p1_rdata  (lb_p1_rdata[1])
  );

  sram_512x32 u_lb_bank2 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .p0_en     (lb_p0_en[2]),
    .p0_we     (lb_p0_we[2]),
    .p0_addr   (lb_p0_addr[2]),
    .p0_wdata  (wr_data),
    .p0_rdata  (lb_p0_rdata[2]),
    .p1_en     (lb_p1_en[2]),
    .p1_addr   (lb_p1_addr[2]),
    .p1_rdata  (lb_p1_rdata[2])
  );

  sram_512x32 u_lb_bank3 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .p0_en     (lb_p0_en[3]),
    .p0_we     (lb_p0_we[3]),
    .p0_addr   (lb_p0_addr[3]),
    .p0_wdata  (wr_data),
    .p0_rdata  (lb_p0_rdata[3]),
    .p1_en     (lb_p1_en[3]),
    .p1_addr   (lb_p1_addr[3]),
    .p1_rdata  (lb_p1_rdata[3])
  );

  // Window assembly
  logic         win_valid;
  logic [127:0] win_pix;
  logic [5:0]   win_phx;
  logic [5:0]   win_phy;
  logic [15:0]  win_jac;
  logic         win_line_last;
  logic         win_frame_first;

  row_select u_row_select (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .bank_p0_rdata   (lb_p0_rdata),
    .bank_p1_rdata   (lb_p1_rdata),
    .sel_valid       (sel_valid),
    .sel_offset      (sel_offset),
    .sel_row_in      (sel_row_in),
    .sel_col_in      (sel_col_in),
    .sel_bank        (sel_bank),
    .sel_phx         (sel_phx),
    .sel_phy         (sel_phy),
    .sel_jac         (sel_jac),
    .sel_line_last   (sel_line_last),
    .sel_frame_first (sel_frame_first),
    .win_valid       (win_valid),
    .win_pix         (win_pix),
    .win_phx         (win_phx),
    .win_phy         (win_phy),
    .win_jac         (win_jac),
    .win_line_last   (win_line_last),
    .win_frame_first (win_frame_first)
  );

  // Resampler
  // The y taps are looked up from the window's phase while the vertical
  // pass holds the window, and the x taps one stage later.
  logic [5:0]  cx_phase;
  logic [31:0] cx;
  logic [31:0] cy;
  logic        vert_valid;
  logic [71:0] vert_sum;
  logic [15:0] vert_jac;
  logic        vert_line_last;
  logic        vert_frame_first;
  logic        horiz_valid;
  logic [9:0]  horiz_q;
  logic [15:0] horiz_jac;
  logic        horiz_line_last;
  logic        horiz_frame_first;

  coef_bank #(
    .COEF_PHASES (COEF_PHASES)
  ) u_coef_bank (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .cfg_we    (cfg_we),
    .cfg_sel   (cfg_sel),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata[7:0]),
    .phx       (cx_phase),
    .phy       (win_phy),
    .cx        (cx),
    .cy        (cy)
  );

  vfilter u_vfilter (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .win_valid        (win_valid),
    .win_pix          (win_pix),
    .win_phx          (win_phx),
    .win_jac          (win_jac),
    .win_line_last    (win_line_last),
    .win_frame_first  (win_frame_first),
    .cy               (cy),
    .cx_phase         (cx_phase),
    .vert_valid       (vert_valid),
    .vert_sum         (vert_sum),
    .vert_jac         (vert_jac),
    .vert_line_last   (vert_line_last),
    .vert_frame_first (vert_frame_first)
  );

  hfilter u_hfilter (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .vert_valid        (vert_valid),
    .vert_sum          (vert_sum),
    .vert_jac          (vert_jac),
    .vert_line_last    (vert_line_last),
    .vert_frame_first  (vert_frame_first),
    .cx                (cx),
    .horiz_valid       (horiz_valid),
    .horiz_q           (horiz_q),
    .horiz_jac         (horiz_jac),
    .horiz_line_last   (horiz_line_last),
    .horiz_frame_first (horiz_frame_first)
  );

  // Output stage
  out_stage u_out_stage (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .horiz_valid       (horiz_valid),
    .horiz_q           (horiz_q),
    .horiz_jac         (horiz_jac),
    .horiz_line_last   (horiz_line_last),
    .horiz_frame_first (horiz_frame_first),
    .lin_tdata         (lin_tdata),
    .lin_tuser         (lin_tuser),
    .lin_tlast         (lin_tlast),
    .lin_tvalid        (lin_tvalid),
    .lin_tready        (lin_tready),
    .credit_return     (credit_return)
  );

endmodule
