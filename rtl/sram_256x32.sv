// Hysteresis profile memory: 256 x 32, read-write port only
module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_q;

  // Macro, deselected in test mode; port 1 is not used
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en | test_mode),
    .web0   (~p0_we),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  (dout1)
  );

  always_ff @(posedge clk) begin
    read0_q <= p0_en & ~p0_we;
  end

  // Captured at the pins: read data arrive after the falling edge
  always_ff @(posedge clk) begin
    if (read0_q) begin
      p0_rdata <= dout0;
    end
  end

endmodule
