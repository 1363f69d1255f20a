// Line-buffer port-0 arbiter: line writes against straddling gather reads
module lb_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic wr_req,
  input  logic issue_valid,
  input  logic issue_straddle,
  output logic wr_grant,
  output logic issue_hold
);

  // A ready write always takes port 0 of its bank. The straddling pixel
  // needs port 0 of every bank, so it waits for that cycle. Both inputs
  // are register outputs, which keeps grant and hold within one cycle.
  // The clock and reset are unused in this revision and stay on the port
  // list for a policy that keeps state.
  assign wr_grant = wr_req;
  assign issue_hold = wr_req & issue_valid & issue_straddle;

endmodule
