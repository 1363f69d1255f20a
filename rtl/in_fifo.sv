// Input FIFO from the detector clock to the core clock.
// We keep 16 words of {tlast, tuser, tdata}, written on det_clk and read on clk under the
// write pointer seen in the core domain. Both pointers cross in Gray code through sync_2ff and one
// more register, three stages in all, so the far side's clear (two stages) is always in force before
// a pointer zeroed by the near side's reset arrives. det_tready is a register and stays low in
// either reset and while the FIFO is full.
module in_fifo (
  input  logic        det_clk,
  input  logic        det_rst_n,
  input  logic        det_core_rst_n,
  input  logic        det_tvalid,
  output logic        det_tready,
  input  logic [7:0]  det_tdata,
  input  logic [1:0]  det_tuser,
  input  logic        det_tlast,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear,
  output logic        rd_valid,
  output logic [10:0] rd_data,
  input  logic        rd_pop
);

  logic [10:0] storage_q [16];

  logic [4:0] wr_bin_q;
  logic [4:0] wr_gray_q;
  logic [4:0] rd_gray_sync;
  logic [4:0] rd_gray_det_q;
  logic [1:0] arm_q;
  logic       det_tready_q;
  logic       push;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray_next;
  logic       full_next;
  logic       det_clear;
  logic       ready_rst_n;

  logic [4:0] rd_bin_q;
  logic [4:0] rd_gray_q;
  logic [4:0] wr_gray_sync;
  logic [4:0] wr_gray_core_q;
  logic [4:0] rd_bin_next;

  // Write side
  assign push = det_tvalid && det_tready_q;
  assign wr_bin_next = wr_bin_q + {4'd0, push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  // Full after this cycle's write, against the synchronized read pointer
  assign full_next = wr_gray_next == {~rd_gray_det_q[4:3], rd_gray_det_q[2:0]};

  always_ff @(posedge det_clk) begin
    if (push) begin
      storage_q[wr_bin_q[3:0]] <= {det_tlast, det_tuser, det_tdata};
    end
  end

  // The core reset as seen here clears the pointers synchronously, since the core side's pointer
  // synchronizer is held in reset meanwhile. It clears det_tready at once, so that no beat is taken
  // while the core side is in reset.
  assign det_clear = !det_core_rst_n;
  assign ready_rst_n = det_rst_n && det_core_rst_n;

  always_ff @(posedge det_clk or negedge det_rst_n) begin
    if (!det_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      rd_gray_det_q <= '0;
    end else if (det_clear) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      rd_gray_det_q <= '0;
    end else begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_gray_next;
      rd_gray_det_q <= rd_gray_sync;
    end
  end

  // After either reset det_tready waits two more edges, so that the first beat offered after a
  // release is refused and the read pointer seen here has settled
  always_ff @(posedge det_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      arm_q <= '0;
      det_tready_q <= 1'b0;
    end else begin
      arm_q <= {arm_q[0], 1'b1};
      det_tready_q <= arm_q[1] && !full_next;
    end
  end

  assign det_tready = det_tready_q;

  // Pointer crossings
  sync_2ff #(.WIDTH(5)) u_rd_sync (
    .clk   (det_clk),
    .rst_n (det_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  sync_2ff #(.WIDTH(5)) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  // Read side
  assign rd_bin_next = rd_bin_q + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      wr_gray_core_q <= '0;
    end else if (core_clear) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      wr_gray_core_q <= '0;
    end else begin
      wr_gray_core_q <= wr_gray_sync;
      if (rd_pop) begin
        rd_bin_q <= rd_bin_next;
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // The clear also masks the output at once, because the pointer synchronizer may capture a
  // detector-side reset one edge before the clear does.
  assign rd_valid = !core_clear && (wr_gray_core_q != rd_gray_q);
  assign rd_data = storage_q[rd_bin_q[3:0]];

endmodule
