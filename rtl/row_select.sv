// Window assembly from the line-buffer read words.
// Each bank holds one row of the window in its port-1 word (bytes 0 to 3)
// and, for a straddling window, the next word on port 0 (bytes 4 to 7). We
// take the four bytes from the byte offset in every bank, rotate the banks
// into row order, zero the pixels outside the frame and register the window.
module row_select (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][31:0] bank_p0_rdata,
  input  logic [3:0][31:0] bank_p1_rdata,

  input  logic             sel_valid,
  input  logic [1:0]       sel_offset,
  input  logic [3:0]       sel_row_in,
  input  logic [3:0]       sel_col_in,
  input  logic [3:0][1:0]  sel_bank,
  input  logic [5:0]       sel_phx,
  input  logic [5:0]       sel_phy,
  input  logic [15:0]      sel_jac,
  input  logic             sel_line_last,
  input  logic             sel_frame_first,

  output logic             win_valid,
  output logic [127:0]     win_pix,
  output logic [5:0]       win_phx,
  output logic [5:0]       win_phy,
  output logic [15:0]      win_jac,
  output logic             win_line_last,
  output logic             win_frame_first
);

  // Four pixels of each bank
  logic [3:0][63:0]      joined;
  logic [3:0][3:0][7:0]  bank_pix;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      joined[b] = {bank_p0_rdata[b], bank_p1_rdata[b]};
      for (int c = 0; c < 4; c++) begin
        bank_pix[b][c] = joined[b][8 * (c + int'(sel_offset)) +: 8];
      end
    end
  end

  // Row order and frame mask
  logic [3:0][3:0][7:0] window;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (sel_row_in[r] && sel_col_in[c]) begin
          window[r][c] = bank_pix[sel_bank[r]][c];
        end else begin
          window[r][c] = 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    win_pix <= window;
    win_phx <= sel_phx;
    win_phy <= sel_phy;
    win_jac <= sel_jac;
    win_line_last <= sel_line_last;
    win_frame_first <= sel_frame_first;
  end

endmodule
