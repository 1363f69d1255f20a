// Archive bus pass-through with two register stages
module archive_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] arc_in,
  output logic [143:0] arc_out
);

  logic [143:0] stage1_q;
  logic [143:0] stage2_q;

  // West stage, placed by the input pins
  always_ff @(posedge clk or negedge rst_n) begin : u_stage1
    if (!rst_n) begin
      stage1_q <= '0;
    end else begin
      stage1_q <= arc_in;
    end
  end

  // East stage, placed by the output pins
  always_ff @(posedge clk or negedge rst_n) begin : u_stage2
    if (!rst_n) begin
      stage2_q <= '0;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign arc_out = stage2_q;

endmodule
