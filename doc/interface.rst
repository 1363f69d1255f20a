crookston-sdl interface
=======================

This is what is seen at the ports and at the architectural registers of
``sdl_top``, written so that a testbench can be built from it alone. The
function and arithmetic are in the specification (``doc/plan.rst``).

Ports
-----

=================  ===  =====  ========  ====  ====================================
port               dir  width  clock     edge  function
=================  ===  =====  ========  ====  ====================================
det_tdata          in   8      det_clk   W     source pixel or packet byte
det_tuser          in   2      det_clk   W     beat kind (see below)
det_tlast          in   1      det_clk   W     end of row or packet
det_tvalid         in   1      det_clk   W     beat offered
det_tready         out  1      det_clk   W     beat accepted when high with tvalid
lin_tdata          out  8      core_clk  E     linearized pixel
lin_tuser          out  1      core_clk  E     first pixel of a frame
lin_tlast          out  1      core_clk  E     last pixel of a line
lin_tvalid         out  1      core_clk  E     pixel offered
lin_tready         in   1      core_clk  E     pixel taken when high with tvalid
arc_in             in   144    core_clk  W     archive bus in
arc_out            out  144    core_clk  E     archive bus, two cycles later
core_clk           in   1      -         S     core clock, 90 MHz
det_clk            in   1      -         S     detector clock, 72 MHz
core_rst_n         in   1      async     S     core reset, active low
det_rst_n          in   1      async     S     detector reset, active low
scan_en            in   1      -         S     scan shift enable
test_mode          in   1      -         S     test mode: reset bypass, SRAMs off
scan_in            in   8      -         S     chain inputs
scan_out           out  8      -         S     chain outputs (0 in functional mode)
=================  ===  =====  ========  ====  ====================================

Input budgets count from the mean clock arrival at the registers: the
detector stream 6.0 ns in and out, the linearized stream 4.0 ns in and out,
the archive bus 6.1 ns in and 5.0 ns out. Scan ports have 10 ns each way at
50 ns. Every input is driven by sky130_fd_sc_hd__buf_4 and every output drives
20 fF.

Streams
-------

Both streams follow AXI4-Stream: a beat transfers on a rising edge where
``tvalid`` and ``tready`` are both high, and a source holds its beat until it
transfers. ``det_tready`` may fall without a beat being offered.

=========  ======================================================
det_tuser  beat
=========  ======================================================
2'b00      pixel
2'b01      first pixel of a frame
2'b11      header byte of a configuration packet
2'b10      later byte of a configuration packet
=========  ======================================================

Packet kinds, payloads and table layouts are in the specification's
Configuration packets section. ``lin_tuser`` marks the first pixel of an
output frame and ``lin_tlast`` the last pixel of each output line. An output
frame has H lines of W pixels each (the output set), unless it was ended
short.

The testbench compares the sequence of output beats (``lin_tdata``,
``lin_tuser``, ``lin_tlast``) with the reference model. Latency is not
specified; only the order and values of beats are.

Rates
-----

=============================================  =================================
condition                                      guaranteed
=============================================  =================================
rows of W_in pixels (W_in up to 1,024) at one  ``det_tready`` never falls
per det_clk cycle, line flyback gap >= 176     (tables within limits, lin_tready
det_clk cycles, frame gap per the              high, no table packet waiting)
specification; a short row of n pixels
followed by a gap of at least 176 + W_in - n
cycles, so that the next row starts no
earlier than after a whole row
sustained rate inside output lines, base       >= 0.80 pixel per core cycle
sustained rate inside output lines, ECO        >= 0.85 pixel per core cycle
archive bus                                    arc_out(t) = arc_in(t - 2 cycles)
=============================================  =================================

Resets
------

Both resets are asserted asynchronously and must stay low at least 8 cycles
of the slower clock. Clocks run during reset.

=========================  =============================================================
event                      seen at the ports
=========================  =============================================================
det_rst_n low              ``det_tready`` low at once. The decoder, the writer's packing
                           state and the open input frame are cleared. Beats accepted
                           but not yet processed are discarded: those in the input
                           FIFO, in the decoder's item register and in the writer's
                           partly packed word, at most the last 20 accepted. A short
                           row whose padding has not finished is discarded with them.
                           The output sends every line whose rows have all arrived,
                           then ends the frame. ``arc_out`` is unaffected.
core_rst_n low             ``lin_tvalid``, ``arc_out`` and ``det_tready`` low at once;
                           the output frame is abandoned. The core reset reaches the
                           detector domain through a reset synchronizer of its own,
                           so no beat is taken while the core side is in reset.
either released            ``det_tready`` stays low until both domains have left reset,
                           in either order: it rises no earlier than the third and no
                           later than the fourth det_clk edge after the later release
                           reaches the detector domain. With two synchronizer stages
                           it is low at the first five det_clk edges after the later
                           release. A beat offered in the first cycle after a release
                           is therefore not taken and must be held by the source.
first beats after reset    discarded until a frame start (2'b01) or a packet header
                           (2'b11); a packet cut by the reset is never parsed.
core_clk side after        ``lin_tvalid`` stays low until a new frame has been
core reset                 received. ``arc_out`` is 0 until the fourth core_clk edge
                           after ``core_rst_n`` rises (the fifth if the synchronizer
                           takes one more) and follows ``arc_in`` two cycles late from
                           that edge on.
=========================  =============================================================

What survives: tables in SRAM and the coefficients survive both resets.
Frame registers and amplitudes survive a detector reset and return to their
defaults (width and height 1,024, amplitudes 0) on a core reset.

Where requests meet
-------------------

============================================  =====================================================
case                                          outcome
============================================  =====================================================
line write and gather read on port 0 of       base: the write takes the port in the cycle it is ready
one bank                                      and the straddling pixel is held one cycle. ECO: the
                                              write waits up to three cycles while the issue stage
                                              needs the port, then is forced. Output values are the
                                              same; only the rate differs.
table packet and a frame                      a table header inside an open input frame discards the
                                              packet whole. Between frames it waits until the output
                                              has sent the previous frame's last pixel, then writes;
                                              the last output lines use the old table.
frame register packet and a frame             takes effect at the next input frame start; the rest of
                                              the current frame, input and output, keeps the old set.
line amplitude and its row                    a row takes the last amplitude received before its first
                                              pixel. An amplitude received inside a row applies to the
                                              next row.
line amplitude and the previous frame         an amplitude received in the flyback after a frame is held
                                              pending, so lines of the previous frame still to be sent
                                              keep their amplitudes.
frame start inside a frame                    closes the open frame short (partial row discarded); the
                                              output sends every line whose rows have all arrived and
                                              ends that frame, and the new frame starts once the output
                                              has finished.
reset against a transfer                      see Resets. A beat is never half-taken: it either
                                              transfers before the reset or is refused.
two beats of one row                          order kept; beats past the width are dropped, a short row
                                              is padded with its last pixel.
============================================  =====================================================

Architectural registers
-----------------------

There is no register bus. The state that packets set:

=====================  =======  =====================  ======================================
register               width    reset (core)           written by
=====================  =======  =====================  ======================================
shadow width-1         10       1023                   kind 0x02
shadow height-1        10       1023                   kind 0x02
input set              2 x 10   1023, 1023             shadow, at input frame start
output set             2 x 10   1023, 1023             input set, at output frame start
pending amplitude      8        0                      kind 0x01
slot amplitude 0 .. 7  8 each   0                      pending, at each row's first pixel
coefficients           P x 32   none (undefined)       kind 0x05
grid, hysteresis       SRAM     none (undefined)       kinds 0x03, 0x04
=====================  =======  =====================  ======================================

ECO revision
------------

The ECO revision (variant ``eco``) has the same ports, stream formats, output
values and reset behavior at the ports as the base, and every rule above holds
for it. It differs in the cycle in which a packed word takes port 0 of its
bank, and so in the rate, in the input FIFO's fill and in the cycle in which a
row counts as complete. The specification's ECO revision section derives the
rate and the FIFO depth.

At the ports a testbench sees the same output beats as in the base, and the
ECO's rate from Rates. ``det_tready`` stays high under the conditions given
there, short rows included (a short row of n pixels followed by a gap of
at least 176 + W_in - n cycles). Latency stays unspecified, so
everything else that differs is seen only at the arbiter.

Observed signals
~~~~~~~~~~~~~~~~

The arbiter's ports carry the whole policy. All are ``core_clk`` signals of
the instance ``u_lb_arbiter`` in ``sdl_top``, and values below are those just
before the rising edge that ends cycle n.

==============  =====  ===  ==================================================
signal          width  dir  meaning
==============  =====  ===  ==================================================
wr_req          1      in   a packed word waits for port 0 (the writer's
                            request register ``u_line_writer.wr_req_q``)
wr_pad          1      in   a word waits while the writer pads a short row
                            (``u_line_writer.padding_q & wr_req``)
det_clear       1      in   detector clear seen by the core domain
                            (output of ``u_det_clear_sync``)
issue_valid     1      in   the issue register holds a pixel
issue_straddle  1      in   that pixel's window straddles two words, so it
                            reads port 0 of every bank
wr_grant        1      out  the word is written in this cycle
issue_hold      1      out  the issue register keeps its pixel in this cycle
wait_count_q    2      reg  cycles that the present request has waited
==============  =====  ===  ==================================================

Grant rule
~~~~~~~~~~

With ``conflict = issue_valid & issue_straddle``, in every cycle::

    wr_grant   = wr_req & (~conflict | wait_count_q == 3 | wr_pad | det_clear)
    issue_hold = wr_grant & conflict

``wait_count_q`` is 0 after a core reset. At each rising edge it is
incremented when ``wr_req & ~wr_grant`` and otherwise set to 0. ``wr_req``
stays high until its word is granted, and it is high again in the next cycle
only if a new word was packed in the grant cycle. A conflict is counted
whether or not the pixel has an output credit, so with ``lin_tready`` low a
write still waits three cycles before it is forced.

These follow and can be asserted as they stand:

- A request first seen in cycle n is granted in one of cycles n to n + 3.
- ``wait_count_q`` is nonzero only while ``wr_req`` is high, and never passes 3.
- ``wr_req & ~wr_grant`` implies ``conflict & ~wr_pad & ~det_clear`` and
  ``wait_count_q < 3``.
- ``issue_hold`` implies ``wait_count_q == 3 | wr_pad | det_clear``, and
  every cycle with ``issue_hold`` high is the grant cycle of one word.
- While ``wr_req & ~wr_grant``, the line writer takes no pixel that would
  complete a word (the fourth pixel of a word, the pixel at column W_in - 1,
  or a pixel with ``det_tlast``), does not act on a frame start and packs no
  pad word.
  It takes every other item, so the decoder's pop stops only when the pixel
  that completes the next word is waiting in its item register.

In the base revision ``wr_grant = wr_req`` and
``issue_hold = wr_req & conflict``, and there is no wait count.

Deferred write against a gather read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the tables a word is packed in cycle 0, so ``wr_req`` is first high in
cycle 1. S is a straddling pixel at the issue stage, N one that does not
straddle, and a dash an empty issue register.

A non-straddling pixel comes within the wait, as at unit x scale:

=====  =====  ======  ============  ========  ==========  ==========================
cycle  issue  wr_req  wait_count_q  wr_grant  issue_hold  outcome
=====  =====  ======  ============  ========  ==========  ==========================
1      S      1       0             0         0           S reads ports 0 and 1
2      S      1       1             0         0           S reads ports 0 and 1
3      N      1       2             1         0           write on port 0, N on port 1
4      any    0       0             0         0
=====  =====  ======  ============  ========  ==========  ==========================

Four straddling pixels in a row, so the write is forced:

=====  =====  ======  ============  ========  ==========  ==========================
cycle  issue  wr_req  wait_count_q  wr_grant  issue_hold  outcome
=====  =====  ======  ============  ========  ==========  ==========================
1      S      1       0             0         0           S issues
2      S      1       1             0         0           S issues
3      S      1       2             0         0           S issues
4      S      1       3             1         1           write, S held
5      S      0       0             0         0           S issues
=====  =====  ======  ============  ========  ==========  ==========================

With an empty issue register (a dash) or N in cycle 1, the word is written in
cycle 1, as in the base. In the base the write of the second table would take
cycle 1 and hold S there.

Other cases
~~~~~~~~~~~

Each table starts from a word packed in cycle 0 and an S pixel at the issue
stage in every cycle, unless it says otherwise.

Row completion. The word is the last of row r. ``rows_done`` counts it at the
edge that ends the grant cycle, and when r is the input frame's last row,
``in_frame_open`` falls on the same edge. An output line that waits for row r
can start no earlier than the cycle after.

=====  ============  ========  =========  ================================
cycle  wait_count_q  wr_grant  rows_done  rows_done in the base
=====  ============  ========  =========  ================================
1      0             0         r          r (the base grants here)
2      1             0         r          r + 1
3      2             0         r          r + 1
4      3             1         r          r + 1
5      0             0         r + 1      r + 1
=====  ============  ========  =========  ================================

Slot release. No interaction. The writer checks row r's slot
(``r < release + 8``) when it takes the row's first pixel, ``release`` never
decreases within a frame, and no output line reads row r before ``rows_done``
has passed it. A slot that is freed while a word waits is seen in the cycle
after, as in the base. A word of the next row waits only for its own grant.

Frame start. A frame-start pixel in the decoder's item register in cycle 1
closes the open frame only in the cycle in which no write waits, which is the
grant cycle or later. The waiting word is written, and counted if it ends a
row, on the edge that closes the frame.

=====  ============  ========  =============================================
cycle  wait_count_q  wr_grant  frame start
=====  ============  ========  =============================================
1      0             0         waits (base: closes the frame here)
2      1             0         waits
3      2             0         waits
4      3             1         closes the frame; the new one opens on this
                               edge if the output has finished, else later
=====  ============  ========  =============================================

Table packet. A table header waits until the writer is idle (no item in the
decoder's register, no request, no padding) before it decides between
discarding the packet (input frame open) and writing it after the output
frame. With the header popped in cycle 1 and the last word of the frame
waiting, the decision is taken in cycle 5, after ``in_frame_open`` has fallen
on the grant edge of cycle 4. The packet is therefore written, as in the base,
where the decision falls in cycle 2.

Pad word (E-1). The pixel with ``det_tlast`` of a short row is taken in cycle
0 and completes a word, and the writer pads from cycle 1 (``padding_q``
high, so ``wr_pad`` is high with every request). Every request seen while
the writer pads is granted at once and a straddling pixel is held, exactly as
in the base. This includes the word that holds the
``det_tlast`` pixel, and the next row's words while the padding goes on. A
pad word is packed in each grant cycle in which no pixel word is, so padding
takes one cycle per word in the line gap. The last pad word completes the row
and clears ``padding_q`` on the edge that packs it, so its request is an
ordinary one and can wait up to three cycles.

=====  ======  ============  ========  ==========  ===========================
cycle  wr_pad  wait_count_q  wr_grant  issue_hold  word written
=====  ======  ============  ========  ==========  ===========================
1      1       0             1         1           holds the det_tlast pixel
2      1       0             1         1           first pad word
k      1       0             1         1           pad word k - 1
last   0       0 to 3        by rule   by rule     last pad word, ordinary
=====  ======  ============  ========  ==========  ===========================

Detector clear (E-2). In any cycle in which ``det_clear`` is high a waiting
word is granted. The clear closes the input frame on the same edge, so
``rows_done`` and ``in_frame_open`` change together, as in the base. While
``det_clear`` is high the writer packs no word, so ``wr_req`` is low from the
cycle after the grant until the clear ends, and a partly packed word is
discarded.

=====  =========  ============  ========  ==========  ============================
cycle  det_clear  wait_count_q  wr_grant  issue_hold  outcome
=====  =========  ============  ========  ==========  ============================
1      0          0             0         0           S issues
2      1          1             1         1           write; frame closes and the
                                                      row counts on this edge
3      1          0             0         0           S issues, no request
=====  =========  ============  ========  ==========  ============================

Detector reset alone. ``det_rst_n`` reaches the core domain as ``det_clear``
two or three ``core_clk`` edges after it falls, so a word packed before the
clear is written by the rule above, never lost. The rest is as in Resets:
the output sends every line whose rows have all arrived, then ends the frame. In the first
cycle after ``det_clear`` falls ``wr_req`` and ``wait_count_q`` are 0.

Core reset alone. The core reset clears ``wr_req`` and ``wait_count_q`` at
once with the rest of the core domain, so a waiting word is lost with the
frame that the output abandons. Both are 0 in the first cycle after the
release reaches the core domain, and the first word after it is granted by
the rule above.

Both revisions compare the same output beats with the reference model. The
rate guarantee of the ECO is in Rates.
