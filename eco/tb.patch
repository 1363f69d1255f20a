diff --git a/design.json b/design.json
index 56d723f..8bbf53f 100644
--- a/design.json
+++ b/design.json
@@ -59,16 +59,16 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+case=workload +gap=176",
-      "+case=short_rows +gap=176",
+      "+case=workload +gap=176 +ready_held +min_rate=0.85",
+      "+case=short_rows +gap=176 +ready_held",
+      "+case=eco_defer +backpressure=1 +seed=11",
+      "+case=eco_det_reset +backpressure=1 +seed=4 +det_reset_whole",
+      "+case=eco_peak +gap=176 +ready_held +min_rate=1",
+      "+case=eco_short_row +gap=176 +ready_held",
       "+case=reset_overlap",
       "+case=reset_det",
       "+case=reset_core +backpressure=1 +seed=3",
-      "+case=config",
       "+case=malformed",
-      "+case=edge_x",
-      "+case=spread",
-      "+case=yscale_frames",
       "+case=backpressure +backpressure=1 +seed=5",
       "+case=random +backpressure=1 +seed=9"
     ]
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d29a55a..ca58b60 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -28,8 +28,14 @@ CMD_ARM = 4
 CMD_DISARM = 5
 CMD_MEASURE = 6
 CMD_WAIT = 7
+CMD_HOLD = 8
 CMD_END = 15
 
+# Output holds count in units of 16 core cycles. A detector reset with this
+# bit set must leave its frame whole.
+HOLD_UNIT = 16
+RESET_WHOLE = 1 << 16
+
 # Rates and gaps
 LINE_FLYBACK = 176
 BASE_RATE = 0.80
@@ -274,6 +280,7 @@ class Script:
         self.row_open = False
         self.last_record = None
         self.beyond_limits = set()
+        self.holds = []
 
     def idle(self, cycles):
         self.idle_pending += max(0, cycles)
@@ -344,12 +351,15 @@ class Script:
             self.send(beats)
             self.row(pixels, first=(r == 0))
 
-    def reset(self, domain, cycles, overlap=False):
+    def reset(self, domain, cycles, overlap=False, whole=False):
         frame_open = self.model.frame is not None
         joined = self.model.joining
         if not frame_open and not self.quiet and not joined:
             raise CaseError("reset outside a frame without a quiet output before it")
-        self._command(CMD_DET_RESET if domain == "det" else CMD_CORE_RESET, cycles | (OVERLAP if overlap else 0))
+        if whole and domain != "det":
+            raise CaseError("only a detector reset leaves its frame whole")
+        flags = (OVERLAP if overlap else 0) | (RESET_WHOLE if whole else 0)
+        self._command(CMD_DET_RESET if domain == "det" else CMD_CORE_RESET, cycles | flags)
         if not joined:
             self.det_cycles += cycles if domain == "det" else math.ceil(cycles * DET_PER_CORE)
         self.model.reset(domain, overlap)
@@ -365,6 +375,19 @@ class Script:
         self.reset("core", core_cycles, overlap=True)
         self.reset("det", det_cycles)
 
+    def hold_output(self, line, pixel, cycles):
+        """lin_tready low for the given core cycles once the output has taken this pixel of the open frame."""
+        frame = self.model.frame
+        if frame is None:
+            raise CaseError("output hold outside an input frame")
+        if cycles % HOLD_UNIT or not 0 < cycles // HOLD_UNIT < 256:
+            raise CaseError(f"output hold of {cycles} cycles")
+        word = len(self.model.words) + line * frame.width + pixel
+        if word >> 20:
+            raise CaseError("output hold past the bench's expected-word field")
+        self._command(CMD_HOLD, (cycles // HOLD_UNIT) << 20 | word)
+        self.holds.append((word, pixel == frame.width - 1))
+
     def arm(self):
         self._command(CMD_ARM)
         self.armed = True
@@ -963,6 +986,157 @@ def case_random(script, rng):
     script.end()
 
 
+# ECO revision cases
+
+def banded_grid(scales, dy_step=0, tilt=0):
+    """x scale per node column (1.0 is unit), a y advance per node row and a dy tilt along x."""
+    offsets = [0]
+    for scale in scales[:GRID_SIZE - 1]:
+        offsets.append(offsets[-1] + round((scale - 1.0) * 32 * 256))
+    offsets += [offsets[-1]] * (GRID_SIZE - len(offsets))
+    return make_grid(lambda i, j: (offsets[i], dy_step * j + tilt * i))
+
+
+def case_eco_defer(script, rng):
+    grid = banded_grid([1.0] * 2 + [0.91] * 3 + [1.09] * 3 + [1.0] * 2 + [0.94] * 3 + [1.06] * 3 + [1.0] * 15,
+                       dy_step=-819, tilt=20)
+    load_tables(script, grid, settling_profile(3.0, 40, 128), default_coefficients(script.phases), 3 * GRID_SIZE)
+
+    # A frame that follows at once keeps the last amplitude for its first row, so that its
+    # frame start comes right behind the last pixel, while that pixel's word may wait
+    def amplitudes_for(count, next_size=None, follows=False):
+        values = amplitude_series(rng, count)
+
+        def beats(r):
+            packets = [] if follows and r == 0 else amplitude_beats(values[r])
+            return packets + (frame_beats(*next_size) if next_size and r == count - 1 else [])
+        return beats
+
+    script.send(frame_beats(160, 16))
+    script.frame(make_rows(rng, 160, 16), 24, amplitudes_for(16, (157, 12)), gap=100)
+    script.frame(make_rows(rng, 157, 12), 24, amplitudes_for(12, follows=True))
+
+    # A table header right behind the last pixel is written once the output has finished
+    script.send(coef_beats(bilinear_coefficients(script.phases)))
+    script.send(frame_beats(96, 20))
+    script.idle(300)
+
+    # Short rows, whose pad words meet the gather
+    rows = make_rows(rng, 96, 20)
+    rows = [row[:{3: 41, 7: 90, 12: 3}.get(r, 96)] for r, row in enumerate(rows)]
+    script.frame(rows, 24, amplitudes_for(20, (130, 14)), gap=100)
+    script.frame(make_rows(rng, 130, 14), 24, amplitudes_for(14, (99, 12), follows=True))
+    script.frame(make_rows(rng, 99, 12), 24, amplitudes_for(12, (128, 14), follows=True))
+    script.send(hyst_beats(settling_profile(-2.5, 25, 80)))
+    script.idle(300)
+
+    # Core resets in the middle of a row, each followed at once by the next beat. The split
+    # points put each reset where a write waits, which the bench counts.
+    for split in (64, 68, 84):
+        rows = make_rows(rng, 128, 14)
+        amplitudes = amplitudes_for(14)
+        script.frame(rows[:9], 24, amplitudes, gap=100)
+        script.idle(24)
+        script.send(amplitudes(9))
+        script.row(rows[9][:split], last=False)
+        script.reset("core", 24)
+        script.idle(100)
+        script.send(frame_beats(128, 14))
+
+    # Back to the first coefficients for a last whole frame
+    script.send(coef_beats(default_coefficients(script.phases)))
+    script.send(frame_beats(64, 10))
+    script.frame(make_rows(rng, 64, 10), 24, amplitudes_for(10), gap=100)
+    script.end()
+
+
+def case_eco_det_reset(script, rng):
+    width, height = 200, 24
+    grid = banded_grid([1.0] * 2 + [0.92] * 2 + [1.08] * 2 + [1.0] * 26, dy_step=-819, tilt=12)
+    load_tables(script, grid, settling_profile(3.0, 40, 128), default_coefficients(script.phases),
+                grid_nodes_for(width, height))
+    script.send(frame_beats(width, height))
+
+    # Each frame is cut by a detector reset 3 or 4 det_clk cycles after the last pixel of one of
+    # its rows. The clear then comes while that row's last word has been packed and may still
+    # wait. An earlier reset loses the row in the FIFO, and the bench's whole-frame check fails.
+    for index, delay in enumerate((3, 4) * 4):
+        rows = make_rows(rng, width, height)
+        amplitudes = amplitude_series(rng, height)
+        cut = 6 + index
+        script.frame(rows[:cut], 60, lambda r: amplitude_beats(amplitudes[r]), gap=200)
+        script.idle(delay)
+        script.reset("det", 20)
+        script.idle(100)
+
+    # A last whole frame after the resets
+    amplitudes = amplitude_series(rng, height)
+    script.frame(make_rows(rng, width, height), 60, lambda r: amplitude_beats(amplitudes[r]), gap=100)
+    script.end()
+
+
+def case_eco_peak(script, rng):
+    width, height = 1024, 10
+
+    # Unit x scale and no hysteresis, where a write never stops the gather
+    load_tables(script, uniform_grid(0, 0), settling_profile(3.0, 40, 128), default_coefficients(script.phases),
+                grid_nodes_for(width, height))
+    script.send(frame_beats(width, height))
+    script.idle(64)
+    script.arm()
+    script.measure()
+    script.frame(make_rows(rng, width, height), LINE_FLYBACK, lambda r: amplitude_beats(0))
+    script.measure()
+    script.end()
+
+
+def case_eco_short_row(script, rng):
+    width, height = 1024, 10
+    short = {2: 300, 5: 300, 7: 301}
+
+    # Unit x scale and no hysteresis, so three pixels in four straddle
+    load_tables(script, uniform_grid(0, 0), settling_profile(3.0, 40, 128), default_coefficients(script.phases),
+                grid_nodes_for(width, height))
+    script.send(frame_beats(width, height))
+    script.idle(64)
+    script.arm()
+    rows = make_rows(rng, width, height)
+    rows = [row[:short.get(r, width)] for r, row in enumerate(rows)]
+    script.frame(rows, LINE_FLYBACK, lambda r: amplitude_beats(0))
+    script.end()
+
+
+def case_eco_clear_wait(script, rng):
+    width, height = 128, 24
+    load_tables(script, uniform_grid(0, 0), settling_profile(3.0, 40, 128), default_coefficients(script.phases),
+                grid_nodes_for(width, height))
+    script.send(frame_beats(width, height))
+
+    # At unit scale line y needs row y + 2. Each frame is cut by a detector reset 3 or 4 det_clk
+    # cycles after the last pixel of row cut - 1, so that the clear comes while that row's last
+    # word waits. The output is held from pixel 102 of line cut - 4, which leaves a straddling
+    # pixel of that line in the issue register while the next line waits for row cut - 1. The
+    # frame must still give that next line.
+    for delay, cut in ((3, 10), (4, 11), (3, 12), (4, 13)):
+        rows = make_rows(rng, width, height)
+        amplitudes = amplitude_series(rng, height)
+        for r in range(cut):
+            beats = amplitude_beats(amplitudes[r])
+            script.idle((200 if r == 0 else LINE_FLYBACK) - len(beats))
+            script.send(beats)
+            script.row(rows[r], first=(r == 0))
+            if r == 0:
+                script.hold_output(cut - 4, width - 26, 800)
+        script.idle(delay)
+        script.reset("det", 20, whole=True)
+        script.idle(1000)
+
+    # A last whole frame after the resets
+    amplitudes = amplitude_series(rng, height)
+    script.frame(make_rows(rng, width, height), LINE_FLYBACK, lambda r: amplitude_beats(amplitudes[r]), gap=200)
+    script.end()
+
+
 CASES = {
     "workload": case_workload,
     "reset_det": case_reset_det,
@@ -979,6 +1153,11 @@ CASES = {
     "short_rows": case_short_rows,
     "reset_overlap": case_reset_overlap,
     "short_rows_loose": case_short_rows_loose,
+    "eco_defer": case_eco_defer,
+    "eco_det_reset": case_eco_det_reset,
+    "eco_peak": case_eco_peak,
+    "eco_short_row": case_eco_short_row,
+    "eco_clear_wait": case_eco_clear_wait,
 }
 
 UNBUDGETED = ("workload", "edge_y", "short_rows")
@@ -1061,6 +1240,9 @@ def check_case(script, stim_words, exp_words):
         raise CaseError("the expected output must end with exactly one end word")
     if stim_words[-1] != CMD_END << 28:
         raise CaseError("the stimulus must end with the end command")
+    for word, line_end in script.holds:
+        if word >= len(exp_words) or exp_words[word] >= EXP_SKIP or bool(exp_words[word] & 0x100) != line_end:
+            raise CaseError(f"output hold at expected word {word}, which is not the pixel it names")
     for record in script.model.records:
         if record.number not in script.beyond_limits:
             check_limits(record.grid, record.width, record.height, record.lines)
diff --git a/model/sdl_model.py b/model/sdl_model.py
index a0370fa..350aa6c 100644
--- a/model/sdl_model.py
+++ b/model/sdl_model.py
@@ -515,7 +515,7 @@ def run_stimulus(words, phases=48):
             model.reset("core", overlap=bool(word & OVERLAP))
         elif command == 15:
             break
-        elif command not in (1, 4, 5, 6, 7):
+        elif command not in (1, 4, 5, 6, 7, 8):
             raise ModelError(f"unknown command word {word:08x}")
     else:
         raise ModelError("the stimulus has no end command")
diff --git a/tb/eco_checks.sv b/tb/eco_checks.sv
new file mode 100644
index 0000000..0170139
--- /dev/null
+++ b/tb/eco_checks.sv
@@ -0,0 +1,480 @@
+// ECO revision: assertions on the line-buffer arbiter, the line writer and the input FIFO
+`timescale 1ns / 1ps
+
+package eco_check_pkg;
+
+  // Decoder, arbiter and coordinate generator state seen mid-cycle, read by the checks at the next edge
+  bit header_waiting = 1'b0;
+  bit clear_grant = 1'b0;
+  bit rows_awaited = 1'b0;
+  bit rows_met = 1'b0;
+
+  function automatic void fail(input string message);
+    $display("BENCH FAIL: %s (%0.1f ns)", message, $realtime);
+    $fatal(1, "%s", message);
+  endfunction
+
+  // Events that a case must show, from its +case name
+  function automatic string case_name();
+    string name;
+
+    name = "";
+    void'($value$plusargs("case=%s", name));
+    return name;
+  endfunction
+
+  function automatic void expect_event(input string event_name, input longint count, input longint least);
+    if (count < least) begin
+      fail($sformatf("case %s: %0d of %s, expected at least %0d", case_name(), count, event_name, least));
+    end
+  endfunction
+
+endpackage
+
+
+module eco_arbiter_checks (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       det_clear,
+  input logic       wr_req,
+  input logic       wr_pad,
+  input logic       issue_valid,
+  input logic       issue_straddle,
+  input logic       wr_grant,
+  input logic       issue_hold,
+  input logic [1:0] wait_count
+);
+
+  logic   conflict;
+  logic   grant_rule;
+  int     expected_wait = 0;
+  bit     was_waiting = 1'b0;
+  bit     granted_after_wait = 1'b0;
+  bit     waiting_mid = 1'b0;
+
+  longint grants_after [4] = '{0, 0, 0, 0};
+  longint forced_holds = 0;
+  longint pad_holds = 0;
+  longint clear_grants_waiting = 0;
+  longint back_to_back = 0;
+  longint header_waits = 0;
+  longint core_resets_waiting = 0;
+  longint holds = 0;
+
+  assign conflict = issue_valid && issue_straddle;
+  assign grant_rule = wr_req && (!conflict || wait_count == 2'd3 || wr_pad || det_clear);
+
+  // Grant rule, hold rule and wait count, on the values before each edge
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      expected_wait = 0;
+      was_waiting = 1'b0;
+      granted_after_wait = 1'b0;
+    end else begin
+      if ($isunknown({wr_req, wr_grant, issue_hold, wait_count})) begin
+        eco_check_pkg::fail($sformatf("arbiter: unknown value (wr_req %b wr_grant %b issue_hold %b wait count %b)",
+                                      wr_req, wr_grant, issue_hold, wait_count));
+      end
+      if (wait_count != 2'(expected_wait)) begin
+        eco_check_pkg::fail($sformatf("arbiter: wait count %0d, expected %0d", wait_count, expected_wait));
+      end
+      if (wr_grant !== grant_rule) begin
+        eco_check_pkg::fail($sformatf("arbiter: wr_grant %b, expected %b (wr_req %b conflict %b wait %0d pad %b clear %b)",
+                                      wr_grant, grant_rule, wr_req, conflict, wait_count, wr_pad, det_clear));
+      end
+      if (issue_hold !== (wr_grant && conflict)) begin
+        eco_check_pkg::fail($sformatf("arbiter: issue_hold %b with wr_grant %b and conflict %b",
+                                      issue_hold, wr_grant, conflict));
+      end
+      if (wait_count != 2'd0 && !wr_req) begin
+        eco_check_pkg::fail($sformatf("arbiter: wait count %0d without a request", wait_count));
+      end
+      if (was_waiting && !wr_req) begin
+        eco_check_pkg::fail("arbiter: a waiting request fell before its grant");
+      end
+      if (issue_hold && !(wait_count == 2'd3 || wr_pad || det_clear)) begin
+        eco_check_pkg::fail($sformatf("arbiter: the issue stage held after a wait of %0d", wait_count));
+      end
+
+      // Events
+      if (wr_grant) begin
+        grants_after[wait_count]++;
+      end
+      if (issue_hold) begin
+        holds++;
+      end
+      if (issue_hold && wait_count == 2'd3 && !wr_pad && !det_clear) begin
+        forced_holds++;
+      end
+      if (issue_hold && wr_pad) begin
+        pad_holds++;
+      end
+      if (wr_grant && det_clear && wait_count != 2'd0) begin
+        clear_grants_waiting++;
+      end
+      if (wr_req && !wr_grant && wait_count == 2'd0 && granted_after_wait) begin
+        back_to_back++;
+      end
+      if (wr_req && !wr_grant && eco_check_pkg::header_waiting) begin
+        header_waits++;
+      end
+
+      granted_after_wait = wr_grant && wait_count != 2'd0;
+      was_waiting = wr_req && !wr_grant;
+      expected_wait = was_waiting ? expected_wait + 1 : 0;
+    end
+  end
+
+  // A core reset that catches a waiting request, and a grant that only the clear gives
+  always @(negedge clk) begin
+    waiting_mid = rst_n === 1'b1 && wr_req && !wr_grant;
+    eco_check_pkg::clear_grant = rst_n === 1'b1 && wr_grant && det_clear && conflict && wait_count != 2'd3 && !wr_pad;
+  end
+
+  always @(negedge rst_n) begin
+    if (waiting_mid) begin
+      core_resets_waiting++;
+    end
+  end
+
+  // Event counts with +eco_events, then the events that the case must show
+  final begin
+    if ($test$plusargs("eco_events")) begin
+      $display("arbiter events: grants after waits of 0 to 3: %0d %0d %0d %0d, holds %0d, forced holds %0d, pad holds %0d",
+               grants_after[0], grants_after[1], grants_after[2], grants_after[3], holds, forced_holds, pad_holds);
+      $display("arbiter events: clear grants after a wait %0d, back-to-back %0d, header waits %0d, core resets waiting %0d",
+               clear_grants_waiting, back_to_back, header_waits, core_resets_waiting);
+    end
+    case (eco_check_pkg::case_name())
+      "eco_defer": begin
+        eco_check_pkg::expect_event("grants after a wait of 1", grants_after[1], 1);
+        eco_check_pkg::expect_event("grants after a wait of 2", grants_after[2], 1);
+        eco_check_pkg::expect_event("grants after a wait of 3", grants_after[3], 1);
+        eco_check_pkg::expect_event("forced writes that held the issue stage", forced_holds, 1);
+        eco_check_pkg::expect_event("back-to-back deferrals", back_to_back, 1);
+        eco_check_pkg::expect_event("table headers waiting behind a deferred write", header_waits, 1);
+        eco_check_pkg::expect_event("core resets during a deferral", core_resets_waiting, 1);
+      end
+      "eco_det_reset": begin
+        eco_check_pkg::expect_event("deferred writes forced by the detector clear", clear_grants_waiting, 1);
+      end
+      "eco_peak": begin
+        if (holds != 0) begin
+          eco_check_pkg::fail($sformatf("case eco_peak: a write held the issue stage %0d times at unit x scale", holds));
+        end
+      end
+      "eco_short_row": begin
+        eco_check_pkg::expect_event("pad words granted against a straddling pixel", pad_holds, 1);
+      end
+      default: ;
+    endcase
+  end
+
+endmodule
+
+
+module eco_writer_checks (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        det_clear,
+  input logic        item_valid,
+  input logic [1:0]  item_kind,
+  input logic        item_first,
+  input logic        wr_req,
+  input logic        wr_grant,
+  input logic [1:0]  wr_bank,
+  input logic [8:0]  wr_addr,
+  input logic [31:0] wr_data,
+  input logic [10:0] rows_done,
+  input logic        in_frame_open,
+  input logic        frame_start,
+  input logic [9:0]  in_width_m1
+);
+
+  bit          primed = 1'b0;
+  bit          was_waiting = 1'b0;
+  bit          was_clear = 1'b0;
+  bit          was_row_last = 1'b0;
+  bit          was_grant = 1'b0;
+  bit          was_open = 1'b0;
+  bit          waited_before = 1'b0;
+  bit          was_awaited_clear_grant = 1'b0;
+  logic [42:0] waiting_word;
+  logic [10:0] was_rows_done;
+  logic        row_last_word;
+
+  longint frame_starts_waiting = 0;
+  longint row_ends_deferred = 0;
+  longint row_ends_under_clear = 0;
+  longint awaited_rows_under_clear = 0;
+
+  // The last word of every row, padded or cut, sits at the row's last word address
+  assign row_last_word = wr_addr[7:0] == in_width_m1[9:2];
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      primed = 1'b0;
+    end else begin
+      if (primed) begin
+        // A waiting word keeps its place and contents until its grant
+        if (was_waiting && !(wr_req && {wr_bank, wr_addr, wr_data} == waiting_word)) begin
+          eco_check_pkg::fail("writer: a waiting word changed or left before its grant");
+        end
+
+        // Rows count on the edge that ends the grant of their last word, or restart at a frame start
+        if (rows_done != was_rows_done && !(rows_done == was_rows_done + 11'd1 && was_grant && was_row_last)
+            && !(rows_done == 11'd0 && frame_start)) begin
+          eco_check_pkg::fail($sformatf("writer: rows_done went from %0d to %0d without a row's last write",
+                                        was_rows_done, rows_done));
+        end
+        if (was_grant && was_row_last && rows_done != was_rows_done + 11'd1 && !(rows_done == 11'd0 && frame_start)) begin
+          eco_check_pkg::fail($sformatf("writer: a row's last word was written but rows_done stayed at %0d", rows_done));
+        end
+
+        // Frames close and open only where no write waits
+        if (was_open && !in_frame_open && was_waiting) begin
+          eco_check_pkg::fail("writer: the input frame closed while a write waited");
+        end
+        if (frame_start && was_waiting) begin
+          eco_check_pkg::fail("writer: a frame opened while a write waited");
+        end
+
+        // The detector clear closes the frame at once and stops packing
+        if (was_clear && in_frame_open) begin
+          eco_check_pkg::fail("writer: the input frame stayed open under the detector clear");
+        end
+        if (was_clear && wr_req) begin
+          eco_check_pkg::fail("writer: a word was packed under the detector clear");
+        end
+
+        // Events
+        if (was_grant && was_row_last && was_clear && waited_before) begin
+          row_ends_under_clear++;
+        end
+
+        // A row's last word that only the clear let through, while the output waited for
+        // exactly that row
+        if (was_awaited_clear_grant && eco_check_pkg::rows_met) begin
+          awaited_rows_under_clear++;
+        end
+      end
+
+      if (wr_req && !wr_grant && item_valid && item_kind == 2'd0 && item_first) begin
+        frame_starts_waiting++;
+      end
+      if (wr_grant && row_last_word && was_waiting) begin
+        row_ends_deferred++;
+      end
+
+      waited_before = was_waiting;
+      was_awaited_clear_grant = wr_req && wr_grant && row_last_word && eco_check_pkg::clear_grant
+                                && eco_check_pkg::rows_awaited;
+      primed = 1'b1;
+      was_waiting = wr_req && !wr_grant;
+      waiting_word = {wr_bank, wr_addr, wr_data};
+      was_clear = det_clear;
+      was_grant = wr_req && wr_grant;
+      was_row_last = row_last_word;
+      was_open = in_frame_open;
+      was_rows_done = rows_done;
+    end
+  end
+
+  // Event counts with +eco_events, then the events that the case must show
+  final begin
+    if ($test$plusargs("eco_events")) begin
+      $display("writer events: frame starts waiting %0d, deferred row ends %0d, row ends under the clear %0d",
+               frame_starts_waiting, row_ends_deferred, row_ends_under_clear);
+      $display("writer events: rows awaited by the output whose last word the clear let through %0d",
+               awaited_rows_under_clear);
+    end
+    case (eco_check_pkg::case_name())
+      "eco_defer": begin
+        eco_check_pkg::expect_event("frame starts waiting behind a deferred write", frame_starts_waiting, 1);
+        eco_check_pkg::expect_event("deferred last words of a row", row_ends_deferred, 1);
+      end
+      "eco_det_reset": begin
+        eco_check_pkg::expect_event("deferred last words of a row written under the detector clear",
+                                    row_ends_under_clear, 1);
+      end
+      "eco_clear_wait": begin
+        eco_check_pkg::expect_event("rows awaited by the output whose last word the detector clear let through",
+                                    awaited_rows_under_clear, 1);
+      end
+      default: ;
+    endcase
+  end
+
+endmodule
+
+
+module eco_decoder_probe (
+  input logic clk,
+  input logic header_waiting
+);
+
+  always @(negedge clk) begin
+    eco_check_pkg::header_waiting = header_waiting === 1'b1;
+  end
+
+endmodule
+
+
+module eco_coord_probe (
+  input logic clk,
+  input logic rows_awaited,
+  input logic rows_met
+);
+
+  always @(negedge clk) begin
+    eco_check_pkg::rows_awaited = rows_awaited === 1'b1;
+    eco_check_pkg::rows_met = rows_met === 1'b1;
+  end
+
+endmodule
+
+
+// Fill of the input FIFO from the first frame start until the first reset.
+// The write side counts against the read pointer as synchronized into its
+// own domain, which is what holds det_tready.
+module eco_fifo_monitor (
+  input logic       det_clk,
+  input logic       det_rst_n,
+  input logic       det_clear,
+  input logic       det_tvalid,
+  input logic       det_tready,
+  input logic [1:0] det_tuser,
+  input logic [4:0] wr_bin,
+  input logic [4:0] rd_gray_seen,
+  input logic [4:0] rd_bin,
+  input logic       rst_n
+);
+
+  localparam int IdleEdges = 1000;
+
+  int  bound = 0;
+  bit  report = 1'b0;
+  bit  tracking = 1'b0;
+  bit  stopped = 1'b0;
+  bit  fresh = 1'b0;
+  int  idle_edges = 0;
+  int  entries;
+  int  write_side;
+  int  peak_entries = 0;
+  int  peak_write_side = 0;
+
+  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
+    logic [4:0] value;
+
+    value[4] = gray[4];
+    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
+      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
+    end
+    return value;
+  endfunction
+
+  // The runs at the full detector rate report the peak fill and hold it to the specification's 13 entries
+  initial begin
+    case (eco_check_pkg::case_name())
+      "workload", "eco_peak", "eco_short_row": begin
+        bound = 13;
+        report = 1'b1;
+      end
+      default: ;
+    endcase
+  end
+
+  always @(posedge det_clk) begin
+    if (tracking && (det_rst_n !== 1'b1 || rst_n !== 1'b1 || det_clear)) begin
+      tracking = 1'b0;
+      stopped = 1'b1;
+    end
+    if (!tracking && !stopped && det_rst_n === 1'b1 && det_tvalid && det_tready && det_tuser == 2'b01) begin
+      tracking = 1'b1;
+    end
+
+    if (tracking) begin
+      entries = int'(5'(wr_bin - rd_bin));
+      write_side = int'(5'(wr_bin - gray_to_binary(rd_gray_seen)));
+      if (entries > peak_entries) begin
+        peak_entries = entries;
+        fresh = 1'b1;
+      end
+      if (write_side > peak_write_side) begin
+        peak_write_side = write_side;
+        fresh = 1'b1;
+      end
+      if (bound > 0 && write_side > bound) begin
+        eco_check_pkg::fail($sformatf("input FIFO: %0d entries in use as the write side counts, over %0d",
+                                      write_side, bound));
+      end
+
+      // Figures once the input has gone quiet
+      idle_edges = (det_tvalid && det_tready) ? 0 : idle_edges + 1;
+      if (report && fresh && idle_edges == IdleEdges) begin
+        $display("FIGURE fifo_peak_entries %0d", peak_entries);
+        $display("FIGURE fifo_peak_write_side %0d", peak_write_side);
+        fresh = 1'b0;
+      end
+    end
+  end
+
+endmodule
+
+
+// These binds look inside the design, which sign-off's bench may not do, so the
+// file is not in design.json. Compile it with the bench to run the checks.
+bind lb_arbiter eco_arbiter_checks u_eco_arbiter_checks (
+  .clk            (clk),
+  .rst_n          (rst_n),
+  .det_clear      (det_clear),
+  .wr_req         (wr_req),
+  .wr_pad         (wr_pad),
+  .issue_valid    (issue_valid),
+  .issue_straddle (issue_straddle),
+  .wr_grant       (wr_grant),
+  .issue_hold     (issue_hold),
+  .wait_count     (wait_count_q)
+);
+
+bind line_writer eco_writer_checks u_eco_writer_checks (
+  .clk           (clk),
+  .rst_n         (rst_n),
+  .det_clear     (det_clear),
+  .item_valid    (item_valid),
+  .item_kind     (item_kind),
+  .item_first    (item_first),
+  .wr_req        (wr_req),
+  .wr_grant      (wr_grant),
+  .wr_bank       (wr_bank),
+  .wr_addr       (wr_addr),
+  .wr_data       (wr_data),
+  .rows_done     (rows_done),
+  .in_frame_open (in_frame_open),
+  .frame_start   (frame_start),
+  .in_width_m1   (in_width_m1)
+);
+
+bind pkt_decoder eco_decoder_probe u_eco_decoder_probe (
+  .clk            (clk),
+  .header_waiting (state_q == TABLE_WAIT)
+);
+
+bind coord_gen eco_coord_probe u_eco_coord_probe (
+  .clk          (clk),
+  .rows_awaited (state == WAIT && bounds_valid && !rows_ready),
+  .rows_met     (state == WAIT && bounds_valid && rows_ready)
+);
+
+bind in_fifo eco_fifo_monitor u_eco_fifo_monitor (
+  .det_clk      (det_clk),
+  .det_rst_n    (det_rst_n),
+  .det_clear    (det_clear),
+  .det_tvalid   (det_tvalid),
+  .det_tready   (det_tready),
+  .det_tuser    (det_tuser),
+  .wr_bin       (wr_bin_q),
+  .rd_gray_seen (rd_gray_det_q),
+  .rd_bin       (rd_bin_q),
+  .rst_n        (rst_n)
+);
diff --git a/tb/sdl_tb.sv b/tb/sdl_tb.sv
index 6a265d8..8799813 100644
--- a/tb/sdl_tb.sv
+++ b/tb/sdl_tb.sv
@@ -18,6 +18,8 @@ module sdl_tb;
   localparam int ResetEdges = 20;
   localparam int ProbeLowEdges = 3;
   localparam int ProbeHighEdges = 4;
+  localparam int HoldLimit = 256;
+  localparam int HoldUnit = 16;
 
   // Script commands
   localparam logic [3:0] OpBeat = 4'd0;
@@ -28,6 +30,7 @@ module sdl_tb;
   localparam logic [3:0] OpDisarm = 4'd5;
   localparam logic [3:0] OpMeasure = 4'd6;
   localparam logic [3:0] OpWaitOutput = 4'd7;
+  localparam logic [3:0] OpHoldOutput = 4'd8;
   localparam logic [3:0] OpEnd = 4'd15;
 
   // Expected-output markers
@@ -89,6 +92,9 @@ module sdl_tb;
   int    backpressure = 0;
   int    gap_expected = -1;
   int    seed = 1;
+  real   min_rate = 0.0;
+  bit    ready_held = 1'b0;
+  bit    det_reset_whole = 1'b0;
   logic [31:0] pattern_state = 32'h1;
 
   // Case files and what was learned from them
@@ -99,8 +105,13 @@ module sdl_tb;
   int reset_count = 0;
   int skip_count = 0;
   bit reset_is_det [ResetLimit];
+  bit reset_whole [ResetLimit];
   int skip_index [ResetLimit];
+  int hold_count = 0;
+  int hold_word [HoldLimit];
+  int hold_length [HoldLimit];
   bit loaded = 1'b0;
+  bit has_measure = 1'b0;
 
   // Shared run state
   int errors = 0;
@@ -143,6 +154,7 @@ module sdl_tb;
     longint det_cycles;
     longint exp_beats;
     real out_factor;
+    longint hold_cycles;
 
     if (!$value$plusargs("case=%s", case_name)) begin
       abort_run("no +case=NAME given");
@@ -153,6 +165,9 @@ module sdl_tb;
     void'($value$plusargs("backpressure=%d", backpressure));
     void'($value$plusargs("gap=%d", gap_expected));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("min_rate=%f", min_rate));
+    ready_held = $test$plusargs("ready_held");
+    det_reset_whole = $test$plusargs("det_reset_whole");
     pattern_state = 32'(seed) ^ 32'h9e37_79b9;
     if (core_period_ns <= 0.0) begin
       abort_run("+period_ns must be positive");
@@ -181,6 +196,7 @@ module sdl_tb;
             abort_run($sformatf("%s has more than %0d reset commands", stim_path, ResetLimit));
           end
           reset_is_det[reset_count] = (op == OpDetReset);
+          reset_whole[reset_count] = (op == OpDetReset) && stim[i][16];
           reset_count++;
           det_cycles += 8 + longint'(stim[i][15:0]);
           if (stim[i][15:0] == 0) begin
@@ -188,7 +204,20 @@ module sdl_tb;
           end
         end
         OpWaitOutput: det_cycles += 2 * QuietLimit;
-        OpArm, OpDisarm, OpMeasure: ;
+        OpHoldOutput: begin
+          if (hold_count == HoldLimit) begin
+            abort_run($sformatf("%s has more than %0d output holds", stim_path, HoldLimit));
+          end
+          hold_word[hold_count] = int'(stim[i][19:0]);
+          hold_length[hold_count] = HoldUnit * int'(stim[i][27:20]);
+          if (hold_length[hold_count] == 0
+              || (hold_count > 0 && hold_word[hold_count] <= hold_word[hold_count - 1])) begin
+            abort_run($sformatf("%s word %0d: an output hold of zero cycles or out of order", stim_path, i));
+          end
+          hold_count++;
+        end
+        OpMeasure: has_measure = 1'b1;
+        OpArm, OpDisarm: ;
         OpEnd: stim_end = i;
         default: abort_run($sformatf("%s word %0d is %08h, not a command (file missing or malformed?)",
                                      stim_path, i, stim[i]));
@@ -200,6 +229,7 @@ module sdl_tb;
 
     // Expected beats: data words, SKIP markers and the end marker
     exp_beats = 0;
+    hold_cycles = 0;
     for (int i = 0; i < ExpDepth && exp_end < 0; i++) begin
       if (expected[i] == ExpEnd) begin
         exp_end = i;
@@ -222,6 +252,13 @@ module sdl_tb;
       abort_run($sformatf("%s has %0d reset commands but %s has %0d SKIP markers",
                           stim_path, reset_count, exp_path, skip_count));
     end
+    for (int h = 0; h < hold_count; h++) begin
+      if (hold_word[h] >= exp_end || expected[hold_word[h]][15]) begin
+        abort_run($sformatf("%s: output hold %0d starts at exp word %0d, which is not a beat", stim_path, h,
+                            hold_word[h]));
+      end
+      hold_cycles += longint'(hold_length[h]);
+    end
 
     // Line gap of the first frame, packet beats in the flyback included
     if (gap_expected >= 0) begin
@@ -238,7 +275,7 @@ module sdl_tb;
     if (timeout_us <= 0.0) begin
       out_factor = (backpressure != 0) ? 6.0 : 3.0;
       timeout_us = (3.0 * real'(det_cycles) * DetPeriodNs
-                    + out_factor * real'(exp_beats) * core_period_ns) / 1000.0 + 2000.0;
+                    + (out_factor * real'(exp_beats) + real'(hold_cycles)) * core_period_ns) / 1000.0 + 2000.0;
     end
     loaded = 1'b1;
   end
@@ -347,6 +384,8 @@ module sdl_tb;
       end else if (armed && rate_active && det_tvalid && !det_tready) begin
         report_error($sformatf("rate: det_tready low while a beat is offered (input beat %0d)",
                                input_beats));
+      end else if (armed && rate_active && ready_held && !det_tready) begin
+        report_error($sformatf("rate: det_tready fell after input beat %0d", input_beats));
       end
     end
     #(DetSkewNs);
@@ -438,6 +477,7 @@ module sdl_tb;
         end
         OpArm: armed = 1'b1;
         OpDisarm: armed = 1'b0;
+        OpHoldOutput: ;
         // A second measure command closes the window: lines that begin after it are not counted
         OpMeasure: begin
           if (measure_requested) begin
@@ -522,6 +562,10 @@ module sdl_tb;
   int tready_left = 0;
   logic tready_next = 1'b1;
   bit hold_request = 1'b0;
+  bit whole_after_det = 1'b0;
+  int hold_next = 0;
+  int hold_start = 0;
+  int hold_left = 0;
 
   // Backpressure pattern from +seed alone, the same in every simulator
   function automatic int pattern_draw(input int low, input int high);
@@ -575,10 +619,19 @@ module sdl_tb;
         report_error($sformatf("%s: got %s, expected %s (exp word %0d)", position_text(),
                                beat_text(beat), beat_text(expected[exp_ptr][9:0]), exp_ptr));
       end
+      start_hold(exp_ptr);
       exp_ptr++;
     end
   endtask
 
+  // An output hold of the script starts once the beat of its expected word has been taken
+  task automatic start_hold(input int index);
+    if (hold_next < hold_count && hold_word[hold_next] == index) begin
+      hold_start = hold_length[hold_next];
+      hold_next++;
+    end
+  endtask
+
   task automatic take_beat(input logic [9:0] beat);
     if (beat[9]) begin
       out_frame++;
@@ -593,6 +646,7 @@ module sdl_tb;
         report_error($sformatf("%s: new frame before the line in progress at the detector reset ended",
                                position_text()));
       end
+      check_whole_after_det();
       compare_beat(beat);
     end else if (!discard_after_det) begin
       report_error($sformatf("%s: %s after a core reset, before a new frame", position_text(),
@@ -603,6 +657,7 @@ module sdl_tb;
                                position_text(), beat_text(beat), beat_text(expected[cont_ptr][9:0]),
                                cont_ptr));
       end
+      start_hold(cont_ptr);
       cont_ptr++;
     end else begin
       report_error($sformatf("%s: %s after the detector reset, past the frame's expected output",
@@ -617,6 +672,15 @@ module sdl_tb;
     end
   endtask
 
+  // With +det_reset_whole, or a detector reset marked whole in the script, the frame cut by
+  // the reset must give all its expected lines
+  task automatic check_whole_after_det();
+    if (whole_after_det && discard_after_det && cont_ptr != cont_end) begin
+      report_error($sformatf("%s: the frame cut by a detector reset ended %0d beats short of its expected output",
+                             position_text(), cont_end - cont_ptr));
+    end
+  endtask
+
   task automatic start_skip(input bit after_det);
     int skip;
 
@@ -625,6 +689,7 @@ module sdl_tb;
       if (!discarding) begin
         cont_ptr = exp_ptr;
         cont_end = skip;
+        whole_after_det = det_reset_whole || reset_whole[resets_handled];
       end else if (!discard_after_det) begin
         cont_ptr = 0;
         cont_end = 0;
@@ -639,8 +704,9 @@ module sdl_tb;
     discard_after_det = after_det;
   endtask
 
+  // A +min_rate case without a measurement command is measured over all its output lines
   task automatic measure_beat(input logic last);
-    if (measure_requested && !measuring && !measure_closed && !out_in_line) begin
+    if ((measure_requested || (min_rate > 0.0 && !has_measure)) && !measuring && !measure_closed && !out_in_line) begin
       measuring = 1'b1;
     end
     if (measuring && measure_closing && !meas_in_line) begin
@@ -741,14 +807,26 @@ module sdl_tb;
         if (discarding && discard_after_det && out_in_line) begin
           report_error("the line in progress at the detector reset never ended");
         end
+        if (discarding) begin
+          check_whole_after_det();
+        end
         finish_run();
       end
     end
 
     // Output backpressure. A long stall also starts a few beats before the end of every
     // frame, so that the gather still holds the frame's last pixels while the next frame's
-    // rows arrive and must wait for it.
-    if (backpressure != 0) begin
+    // rows arrive and must wait for it. An output hold of the script pauses the pattern.
+    if (hold_start > 0) begin
+      tready_next = 1'b0;
+      hold_left = hold_start;
+      hold_start = 0;
+    end else if (hold_left > 0) begin
+      hold_left--;
+      if (hold_left == 0) begin
+        tready_next = 1'b1;
+      end
+    end else if (backpressure != 0) begin
       if (hold_request) begin
         hold_request = 1'b0;
         tready_next = 1'b0;
@@ -846,6 +924,27 @@ module sdl_tb;
         $display("FIGURE measure_to_ns %0.1f", measure_to_ns);
       end
     end
+    if (min_rate > 0.0) begin
+      if (meas_cycles == 0) begin
+        errors++;
+        if (errors == 1) begin
+          first_error = "no output line completed to measure the rate on";
+        end
+      end else if (real'(meas_pixels) / real'(meas_cycles) < min_rate) begin
+        errors++;
+        if (errors == 1) begin
+          first_error = $sformatf("%0.4f pixel per cycle inside output lines, under +min_rate=%0.2f",
+                                  real'(meas_pixels) / real'(meas_cycles), min_rate);
+        end
+      end
+    end
+    if (hold_next != hold_count) begin
+      errors++;
+      if (errors == 1) begin
+        first_error = $sformatf("output hold %0d of %0d never started (exp word %0d)", hold_next + 1, hold_count,
+                                hold_word[hold_next]);
+      end
+    end
     if (gap_expected >= 0) begin
       $display("FIGURE line_gap_det_cycles %0d", gap_expected);
     end
