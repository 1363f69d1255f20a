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
rows of up to 1,024 pixels at one per det_clk  ``det_tready`` never falls
cycle, line flyback gap >= 176 det_clk         (tables within limits, lin_tready
cycles, frame gap per the specification        high, no table packet waiting)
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
                           state and the open input frame are cleared. The output
                           finishes the line whose pixel pass has begun, then ends
                           the frame. ``arc_out`` is unaffected.
core_rst_n low             ``lin_tvalid`` and ``arc_out`` low at once; the output frame
                           is abandoned. ``det_tready`` falls within 4 det_clk cycles
                           (the reset is synchronized into the detector domain);
                           beats accepted in those cycles are lost.
either released            ``det_tready`` stays low until both domains have left reset:
                           it rises no earlier than the third det_clk edge after the
                           later release reaches the detector domain. A beat offered
                           in the first cycle after a release is therefore not taken
                           and must be held by the source.
first beats after reset    discarded until a frame start (2'b01) or a packet header
                           (2'b11); a packet cut by the reset is never parsed.
core_clk side after        ``lin_tvalid`` stays low until a new frame has been
core reset                 received; ``arc_out`` shows ``arc_in`` from the second
                           cycle after the release reaches the core domain.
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
frame start inside a frame                    closes the open frame short (partial row discarded) and
                                              starts the new one once the output has finished.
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
