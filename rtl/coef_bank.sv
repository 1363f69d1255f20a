// Resampling coefficients and their phase lookup
//
// The table holds COEF_PHASES phases of four signed Q1.6 taps in flops
// without reset. Each byte has its own clock gate, opened only by a table
// write to its address, so the flops need no load-enable mux. Two read
// ports pick the taps of one phase each and register them.
module coef_bank #(
  parameter int COEF_PHASES = 32
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cfg_we,
  input  logic [1:0]  cfg_sel,
  input  logic [9:0]  cfg_addr,
  input  logic [7:0]  cfg_wdata,
  input  logic [5:0]  phx,
  input  logic [5:0]  phy,
  output logic [31:0] cx,
  output logic [31:0] cy
);

  logic [31:0] coef [COEF_PHASES];

  logic table_write;

  assign table_write = cfg_we && (cfg_sel == 2'd2);

  // Table flops, one gated clock a byte
  for (genvar p = 0; p < COEF_PHASES; p++) begin : phase
    for (genvar t = 0; t < 4; t++) begin : tap
      logic       write_en;
      logic       tap_clk;
      logic [7:0] value;

      assign write_en = table_write && (cfg_addr == 10'(4 * p + t));

      clock_gate u_gate (
        .clk     (clk),
        .en      (write_en),
        .test_en (scan_en),
        .gclk    (tap_clk)
      );

      always_ff @(posedge tap_clk) begin
        value <= cfg_wdata;
      end

      assign coef[p][8*t +: 8] = value;
    end
  end

  // Phase lookup
  // Codes from COEF_PHASES up never occur and select nothing.
  logic [31:0] cx_next;
  logic [31:0] cy_next;

  always_comb begin
    cx_next = '0;
    cy_next = '0;
    for (int p = 0; p < COEF_PHASES; p++) begin
      cx_next = cx_next | (coef[p] & {32{phx == 6'(p)}});
      cy_next = cy_next | (coef[p] & {32{phy == 6'(p)}});
    end
  end

  always_ff @(posedge clk) begin
    cx <= cx_next;
    cy <= cy_next;
  end

endmodule
