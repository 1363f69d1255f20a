--- a/rtl/lb_arbiter.sv
+++ b/rtl/lb_arbiter.sv
@@ -2,19 +2,38 @@
 module lb_arbiter (
   input  logic clk,
   input  logic rst_n,
+  input  logic det_clear,
   input  logic wr_req,
+  input  logic wr_pad,
   input  logic issue_valid,
   input  logic issue_straddle,
   output logic wr_grant,
   output logic issue_hold
 );
 
-  // A ready write always takes port 0 of its bank. The straddling pixel
-  // needs port 0 of every bank, so it waits for that cycle. Both inputs
-  // are register outputs, which keeps grant and hold within one cycle.
-  // The clock and reset are unused in this revision and stay on the port
-  // list for a policy that keeps state.
-  assign wr_grant = wr_req;
-  assign issue_hold = wr_req & issue_valid & issue_straddle;
+  logic       conflict;
+  logic       force_write;
+  logic [1:0] wait_count_q;
+
+  // A ready write waits while the straddling pixel needs port 0, for three
+  // cycles at most, and then takes the port and holds the pixel. Pad words
+  // go at once because padding takes no beat and would only lose time. So
+  // does a write under the detector clear, which closes the input frame on
+  // this edge: the row count must move on the same edge.
+  assign conflict = issue_valid & issue_straddle;
+  assign force_write = (wait_count_q == 2'd3) | wr_pad | det_clear;
+  assign wr_grant = wr_req & (~conflict | force_write);
+  assign issue_hold = wr_grant & conflict;
+
+  // Wait count
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wait_count_q <= '0;
+    end else if (wr_req && !wr_grant) begin
+      wait_count_q <= wait_count_q + 2'd1;
+    end else begin
+      wait_count_q <= '0;
+    end
+  end
 
 endmodule
--- a/rtl/line_writer.sv
+++ b/rtl/line_writer.sv
@@ -21,6 +21,7 @@
   input  logic        out_frame_busy,
 
   output logic        wr_req,
+  output logic        wr_pad,
   output logic [1:0]  wr_bank,
   output logic [8:0]  wr_addr,
   output logic [31:0] wr_data,
@@ -105,8 +106,11 @@
   assign item_pixel = item_kind == ITEM_PIXEL;
 
   // Pop condition
+  // While a word waits for its port we go on packing the next one and stop
+  // only at the pixel that completes it, so the writer keeps pace with the
+  // detector through a wait of three cycles.
   assign word_slot_free = !wr_req_q || wr_grant;
-  assign pop_allowed = word_slot_free;
+  assign pop_allowed = word_slot_free || !item_pixel || pixel_drop || !item_completes_word;
   assign word_leaves = wr_req_q && wr_grant;
 
   // A frame start first closes an open frame, then waits for the output to finish. The item
@@ -313,6 +317,11 @@
   assign wr_addr = wr_addr_q;
   assign wr_data = wr_data_q;
 
+  // A bare copy of padding_q on a port would give that register the port's
+  // name in the netlist and break the flop-by-flop match with the frozen
+  // layout, so the pad flag goes out combined with the request.
+  assign wr_pad = padding_q && wr_req_q;
+
   assign rows_done = rows_done_q;
   assign in_frame_open = in_frame_open_q;
   assign writer_idle = !item_valid && !wr_req_q && !padding_q;
--- a/rtl/sdl_top.sv
+++ b/rtl/sdl_top.sv
@@ -133,6 +133,7 @@
   // Line writer
   logic [10:0] release_row;
   logic        wr_req;
+  logic        wr_pad;
   logic [1:0]  wr_bank;
   logic [8:0]  wr_addr;
   logic [31:0] wr_data;
@@ -157,6 +158,7 @@
     .release_row    (release_row),
     .out_frame_busy (out_frame_busy),
     .wr_req         (wr_req),
+    .wr_pad         (wr_pad),
     .wr_bank        (wr_bank),
     .wr_addr        (wr_addr),
     .wr_data        (wr_data),
@@ -338,7 +340,9 @@
   lb_arbiter u_lb_arbiter (
     .clk            (core_clk),
     .rst_n          (core_rst_sync_n),
+    .det_clear      (det_clear),
     .wr_req         (wr_req),
+    .wr_pad         (wr_pad),
     .issue_valid    (issue_valid),
     .issue_straddle (issue_straddle),
     .wr_grant       (wr_grant),
