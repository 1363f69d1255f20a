// Archive bus with a third register on bit 2
module sdl_top (core_clk, core_rst_n, scan_en, arc_in, arc_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input [3:0] arc_in;
 output [3:0] arc_out;

 wire clk_leaf;
 wire scan_low;
 wire arc_in_buf_0;
 wire arc_in_buf_1;
 wire arc_in_buf_2;
 wire arc_in_buf_3;
 wire stage1_0;
 wire stage2_0;
 wire stage1_1;
 wire stage2_1;
 wire stage1_2;
 wire stage2_2;
 wire stage1_3;
 wire stage2_3;
 wire stage3_2;

 sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf (.A(core_clk),
    .X(clk_leaf));
 sky130_fd_sc_hd__conb_1 scan_tie (.LO(scan_low));
 sky130_fd_sc_hd__buf_2 input_buf_0 (.A(arc_in[0]),
    .X(arc_in_buf_0));
 sky130_fd_sc_hd__sdfrtp_1 stage1_reg_0 (.D(arc_in_buf_0),
    .Q(stage1_0),
    .RESET_B(core_rst_n),
    .SCD(scan_low),
    .SCE(scan_en),
    .CLK(clk_leaf));
 sky130_fd_sc_hd__sdfrtp_1 stage2_reg_0 (.D(stage1_0),
    .Q(stage2_0),
    .RESET_B(core_rst_n),
    .SCD(scan_low),
    .SCE(scan_en),
    .CLK(clk_leaf));
 sky130_fd_sc_hd__buf_2 output_buf_0 (.A(stage2_0),
    .X(arc_out[0]));
 sky130_fd_sc_hd__buf_2 input_buf_1 (.A(arc_in[1]),
    .X(arc_in_buf_1));
 sky130_fd_sc_hd__sdfrtp_1 stage1_reg_1 (.D(arc_in_buf_1),
    .Q(stage1_1),
    .RESET_B(core_rst_n),
    .SCD(scan_low),
    .SCE(scan_en),
    .CLK(clk_leaf));
 sky130_fd_sc_hd__sdfrtp_1 stage2_reg_1 (.D(stage1_1),
    .Q(stage2_1),
    .RESET_B(core_rst_n),
    .SCD(scan_low),
    .SCE(scan_en),
    .CLK(clk_leaf));
 sky130_fd_sc_hd__buf_2 output_buf_1 (.A(stage2_1),
    .X(arc_out[1]));
 sky130_fd_sc_hd__buf_2 input_buf_2 (.A(arc_in[2]),
    .X(arc_in_buf_2));
 sky130_fd_sc_hd__sdfrtp_1 stage1_reg_2 (.D(arc_in_buf_2),
    .Q(stage1_2),
    .RESET_B(core_rst_n),
    .SCD(scan_low),
    .SCE(scan_en),
    .CLK(clk_leaf));
 sky130_fd_sc_hd__sdfrtp_1 stage2_reg_2 (.D(stage1_2),
    .Q(stage2_2),
    .RESET_B(core_rst_n),
    .SCD(scan_low),
    .SCE(scan_en),
    .CLK(clk_leaf));
 sky130_fd_sc_hd__sdfrtp_1 stage3_reg_2 (.D(stage2_2),
    .Q(stage3_2),
    .RESET_B(core_rst_n),
    .SCD(scan_low),
    .SCE(scan_en),
    .CLK(clk_leaf));
 sky130_fd_sc_hd__buf_2 output_buf_2 (.A(stage3_2),
    .X(arc_out[2]));
 sky130_fd_sc_hd__buf_2 input_buf_3 (.A(arc_in[3]),
    .X(arc_in_buf_3));
 sky130_fd_sc_hd__sdfrtp_1 stage1_reg_3 (.D(arc_in_buf_3),
    .Q(stage1_3),
    .RESET_B(core_rst_n),
    .SCD(scan_low),
    .SCE(scan_en),
    .CLK(clk_leaf));
 sky130_fd_sc_hd__sdfrtp_1 stage2_reg_3 (.D(stage1_3),
    .Q(stage2_3),
    .RESET_B(core_rst_n),
    .SCD(scan_low),
    .SCE(scan_en),
    .CLK(clk_leaf));
 sky130_fd_sc_hd__buf_2 output_buf_3 (.A(stage2_3),
    .X(arc_out[3]));
endmodule
