crookston-sdl specification
===========================

crookston-sdl is the scan-distortion linearizer of one detector channel of
the SEM image computer. It takes 8-bit detector pixels on an AXI4-Stream at
up to 72 Mpx/s, walks the output raster, finds the source position of every
output pixel from a calibrated deflection grid plus a post-flyback hysteresis
term, resamples a 4 x 4 source neighborhood with a separable Lanczos-2 kernel,
corrects the intensity by the Jacobian of the mapping and sends 8-bit pixels
east toward the defect detector. A 144-bit archive bus passes through on the
core clock with exactly two register stages.

The block is implemented flat in sky130hd (sky130_fd_sc_hd) with seven
sky130_sram_macros instances, and closes at 90 MHz at ss, 1.60 V, 100 C. A
100 MHz speed grade of the base revision keeps the same function, outline
and pins (see 100 MHz speed grade), and a compact derivative puts the base
revision into 75% of its area (see Compact derivative). The top module is
``sdl_top``. Port
timing, handshakes, resets and every ordering rule that a testbench checks are in the interface specification
(``doc/interface.rst``). This document gives the function, the arithmetic,
the units and the physical plan.

Data flow
---------

.. code-block:: text

   det_* --> in_fifo --> pkt_decoder --> line_writer --> 4 line-buffer banks
   (det_clk)  (Gray)        |  tables          |  rows_done, release
                            v                  v
                        grid, hyst <---- coord_gen --> coordinate FIFO --> gather
                        coef_bank                                           |
                            |                                  row_select <-+
                            +--------> vfilter --> hfilter --> out_stage --> lin_*

   arc_in --> stage 1 (west) --> stage 2 (east) --> arc_out

Everything right of ``in_fifo`` runs on ``core_clk``. The resampler and the
output stage never stall. The gather issues a pixel only while the output FIFO
has a free entry for every pixel in flight (a credit count), so ``lin_tready``
reaches only the output FIFO.

Clocks
------

=========  ==========  =========  ===================================
clock      func        shift      use
=========  ==========  =========  ===================================
core_clk   11.111 ns   50 ns      everything but the FIFO write side
det_clk    13.888 ns   50 ns      input FIFO write side, det_tready
=========  ==========  =========  ===================================

The two clocks are asynchronous. The core clock is 1.25 times the detector
sample rate, so that gather stalls are absorbed. The only crossings are the
input FIFO's Gray pointers, the FIFO words read under the synchronized write
pointer, and each reset into the other domain (see Resets).

Stream formats
--------------

Input beats carry ``det_tuser[1:0]``:

===========  ===============================================================
det_tuser    meaning
===========  ===============================================================
2'b00        pixel
2'b01        pixel, first of a frame (frame start)
2'b11        first beat of a configuration packet (its header byte)
2'b10        later beat of a configuration packet
===========  ===============================================================

``det_tlast`` ends a source row on a pixel beat and ends a packet on a packet
beat. A packet beat with ``det_tuser = 2'b10`` that is not inside a packet is
discarded. A ``2'b11`` beat always starts a new packet, and a pixel beat
ends any packet that is still open. A packet that is cut in this way is
abandoned; table entries already written stay written.

Output beats carry ``lin_tuser`` on the first pixel of a frame and
``lin_tlast`` on the last pixel of every output line.

Configuration packets
---------------------

The header byte names the kind. Payload bytes follow in order, multi-byte
fields least significant byte first.

=====  ================  =======================================  ==========================
kind   name              payload                                  accepted
=====  ================  =======================================  ==========================
0x01   line amplitude    1 byte, unsigned Q0.8                    any time
0x02   frame registers   width-1 (2 bytes), height-1 (2 bytes)    any time
0x03   grid table        1,024 nodes x (dx, dy), 4,096 bytes      between frames only
0x04   hysteresis table  256 x profile, 512 bytes                 between frames only
0x05   coefficients      COEF_PHASES x 4 taps, 1 byte each        between frames only
=====  ================  =======================================  ==========================

Fields and entries:

- Frame registers use bits [9:0] of each field, so width and height are 1 to
  1,024. They go to a shadow set, which the input side copies at the next
  frame start (see Frame registers). A packet shorter than 5 beats is ignored;
  later bytes are ignored.
- The line amplitude goes to a pending register. The line writer copies it
  into the entry of the row slot when it writes the first pixel of a row, so
  every row takes the last amplitude received before its first pixel. A packet
  without its payload byte is ignored.
- Grid node ``k = 32 j + i`` (column i, grid row j) is 4 bytes: dx (signed
  Q8.8), then dy (signed Q8.8). Even grid rows are stored in ``u_grid_even``,
  odd rows in ``u_grid_odd``, at word address ``(j >> 1) x 32 + i`` with
  ``word = {dy, dx}``.
- Hysteresis entry k is the profile value in signed Q8.8 pixels, stored in
  bits [15:0] of word k of ``u_hyst``.
- Coefficient ``4 p + t`` is phase p, tap t, signed Q1.6 (64 is 1.0). Tap t
  weights the source column or row at offset t - 1.
- Table entries are written in order from entry 0 as each one is complete. A
  short table packet writes only its complete entries, and bytes past the end
  of the table are ignored. Unknown kinds are discarded.
- A table packet whose header arrives while an input frame is open is
  discarded whole. Between frames, the packet waits (and ``det_tready`` falls
  once the FIFO is full) until the output has sent the last pixel of the
  previous frame, and is then written. A table therefore never changes within
  a frame, and no SRAM port is shared between a table write and a read.

Defaults after a core reset: width and height 1,024 in the shadow and both
active sets, pending amplitude 0, all eight slot amplitudes 0. Tables in SRAM
and the coefficients (flip-flops without reset) survive both resets and are
undefined after power-up.

Mapping arithmetic
------------------

All arithmetic is exact two's complement. ``>>>`` is an arithmetic shift
(floor). The reference model (``model/sdl_model.py``) implements exactly the
steps below.

Grid interpolation
~~~~~~~~~~~~~~~~~~

The output raster position is (x, y), 0 <= x < W, 0 <= y < H, where W and H
are the output set's width and height. Grid node (i, j) sits at
(32 i, 32 j). There is no node 32, so the cell index and offset are::

    cx = min(x >> 5, 30)      fx = x - 32 cx      (0 .. 63)
    cy = min(y >> 5, 30)      fy = y - 32 cy      (0 .. 63)

Pixels 992 to 1023 of a line, and lines 992 to 1023, extrapolate linearly
from cell 30. With N00 = node (cx, cy), N10 = (cx+1, cy), N01 = (cx, cy+1),
N11 = (cx+1, cy+1), each of dx and dy is interpolated as::

    a = 32 N00 + (N10 - N00) fx
    b = 32 N01 + (N11 - N01) fx
    d = (32 a + (b - a) fy + 512) >>> 10          (signed Q8.8)

Hysteresis
~~~~~~~~~~

For x < 256 the source column is displaced by the settling profile scaled by
the line's amplitude::

    h = (A x profile[x] + 128) >>> 8      for x < 256, else 0   (Q8.8)

A is the slot amplitude of the source row that the line's first pixel reads,
``ys0 = (256 y + dy(0, y)) >>> 8`` clamped to 0 .. H-1, taken from slot
``ys0 mod 8`` when the line starts.

Source position
~~~~~~~~~~~~~~~

::

    sx = 256 x + dx + h        xs = sx >>> 8     frac_x = sx & 255
    sy = 256 y + dy            ys = sy >>> 8     frac_y = sy & 255
    phase_x = (frac_x x COEF_PHASES) >> 8
    phase_y = (frac_y x COEF_PHASES) >> 8

The neighborhood is rows ys-1 .. ys+2 and columns xs-1 .. xs+2. A source
pixel outside the frame (row < 0 or row >= H, column < 0 or column >= W)
reads as zero.

Jacobian
~~~~~~~~

For each grid cell the partial derivatives come from the node differences.
Summed over both edges of the cell, a Q8.8 difference is the derivative in
Q2.14 units, because the edges are 32 pixels long::

    ax = (N10.dx - N00.dx) + (N11.dx - N01.dx)     (d dx / dx)
    ay = (N01.dx - N00.dx) + (N11.dx - N10.dx)     (d dx / dy)
    bx = (N10.dy - N00.dy) + (N11.dy - N01.dy)     (d dy / dx)
    by = (N01.dy - N00.dy) + (N11.dy - N10.dy)     (d dy / dy)
    J  = ((16384 + ax)(16384 + by) - ay bx + 8192) >>> 14
    J  clamped to 0 .. 65535                        (unsigned Q2.14)

Resampling and output
~~~~~~~~~~~~~~~~~~~~~

With p[r][c] the window pixel in row r and column c (r, c = 0 .. 3), cy[t] =
coefficient (phase_y, t) and cx[t] = coefficient (phase_x, t)::

    v[c] = sum over r of cy[r] p[r][c]
    s    = sum over c of cx[c] v[c]
    q    = (s + 2048) >>> 12,  clamped to -512 .. 511
    o    = (q J + 8192) >>> 14
    lin_tdata = o clamped to 0 .. 255

The default coefficient set used by the tests is Lanczos-2 sampled at the
centre of each phase interval, ``floor(64 L(t - 1 - (p + 0.5) / P) + 0.5)``.
Before correction a phase sums to 63 to 66, so the tap nearest the sample
point (tap 1 for p < P/2, otherwise tap 2) takes the difference and each
phase sums to exactly 64. Phase P-1-p is then phase p reversed.

Table limits
------------

The block is specified for tables within these limits. Outside them the
block does not hang and every frame keeps its W x H framing, but the pixel
values are not specified.

- Local scale error at most 10% in x and y: every node difference along a
  grid row or column is within +-3.2 pixels of zero (32 x 0.1).
- dy spread across any output line under 2 rows, so an output line holds at
  most 6 row slots and the writer always has 2.
- ``sy`` increases with y at every x (implied by the scale limit), so the
  lowest row needed never moves back from one line to the next.

Line buffer
-----------

Eight 1,024-pixel source rows are held in four 512 x 32 banks. Row n is in
slot ``n mod 8``, bank ``n mod 4``, half ``(n >> 2) & 1``, at word address
``256 half + (x >> 2)``, pixel x in byte ``x mod 4`` (little endian). Rows
ys-1 .. ys+2 are consecutive, so they always hit four different banks.

Each bank is a 1rw1r macro. Port 1 (read only) reads the word that holds
column xs-1. When the window straddles two words, ``(xs - 1) mod 4 != 0``,
port 0 reads the next word. A line write takes port 0 of its bank.

Base arbiter
~~~~~~~~~~~~

A completed word from the line writer takes port 0 of its bank in the cycle
it is ready. If the pixel at the issue stage straddles two words, it is held
for that cycle. Grant and hold are decoded from registered inputs only (the
write request register and the issue register) and drive the issue
register's enable and the coordinate FIFO's pop.

Words are written every 5 core cycles at the full detector rate (4 pixels at
72 MHz). At unit x scale a write that meets a straddling window stalls it, the
next four pixels issue, and the next write meets the same alignment, so the
base locks at 4/5 = 0.80 pixel per cycle inside a row's write traffic. Where
the output line starts in the input's flyback there are no writes, which is
why the figure is measured with the minimum flyback gap below.

Line bookkeeping
~~~~~~~~~~~~~~~~

Before the pixels of each output line, the coordinate generator runs a scan
pass: it evaluates ``sy`` at x = 0, 32, ..., 32 min((W-1) >> 5, 30) and at
x = W-1. Along a line dy is linear inside each cell, so these points hold its
minimum and maximum. The line's rows are ``lo = (min sy >>> 8) - 1`` to
``hi = (max sy >>> 8) + 2``.

- ``rows_done`` counts the rows of the input frame whose last word has been
  written to its bank (not merely packed).
- The line starts (its pixel pass begins, and its amplitude is read) when
  ``rows_done > min(hi, max(lo, 0) + 7, H - 1)``.
- In-frame rows above ``max(lo, 0) + 7`` are clamped to that row, and so is
  the amplitude row ys0. Only a table beyond its limits reaches this.
- The writer may start row r only when ``r < release + 8``, where
  ``release = max(lo, 0)`` of the oldest line that still has pixels to issue,
  or of the line that the coordinate generator is waiting to start.
- If the input frame closes short (see Input framing) while the coordinate
  generator waits to start a line whose rows never arrived, the output frame
  ends there. A line whose pixel pass has begun always finishes.
- While no output frame is active the writer is not held back, so the rest of
  an input frame whose output has already ended (rows that no output line
  reads) still drains.

Input framing
-------------

The input side holds the input set (width W_in, height H_in), loaded from the
shadow registers at each frame start. The line writer counts rows and
columns:

- A frame start (``det_tuser = 2'b01``) begins row 0. The writer waits until
  the output side has finished the previous frame before it writes row 0, so
  the frame gap below must cover the output's tail.
- A row closes at ``det_tlast``. A short row is padded with its last pixel up
  to W_in. Beats past W_in are dropped, and a row that reaches W_in without
  ``det_tlast`` closes there and drops the rest up to ``det_tlast``.
- The writer pads a short row in the background: a pad word takes the write
  register in any cycle in which no pixel word does, and the writer goes on
  taking the next row's items meanwhile. Only the pixel that would end the
  next row waits until the padding is done, so rows complete in order. A
  short row counts in ``rows_done`` when its last pad word is written.
- The input frame closes when its H_in-th row completes. Rows past H_in are
  dropped until the next frame start, and packets after them are between
  frames. Pixels before the first frame start after a reset are dropped.
- A frame-register packet takes effect at its fifth beat and an amplitude at
  its payload byte, even if the packet is cut later.
- A frame start in mid-frame closes the previous frame short: its partial row
  is discarded, ``rows_done`` keeps its value, and the output sends every line
  whose rows have all arrived, then ends the frame. A frame start waits for a
  short row's padding to finish. A detector reset closes the frame the same
  way, and a short row whose padding has not finished is discarded with it.

Frame registers
~~~~~~~~~~~~~~~

There are three sets: shadow (written by packets), input (copied from the
shadow at the input frame start) and output (copied from the input set when
the output begins the same frame). A packet received during a frame therefore
changes neither the rest of that frame's input nor its remaining output lines.

Units and pipeline
------------------

============  =========================================  ========  ==========
unit          modules                                    clock     cells (est.)
============  =========================================  ========  ==========
input         in_fifo, pkt_decoder, line_writer          both      2,500
coordinates   coord_gen, grid_interp, hyst_term,         core      10,000
              jacobian
gather        lb_arbiter, gather, row_select             core      4,000
resampler     coef_bank, vfilter, hfilter                core      16,000
output        out_stage                                  core      2,000
archive       archive_pipe                               core      450
support       clock_gate, reset_sync, sync_2ff,          both      300
              sram_512x32, sram_256x32
============  =========================================  ========  ==========

The requirement estimates about 36,000 cells, with 32 coefficient phases
planned and 16 to 48 allowed. Trial synthesis gave 24,726, 26,052 and
27,891 cells at 16, 32 and 48 phases, because the filters use Booth rows and
a carry-save tree and the coefficient table needs no load multiplexers. The
estimate is out of reach inside the allowed range, so the phase count is 48,
the nearest, and the planned size is re-based on the measured count: 28,000
cells. The cell ceiling of the sign-off limits is twice that, 56,000.

At ss a full adder or a mux4 costs about 1.2 ns, and a stage has about 8 ns
of logic after uncertainty, derate, clock-to-output, setup and wire. Every
register-to-register path is kept to six full-adder delays in the RTL.
Multipliers are split into a partial-product and carry-save stage and a final
adder stage.

1. ``coord_gen`` walks (x, y). The four nodes of the cell come from the two
   grid SRAMs, one node per port, so a cell change costs no stall. It runs the
   scan pass, waits for the line's rows, reads the amplitude, then emits one
   pixel record per cycle into a coordinate FIFO: xs, ys, phases, J,
   the straddle bit and the line and frame flags.
2. ``gather`` pops a record into the issue register and drives port 0 and port
   1 addresses of all four banks. ``lb_arbiter`` grants port 0 to a ready
   write and holds a straddling pixel.
3. The SRAMs sample on the rising edge and deliver read data after the
   falling edge. Each read port is captured at the next rising edge by a
   register inside its wrapper, placed at the macro's pins (a half-cycle path).
4. ``row_select`` joins each bank's two words, extracts four pixels per row,
   zeroes out-of-frame pixels and rotates the banks into row order.
5. ``vfilter``: four columns of four taps, two stages. ``hfilter``: four taps,
   two stages. The coefficients are selected by phase in ``coef_bank`` and
   registered before use.
6. ``out_stage`` multiplies by J, rounds, saturates and writes the output
   FIFO, which drives ``lin_*``.

Memories
--------

====================  =================================  ================  =============================
instance              macro                              use               ports
====================  =================================  ================  =============================
u_lb_bank0 .. 3       sky130_sram_2kbyte_1rw1r_32x512_8  line buffer       p0 write or read, p1 read
u_grid_even, _odd     sky130_sram_2kbyte_1rw1r_32x512_8  grid, 16 rows     p0 table write or node read,
                                                         each              p1 node read
u_hyst                sky130_sram_1kbyte_1rw1r_32x256_8  settling profile  p0 table write or read
====================  =================================  ================  =============================

In test mode every port is deselected. The macros have typical Liberty
only, so their timing and power are estimates and take a 10% derate.

Rates, gaps and depths
----------------------

Sustained rate. The workload streams 1,024-pixel rows at one pixel per
``det_clk`` cycle with the minimum line flyback gap, on a table with 10% local
scale error in x and y and full hysteresis, with ``lin_tready`` high. Full
hysteresis means an amplitude of 240 to 255 on every row, a new one each row,
on the settling profile ``profile[x] = round(768 exp(-x / 40) cos(2 pi x /
128))`` (3 pixels at x = 0, decaying with 40 pixels, period 128 pixels). The
figure is output pixels divided by the core cycles spent inside output lines
(first beat to last beat of each line), over the lines that begin before the
frame's last source beat is taken. Lines that begin later meet no line write
and are not counted. The same stream and gap serve both revisions.

Line turnaround. Between two output lines the coordinate generator spends the
scan pass (at most 33 points) and its pipeline before the next line's first
record: S + 14 cycles for S scan points, 46 at W = 1,024. With the gather's
decode and issue registers we take 64 core cycles as the bound.

Minimum line flyback gap. In a band where the y scale is 0.9 the output must
send 1/0.9 lines per source row. At the base's locked rate of 0.80 pixel per
cycle (x scale 1.0) a line takes 1,280 + 64 core cycles, so a source row must
last at least 1,344 / 0.9 = 1,493 core cycles, or 1,195 detector cycles. The
minimum line flyback gap is therefore 176 ``det_clk`` cycles for both
revisions. The ECO's higher rate leaves margin at the same gap.

Short rows. The writer may start row r only while r < release + 8, since
the buffer holds eight lines. At the widest dy band within the Table limits
(y scale 0.9, x scale 1.0 and a dy spread of 495/256 rows across a line) a
line holds 6 slots. A short row at the minimum gap brings the next rows in
early, the writer reaches release + 8, and the row after next waits until
the oldest line still issuing has finished. At the base's 0.80 pixel per
cycle that wait is about 500 core cycles, far beyond what the 16-entry input
FIFO covers. For example, a one-pixel row 59 in a frame of 1,024 x 90 on
that table, with 176 cycles after it, makes the base refuse 389 beats and
the ECO revision 14.

The guarantee therefore asks a short row of n pixels to be followed by a gap
of at least 176 + (W_in - n) ``det_clk`` cycles, so that the next row starts
no earlier than it would after a whole row. Every row then starts in the
same cycle as in a frame of whole rows, and the short row's words, its
pixels and pad words together, are as many as the whole row's and are all
written before the whole row's last word would have been. The writer's slots
and the FIFO's fill never run ahead of that frame, which the minimum gap
covers. The condition holds for any number of short rows of any length,
back to back included. The padding itself does not stop the input: a short
row needs at most 255 pad words at W_in = 1,024, which take the write
register in the free cycles of the row time it leaves (at least one in
five, at most four cycles a word in the ECO revision), so they are written
within about 1,020 core cycles, before the next row starts.

Input FIFO depth. In normal operation the writer pops one beat per core cycle
and the FIFO only has to cover the pointer round trip (about 4 detector plus 4
core cycles through the 3-stage synchronizers) and, in the ECO, a write
deferred by up to 3 cycles. Sixteen entries cover both with margin; the
workload records the peak fill.

Minimum frame gap. The writer waits for the output to finish the previous
frame before it writes the next one. When the last source row completes, the
output still has ``L_tail`` lines to send: the lines that need row H-1, plus
one. Each takes at most W / 0.8 + 64 core cycles, so the gap before a frame
must be at least ``L_tail x (W / 0.8 + 64)`` core cycles. For an identity table
that is 4 lines (about 4,300 ``det_clk`` cycles at W = 1,024), and at y scale
1.1 over a 1,024-row frame it is 96 lines (about 103,000 cycles). A table load between frames adds its own length to the gap,
because it is written only after the output frame ends: 4,097 beats for the
grid.

Output FIFO depth. Sixteen entries, larger than the issue-to-FIFO latency, so
that credits never stall the gather while ``lin_tready`` is high.

ECO revision
------------

The ECO revision (variant ``eco``) changes only the cycle in which a line
write takes port 0 of its bank. It is a patch on ``lb_arbiter``,
``line_writer`` and ``sdl_top``, applied after netlist freeze, and the rest of
this specification holds for both revisions. Output values are the same in
both, so only the rate, the FIFO fill and the cycle in which a row counts as
complete differ. The interface specification gives the exact grant rule and
the outcome of each case cycle by cycle.

Deferred writes
~~~~~~~~~~~~~~~

In the base a write that meets a straddling pixel always wins, and at unit x
scale this costs the gather one cycle in five. In the ECO a ready write waits
while the issue register holds a straddling pixel, and takes the port in the
first cycle in which it does not. At unit x scale the straddle pattern of a
line repeats three straddling pixels and one that is not, so a write never
waits longer than three cycles and the gather does not stop. Where the local
scale makes a longer run of straddling pixels (below 1.0 a column repeats,
above 1.0 the aligned one can be skipped), the write waits three cycles and is
forced in the fourth, and the straddling pixel is then held for one cycle as
in the base. A 2-bit wait count in ``lb_arbiter`` is the only new state.

Two kinds of write are granted at once, as in the base:

- Writes requested while the writer pads a short row, the next row's words
  among them. A deferred pad word only loses time. A one-pixel row needs 255
  pad words, which would take up to four cycles each behind a line that is
  issuing, so the padding would outlast a whole next row and the pixel that
  ends it would wait, with the next row's beats filling the FIFO.
- Writes in a cycle in which the detector clear is high. The clear closes the
  input frame on that edge, and ``rows_done`` must count the row's last word
  on the same edge. Otherwise the coordinate generator sees a closed frame
  whose row is not yet complete and ends the output frame a line early.

Writer pop
~~~~~~~~~~

While a word waits, the writer goes on packing the next one and stops only at
the pixel that would complete it. A waiting word is written within four cycles
of its request and the next word needs at least four pixels, so the writer
still takes one beat per core cycle and a deferral costs the input side
nothing on whole words. Holding every pop while a word waits would not do.
At unit x scale no word waits, but on the workload table, where the local
scale makes runs of straddling pixels, a writer built that way let the
input FIFO reach 14 entries and ``det_tready`` fell.

Rate
~~~~

At unit x scale words are ready every 5 core cycles, and any four consecutive
issue cycles hold a pixel that does not straddle, so no write stalls the
gather. Inside a row's write traffic the ECO issues one pixel per cycle,
against 0.80 in the base.

On the workload table the x scale swings by up to 10% and the hysteresis term
bends the first 256 columns, which makes some runs of four or more straddling
pixels. A count of the arbiter alone over the workload's 20 lines, with a
write every 5 cycles through the whole line, gives about 10 forced writes per
line against about 205 stalls in the base, or 0.99 pixel per cycle against
0.83. These are estimates of the arbiter alone. The figures that count are
measured by the workload run on each revision at the same 176-cycle gap, and
the requirement for the ECO is 0.85.

Input FIFO depth under deferral
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak burst is a 1,024-pixel row at one pixel per ``det_clk`` cycle
followed by the minimum flyback gap of 176 cycles. That is 1,024 beats over
1,280 core cycles, then 220 core cycles that carry only an amplitude packet.
With a backlog the writer takes one beat per core cycle, 0.2 more than arrive.

A deferral can stall the writer only where a word completes less than four
cycles after the word before it, or where the writer waits for a write to
finish. There are four such places:

- The last word of a row whose width is not a multiple of 4 holds k < 4
  pixels, so the pixel that completes it can wait up to 4 - k cycles.
- A frame start closes the previous frame once no write waits, up to 3 cycles
  later than in the base.
- A table header waits for the writer to be idle, up to 3 cycles later, and
  only between frames.
- A row's first pixel can wait up to 3 cycles longer for its slot, because
  ``rows_done`` counts at the write, so the line that frees the slot may start
  up to 3 cycles later.

At a row boundary at most the first and the last of these meet, 6 core cycles
in all. In 6 core cycles 4.8 beats arrive, so the deferral adds at most 5
entries to the fill, and the writer works them off within 30 core cycles, long
before the next row ends. The extra fill therefore does not add up from word
to word or row to row, and the bound holds for a row of any length.

The base fill at peak burst is the pointer round trip: a beat is seen by the
reader 3 to 4 core cycles after its write, and the write side sees the read
pointer 3 to 4 ``det_clk`` cycles late, so the write side counts about 8
entries in use while the writer keeps pace. The ECO then needs at most
8 + 5 = 13 of the 16 entries.

The figure that the acquisition team needs for its approval is therefore 5
entries. Deferred writes add at most 5 entries to the input FIFO's fill, so a
1,024-pixel row at 72 Mpx/s with the 176-cycle gap uses at most 13 of the 16
entries as counted by the write side, and ``det_tready`` does not fall. The
peak fill of both revisions is to be measured by the workload run.

In a band at y scale 0.9 each output line starts up to 3 cycles later in the
ECO than its rows allow in the base, but a line takes about 1,034 core cycles
at 0.99 pixel per cycle instead of 1,280 at 0.80, so the 176-cycle gap derived
for the base leaves the ECO more margin, not less.

Resets
------

``core_rst_n`` and ``det_rst_n`` are active low, asserted asynchronously, and
released through a two-stage synchronizer in their own domain. Each also
reaches the other domain. The detector reset is synchronized into the core
domain, on assertion and on release, and used there as a synchronous clear
(``det_clear``), so no core flip-flop is cleared asynchronously while the
detector clock samples it. The core reset enters the detector domain through
a second reset synchronizer on ``det_clk``, asserted at once and released
through two stages. The detector reset does not clear it, so the detector
side still sees a core reset that outlasts its own. Its output clears
``det_tready`` and the two arming flops at once and the write pointers
synchronously, which is safe because the core side's pointer synchronizer is
held in reset meanwhile. The Gray pointers cross through three stages and the
reset indications through two, so the far side is already in its clear when a
pointer cleared by the near reset arrives. After the later release
``det_tready`` rises at the fifth ``det_clk`` edge, whichever reset ends last.
A reset pulse must last at least 8 cycles of the slower clock.

What each reset does, in the interface specification's terms:

- Either reset clears both sides of the input FIFO. ``det_tready`` stays low
  until both are released in the detector domain. After either reset the
  decoder discards beats until a frame start or a ``2'b11`` packet header.
- A detector reset also clears the decoder, the writer's packing state and
  the open input frame (closed short, as above). ``rows_done`` keeps its
  value, so the output sends every line whose rows have all arrived, then
  ends the frame.
- A core reset clears the whole core domain: the output stops at once
  (``lin_tvalid`` falls), the archive registers clear, the frame registers and
  amplitudes return to their defaults.
- Tables in SRAM and the coefficients survive either reset.

Modes
-----

``func`` holds ``scan_en = 0`` and ``test_mode = 0``. ``shift`` holds
``scan_en = 1``, ``test_mode = 1`` and both resets inactive, and runs both
clocks at 50 ns. In test mode the reset ports drive the flip-flops'
asynchronous resets directly, past the synchronizers, and every SRAM port is
deselected. Clock gates are sky130_fd_sc_hd__sdlclkp behind ``clock_gate``,
with the test enable on ``scan_en``.

Every register is a scan flop. Eight chains: chain 7 holds the ``det_clk``
registers, and chains 0 to 6 share the core registers evenly (within 5%). No
chain crosses a clock domain, so there are no lockup latches, and no chain
ends on a synchronizer's first stage. Chains are stitched by location after
the first global placement. ``scan_out`` is tied low in the RTL until scan
insertion.

Archive bus
-----------

``arc_in[143:0]`` is registered once within 150 um of the west pins and once
within 150 um of the east pins, and ``arc_out`` is the second register. The
bus therefore appears at ``arc_out`` exactly two core cycles after
``arc_in``, and both stages clear on core reset.

Floorplan
---------

Utilization is the placed cells (with taps, without fill or decap) plus the
macros over the core area, read at global placement. The outline is derived
once from the first scan-inserted netlist::

    core area = (cell area + tap area + 1,897,944 um2) / 0.44
    width     = 2.2 x height

The macro area is six 683.1 x 416.54 um macros and one 479.78 x 397.5 um
macro. The scan netlist at 48 phases gives a core of 5.178 mm2, 3,375.02 x
1,534.08 um, and the die adds a 10 um margin (3,395.26 x 1,555.84 um). The
figure at global placement must be 44% within one point; the first
placement reads 44.86%.

Each macro row stands 40 um inside the core edge. The outer channel holds the
port-1 capture registers beside the macros' ``dout1`` pins, whose load limit
of 0.03 pF the flush placement broke on 192 pins. The middle band is then
1,534 - 2 x (40 + 416.54) = 621 um high.

.. code-block:: text

   north: no pins
   +--------------------------------------------------------------------------+
   | arc_in  north channel: archive corridor, port-1 capture of G0, LB2, LB3  arc_out |
   |          [ G0 grid_even R0 ]          [ LB2 R0 ]   [ LB3 R0 ]                    |
   | det_* FIFO | coordinates | writer, arbiter, gather | resampler, output     lin_*  |
   |          [ G1 grid_odd MX ] [ HY MX ] [ LB0 MX ]   [ LB1 MX ]                    |
   |          south channel: port-1 capture of G1, HY, LB0, LB1                       |
   +--------------------------------------------------------------------------+
   south: det_clk det_rst_n (west), core_clk core_rst_n (centre), scan ports

Data flows west to east through the middle band. The macros sit in two rows
along the north and south edges with 60 um gaps. Each macro's port-0 edge
faces the middle band; the outer edge carries ``dout1``, ``addr1[1:0]`` and
``clk1``, so the south row is mirrored (MX) and the north row is not. Port-1
read data are captured in the outer channel and cross to ``row_select``
through the side gaps in the next cycle. Macros get a 10 um halo, and rows
beside a macro are either flush or at least 14 um wide.

Power: met1 followpin rails, met4 vertical straps, met5 horizontal straps on
at most a fifth of the area, crossing every SRAM's met4 ring. The met5 straps
are the block's supply pins. Signals and clocks route on met1 to met4.

Clock targets, measured by the project's own script: ``core_clk`` insertion at
most 2.5 ns at ss, register skew at most 0.25 ns, SRAM clock pins within 0.3 ns
of the register mean. ``det_clk`` is a small local tree at the west edge.

Every build builds the core reset as a planned tree before the clock tree
(Reset tree, below), and builds the clock tree of inverters with the tree
builder, rooted at a clkinv_16 beside the pin: with a buffer root the tree
builder evened the inverter count below it with a second buffer. In the
base and the grade the finishing stage then balances the routed tree on
its extracted wires (``flow/clock_balance.tcl``): inverters on the paths
of registers later than 2.4 ns take a larger size where their branch ends
earlier and their driver's no later, and branches whose registers all
arrive more than 0.18 ns before the latest take a smaller inverter or a
delay buffer, each choice tried in the timer and the changes routed and
extracted again, four rounds. Hold is then repaired once more on the
routes, since the balance moves the leaves' arrivals after the tree
stage's hold repair. The compact keeps its tree as routed and the hold
repair (Compact derivative, below). The base and its ECO revision read
2.409 ns of insertion, 0.191 ns of skew and SRAM clock pins within
0.069 ns of the register mean (``runs/clock_balance.rst``).

Spare cells
-----------

The base carries spare cells, so that a late change such as the ECO
revision can be made in the metal layers alone, with every base layer
shared. A group holds one cell of each kind that a small patch of control
logic needs, the drivers that a change without new cells repairs with, and
a tie cell for the inputs (``spares(group)`` in ``flow/settings.tcl``):

==========================  =====  ===================================
cell                        count  use
==========================  =====  ===================================
sdfrtp_1                    1      register with asynchronous reset
and2_1, nand3_1, nand4_1    1      gates
nand2_1, nor2_1, inv_1      2      gates
a21oi_1, o21ai_1            1      gates
buf_4                       2      driver for loads beyond the group
dlygate4sd3_1               1      hold repair
diode_2                     1      antenna repair
conb_1                      1      ties the group's inputs
==========================  =====  ===================================

A group is about 112 um2. Groups stand on two lattices over the middle
band, none in the outer channels. On a lattice of spacing s the points lie
2s apart in rows s apart, every other row shifted by s, so that every place
in the band lies within s of a point by Manhattan distance. The dense
lattice (105 um) takes the point nearest each register of the control
units: the read side of the input FIFO, the packet decoder, the line
writer, the arbiter, the gather's issue registers and the coordinate
generator's control registers (its arithmetic units, point store and step
table are datapath). The coarse lattice (400 um) covers the rest of the
band, away from the dense points. The rule is set so that every control
register has a group within 120 um of wire after the legalizer has moved
the registers, since a base register that gains a branch to a spare keeps
its own driver.

Groups are placed after the first global placement, each in a 24 um by
three-row box, and legalized with the design; they are then held in place
through the later stages. Gates and the tie cell are kept from repair, with
their inputs tied low and their outputs open. The flop takes the clock
port of the nearest register that a port clocks, ties its data low and its
reset high, and the scan stitcher puts it in the nearest chain of its
domain. The base holds 33 groups (27 dense, 6 coarse), 561 cells and
3,716 um2, 0.82% of the standard cells and taps. The spare list (instance,
kind, group, place, clock, chain) is ``flow/spare_list.csv``, written by the
floorplan check.

Room for the spares. Release 1.3's base read 44.94% at global placement,
about 3,100 um2 under the 45% that the utilization rule allows. The base
now synthesizes at the highest effort, which gave back about 1,000 um2 at
global placement, and its first placement pass keeps neither of its repair
rounds, which leaves the limits of slew and load to the repair that
follows and gave back about 1,900 um2 more. With the spares the base reads
44.95% at global placement. Placement's setup at ss, with ideal clocks,
went from +0.535 to +0.609 ns.

ECO form on the mended base
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base laid out with the input-side mends (the core reset's synchronizer
in the detector domain and the background padding of short rows) takes
the ECO revision in the placement form, as the plan's fallback allows: the
patch's cells are placed beside the routed base, repaired and routed, the
base gates that it replaces are removed, and met5 does not change. The
power grid is frozen in this form as well. The project's own check
compares the special wiring of the supply nets on every layer (met1 rails,
via stacks, met4 and met5 straps) with the base's in both ECO revisions
(``make eco-supply-grid``, ``make compact-eco-supply-grid``), and both are
equal. CI routes nothing, so it runs the check on hand-written cases only.
No metal-only form met timing on that base. The patch found on it reaches
into the writer's item handshake, whose cone is deep, from spares 200 to
370 um away, and its worst path missed by 0.36 to 2.10 ns at ss by the
flow's extraction in every mapping tried, by 1.85 ns in the one that
sign-off's timing could read (``signoff/pending``, ``eco_metal_only``). The choice
between the revisions is therefore made at every mask, not at the metal
masks alone. The spare groups stay in the base for a later change.
``make eco-gds ECO_FORM=metal`` still runs the metal-only form described
below.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO revision was laid on the routed base by wiring alone up to release
1.6. Every cell of
the base, fill included, keeps its place, and met4, via3, met5 and via4 do
not change. The steps are scripted on the base database:

1. The patch is found as before, by comparing the routed base netlist with
   the synthesized ECO netlist (``scripts/eco_patch.py``).
2. It is mapped onto spare cells (``scripts/eco_spares.py``). A patch gate
   whose kind the groups lack becomes a small net of their kinds (an
   ``o21a`` is an ``o21ai`` and an inverter, an ``or3b`` a ``nor2`` and a
   ``nand2``). Each cell takes a free spare of its kind, first the nearest
   to the pins that it joins, then moves and swaps that shorten the patch's
   wiring. A spare that drives more than three loads or more than 100 um
   of wire, registers included, hands its loads to a buf_4 of its group. A
   new register's reset joins the core reset tree's nearest leaf net, and
   its output net is the scan chain net that the spare flop already drives.
   A base gate that the patch replaces stays, its output opened and its
   inputs tied to the nearest group's tie net.
3. The connections change on the base database (``flow/eco_metal.tcl``).
4. The changed nets are routed (``flow/eco_route.tcl``,
   ``scripts/eco_splice.py``). Wiring that led only to pins that left a net
   is cut on met1 to met3. Every other net is held as special wiring in a
   scratch session read from the DEF, together with cut pieces that hold
   met4, and met4 is blocked near the changed nets. The changed nets keep
   their base wiring and gain branches on met1 to met3, which are spliced
   into the base DEF. The stage fails if met4 to met5 or any unchanged net
   differs from the base, or if the router leaves a rule violation, an open
   or an antenna violation on a changed net.
5. The spliced DEF is read back for the views and timing
   (``flow/eco_final.tcl``), and ``make eco-masks`` compares the two GDS
   files layer by layer.

The ECO's sign-off configuration freezes the base layers, the clock tree,
the pins and the outline, and the met4 to met5 layers, with no exception.

100 MHz speed grade
-------------------

The 100 MHz speed grade is the base revision built again for an 80 Mpx/s
detector. It runs the base RTL as frozen (48 phases, without the ECO) with
``core_clk`` at 100 MHz and ``det_clk`` at 80 MHz, in the base's outline,
macro places, power grid and pins, so that it drops into the chip's place
for the block unchanged. Synthesis, scan stitching, placement, clock tree
and routing are done again at the new clock. The 90 MHz base and ECO
revisions are built and signed off as before, and nothing of the grade
changes them.

The grade has no RTL change of its own. If closure ever needs one, for
example a split of a long path, it is a patch applied to a copy of the
sources as the ECO's is, with the testbench run on the patched copy and
equivalence proved against it. Such a change must not change the rate in
pixels per cycle, and the base RTL stays as it is.

Clocks and corners
~~~~~~~~~~~~~~~~~~

=========  ==========  =========  ==================
clock      func        shift      func at 90 MHz
=========  ==========  =========  ==================
core_clk   10.000 ns   50 ns      11.111 ns
det_clk    12.500 ns   50 ns      13.888 ns
=========  ==========  =========  ==================

The ratio stays 1.25, so every cycle count of this specification holds
unchanged: the line turnaround, the 176-cycle minimum line gap, the frame
gap and the FIFO depths. The rate target stays 0.80 pixel per core cycle,
which at 100 MHz is the detector's 80 Mpx/s.

Uncertainty, derates and corners are the base's: 0.33 ns for setup and
0.05 ns for hold, a 5% OCV derate on cells and nets and 10% on the SRAMs,
whose models are typical only. Setup is timed at ss_100C_1v60, and hold
must be met there and at ff_n40C_1v95.

The SRAM read capture keeps half a core period, now 5.0 ns. On the routed
90 MHz base the macros' read data arrive 0.42 to 0.58 ns after the falling
edge with the 10% derate. This rests on the typical-only model and is an
estimate.

Port budgets
~~~~~~~~~~~~

The input and output delays stay the same in ns as at 90 MHz. They stand
for the neighbours' clock-to-output and the chip's wires, which do not get
faster with this block's clock, so the block absorbs the whole cut in the
period. The time left inside the block on a port path is the period less the
budget (before uncertainty and derate):

=======================  ========  ========  ==============  ===============
interface                clock     budget    left at 90 MHz  left at 100 MHz
=======================  ========  ========  ==============  ===============
detector stream, in      det_clk   6.0 ns    7.888 ns        6.500 ns
``det_tready``, out      det_clk   6.0 ns    7.888 ns        6.500 ns
``lin_tready``, in       core_clk  4.0 ns    7.111 ns        6.000 ns
linearized stream, out   core_clk  4.0 ns    7.111 ns        6.000 ns
archive bus, in          core_clk  6.1 ns    5.011 ns        3.900 ns
archive bus, out         core_clk  5.0 ns    6.111 ns        5.000 ns
=======================  ========  ========  ==============  ===============

Every ``core_clk`` port therefore loses 11.111 - 10.000 = 1.111 ns and every
``det_clk`` port 13.888 - 12.500 = 1.388 ns. The scan ports keep 5.0 ns in
functional mode and 10 ns in shift, where the period does not change.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The Gray pointers, the FIFO words and the paths from both reset ports are
bounded by one core period of the grade, 10.0 ns, as they are by 11.111 ns at
90 MHz. Each bound is a ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, and it stays the functional core period in shift
mode as well.

Because the bound follows the grade, each grade has its own mode files, and
the bodies that they have in common carry no period:

================================  =======  ==========================================
file                              grade    sets
================================  =======  ==========================================
``constraints/func.sdc``          90 MHz   periods 11.111 and 13.888 ns, bound 11.111 ns
``constraints/shift.sdc``         90 MHz   bound 11.111 ns
``constraints/views.sdc``         90 MHz   timing views from ``func.sdc``
``constraints/func_100.sdc``      100 MHz  periods 10.0 and 12.5 ns, bound 10.0 ns
``constraints/shift_100.sdc``     100 MHz  bound 10.0 ns
``constraints/views_100.sdc``     100 MHz  timing views from ``func_100.sdc``
================================  =======  ==========================================

The common bodies are ``func_mode.sdc``, ``shift_mode.sdc``,
``views_mode.sdc`` and ``common.sdc``. Neither grade's constraints, and
neither grade's hand-off SDC, can then carry the other grade's period.

Testbench periods
~~~~~~~~~~~~~~~~~

The sign-off testbench drives ``det_clk`` at 13.888 ns and takes the core
period from the first clock of the design file. The testbench is locked, so
the grade's design file (``build/g100/design.json``, which ``make
g100-design`` makes from ``design.json``) keeps the bench periods at 11.111
and 13.888 ns and sets the timing targets to 10.0 and 12.5 ns. The bench
then runs at the grade's ratio of 1.25, and since the cycle-level
behaviour depends on the ratio alone, the rate that it measures in pixels
per core cycle is the grade's.

As an example, take a source row at the minimum line gap: 1,024 pixels and
176 cycles of flyback, 1,200 ``det_clk`` cycles in all. At a ratio of 1.25
the core has 1,500 cycles for it, and the gap was derived so that a line in
a 0.9 y-scale band at 0.80 pixel per cycle fits into them, since it needs
1,493 (see Rates, gaps and depths). With 10.0 ns in the design file the bench would run at
10.0 ns against 13.888 ns, a ratio of 1.39, and the core would get
1,200 x 13.888 / 10.0 = 1,667 cycles for the same row. That is about 11%
more cycles per row than the grade has, so the measured rate would read
high, and a design that falls behind at 1.25 could pass.

Power is the exception. The grade's sign-off runs the workload for power
with ``core_clk`` at 10.0 ns (``[power]`` in ``signoff/sdl_100.toml``), so the
core side switches at the grade's clock. The locked bench still drives
``det_clk`` at 13.888 ns, so the 208 registers of the detector side (the
input FIFO's write half and the detector reset synchronizer) switch at
72 MHz rather than 80 MHz, and the power figure is low by that part's share.

Drop-in and pins
~~~~~~~~~~~~~~~~

The grade must fit the chip's place for the base with no change on the
chip's side. Against the 90 MHz base's routed layout it keeps:

- the outline (die 3,413.2 x 1,564.0 um, core 3,392.96 x 1,542.24 um)
- every macro's place and orientation
- the power grid, with the met5 straps that are the supply pins
- every signal pin, at the same shape, layer and position.

The pin placer chooses positions from the netlist it is given, so a netlist
synthesized again can put the data bits of a stream at other places inside
their band, although every pin stays on its edge. The grade therefore
places no pins. ``flow/pins_base.txt`` holds the shape of every signal pin
of the base's routed DEF (name, layer and rectangle in database units). It
is written by ``scripts/pins_from_def.py``, committed with it, and written
again by ``make g100-pins``. The grade's floorplan creates each pin from the
table in place of the pin placer (``pins(from_table)`` in
``flow/settings_100.tcl``) and stops on a port that has no shape in it.

Three checks hold the rule:

- ``make g100-pins-check`` compares the table with the routed base.
- ``make g100-pins-check-bad`` moves one pin by 1 um in a copy of the table
  and expects the comparison to fail.
- The grade's sign-off configuration, ``signoff/sdl_100.toml``, has a
  ``[frozen]`` table against the base's routed DEF that keeps the pins, their
  order, the outline and the met5 straps.

The table and the frozen check both read the base's routed DEF, so the base
is routed before the grade is signed off.

Utilization
~~~~~~~~~~~

The rule is the base's: 44% within one point at global placement. The
outline does not move, so the rule is a budget on cell area. With the core
at 3,392.96 x 1,542.24 um (5,232,759 um2) and the seven macros at
1,897,944 um2::

    cells + taps <= 0.45 x 5,232,759 - 1,897,944 = about 456,800 um2

The base layout (commit ``1449b64``) reads 44.93% at global placement,
about 3,700 um2 under that ceiling, and a faster clock tends to add area.
Long paths are therefore closed by RTL splits and placement before cells are
upsized. A miss is listed in ``signoff/pending`` with its figure, and the
outline does not change.

At 10.0 ns the grade's timing-driven first placement pass took cells and
taps to 457,700 um2 (45.02%) with both of its repair rounds. The early
round, at an overflow of 0.3, works on rough places. The grade keeps only
the later round, at 0.18 (``place(first_pass_options)``), and reads 44.96%
(about 454,700 um2) at global placement (``runs/g100_layout.rst``).

Reset tree
~~~~~~~~~~

The core reset net drives about 713 asynchronous clear and preset pins, from
the middle band to both archive corners. Left to repair, placement built it
in the base as a serial chain of about twenty buffers, which lies on the
recovery path of the archive's first stage. In the grade, and in every
build since release 1.3, the net is built as a planned tree during
placement (``flow/reset_tree.tcl``), rooted at the test-mode multiplexer
behind the core reset synchronizer. Placement's buffers on the net are
taken out first, then the loads are split by place, level by level, as
``flow/settings.tcl`` sets:

=====  =========================================  =======================
level  group                                      driver
=====  =========================================  =======================
1      at most 32 pins within 300 um              sky130_fd_sc_hd__buf_4
2      at most 8 level-1 buffers within 800 um    sky130_fd_sc_hd__buf_8
3      at most 4 level-2 buffers within 1,600 um  sky130_fd_sc_hd__buf_12
4      the rest, one trunk                        sky130_fd_sc_hd__buf_16
=====  =========================================  =======================

Each group's buffer is placed at the load nearest the group's centre. The
tree's cells and nets are kept from repair, so that it does not grow back
into a chain. In the grade's placement, with ideal clocks, the tree in
place of the repair chain brought the recovery arrival at the archive
corner from 7.66 ns to 3.89 ns, and 3.70 ns on the final placement. The
grade's sign-off (``signoff-100-tree``) reads +5.47 ns of recovery slack
at ss, at an archive output register, where the base's chain would have
left about 1.3 ns at this period.

Clock tree
~~~~~~~~~~

The clock targets of the Floorplan section apply to the grade unchanged:
``core_clk`` insertion at most 2.5 ns at ss, register skew at most 0.25 ns,
and SRAM clock pins within 0.3 ns of the register mean. At 10 ns the same
skew takes a larger share of the cycle. The ECO does not freeze the grade's
tree, so it can be built differently from the base's, for example with the
coefficient clock gates driven from a level above the leaves so that each
gated byte arrives with the other leaves.

The grade takes the base's routed balance and hold repair on the routes,
and a tree of its own (``flow/settings_route_100.tcl``): the tree builder
chooses among clkinv_4, clkinv_8 and clkinv_16 and the clock buffers
clkbuf_8 and clkbuf_16, and the leaves that drive the coefficient clock
gates are routed on met2 to met4. Two inverters repeat the clock straight
up from the core_clk pin to the band, each register branch ends in a
buffer leaf in place of the two lowest inverter stages, and each
coefficient byte behind its gate at the same depth, so that the gated
bytes arrive with the other leaves. The grade reads 2.348 ns of insertion,
0.234 ns of register skew and SRAM clock pins within 0.125 ns of the
register mean, and meets all three targets; its latest registers are
coefficient bytes (``runs/grade_tree.rst``). The base keeps its inverter
tree, which ends earlier on its own placement.

Sign-off
~~~~~~~~

The grade has its own sign-off configuration (``signoff/sdl_100.toml``,
named ``sdl-100``, with its limits in ``signoff/sdl_100.limits.toml``), which
times ``func`` at 10.0 and 12.5 ns and ``shift`` at 50 ns with the budgets
above. Its stages are ``make g100-synth`` to ``make g100-gds`` with their
equivalence and early checks, and the results are under ``build/g100``. ``make
signoff`` builds and signs off every build: base, ECO, the 100 MHz grade
and the compact derivative. The grade's hand-off views are written into ``build/g100/views``.

Compact derivative
------------------

The compact derivative (``sdl-compact``) is the base revision for a chip
with less room per channel: the base's RTL, netlist, constraints, scan plan
and spare rule in an outline of 75% of the base's die area, with its own
floorplan, power grid, pin positions, clock tree and layout. Its function,
clocks and port budgets are the base's, and so are its limits except for
the outline (``signoff/sdl_compact.limits.toml``). The base, the ECO
revision and the grade are untouched by it.

Outline and stack
~~~~~~~~~~~~~~~~~

The outline keeps the base's shape, 2.2:1 with the long side east-west, at
75% of the base's die area (5,338,245 um2)::

    core = 6,395 sites x 487 rows = 2,941.70 x 1,324.64 um   (2.22:1)
    die  = core + 10.12 / 10.88 um margins = 2,961.94 x 1,346.40 um
         = 3,987,956 um2, 74.7% of the base's

Only the middle band shrinks, because the stack keeps the base's outer
channels, macro heights and halos:

==========================  ======================  ======================
part                        compact (um, die y)     base (um, die y)
==========================  ======================  ======================
south channel               10.88 to 50.88          10.88 to 50.88
south macro row             52.50 to 470.70         52.50 to 470.70
middle band, between halos  480.70 to 865.26        480.70 to 1,086.06
north macro row             875.26 to 1,291.80      1,096.06 to 1,512.60
north channel               1,295.52 to 1,335.52    1,513.12 to 1,553.12
==========================  ======================  ======================

The middle band is 384.56 um high against the base's 605.36 um. The
base's band follows from its 44% outline; here the band is what the
outline leaves, so its tracks are counted (Archive tracks, below) and the
layout is judged by its global route. The macro rows are the
base's, with port-0 edges facing the band and 60 um gaps. The row of four
spans 2,709.86 um from x = 126.50 um, which leaves end strips of 116.38 um
(west) and 115.46 um (east). The north row has no macro above the
hysteresis macro, so a room of 580 x 430 um between its halos opens onto
the band there; placement uses it.

If global placement or global route of this outline had overflowed after
fixes at their causes, the fallback was the same area at 2.1:1 (core
2,875.46 x 1,357.28 um, 6,251 sites by 499 rows, band about 404 um, end
strips about 73 um). It was not needed.

Utilization
~~~~~~~~~~~

The outline fixes the utilization, so the compact has a figure of its own,
derived from the base's netlist by the plan's measure (cells with taps
plus macros over the core, at global placement)::

    base cells at global placement, without taps      401,040 um2
      (44.95% x 5,232,719 - 1,897,944 - 53,274 taps)
    compact taps (floorplan)                            30,925 um2
    macros                                           1,897,944 um2
    utilization = 2,329,909 / 3,896,693              =  59.8%

The compact's floorplan check holds 59.8% within one point. The base, the
ECO revision and the grade keep 44%. The band's own cell density is
reported beside it: at global placement 32.2% of the band's area is cells
and taps (the base's band 20.0%), and 84% of the cell area lies in the
band, the rest in the room above the hysteresis macro, the outer channels
and the end strips.

Pins
~~~~

The pins keep the base's edges, layers, shapes and order along each edge,
with positions designed by section of each edge. Only the band shrinks, so
scaling every position would put the lowest and highest band pins in front
of a macro row, and their buses would have to turn through an end strip.
``scripts/pins_compact.py`` writes ``flow/pins_compact.txt`` from
``flow/pins_base.txt`` and the two outlines:

=========================  ======================================  ===========================
section                    pins                                    position in the compact
=========================  ======================================  ===========================
west and east, band        ``det_t*``, ``lin_t*``                  spread over the band in
                                                                   proportion
west and east, north row   ``arc_in``, ``arc_out``                 the base's distance from
and channel                                                        the die's top corner
south, gaps between        ``core_clk``, ``core_rst_n``,           the base's offset in the gap
macros                     ``scan_en``, ``test_mode``, chains 1
                           to 5
south, end strips          ``det_clk``, ``det_rst_n``, chains 0,   spread over the strip in
                           6 and 7                                 proportion
=========================  ======================================  ===========================

Each pin is then put on its layer's track, at least two tracks from its
neighbour. ``make compact-pins-table`` checks that the committed table is
the generator's, the floorplan check holds the placed pins to the table
and their order to the base's, and ``make compact-pins-check`` holds the
routed layout to the table.

Archive tracks
~~~~~~~~~~~~~~

The base's routed archive nets, read by layer and region with
``scripts/archive_tracks.py``, run wholly in the north channel: at the
busiest cut 99 nets on met1 and 60 on met3 (145 nets with the scan
branches), in a channel of 151 met1 and 76 met3 tracks, and none in the
band. The channel holds fewer met3 tracks than the bus has bits, so met1
takes the rest. The compact's north channel is 54.6 um from the macro
tops to the die edge (161 met1 and 80 met3 tracks), a little higher than
the base's 51.4 um, so the bus needs no tracks in the band. Routed alone
at global route on the compact floorplan, it left no overflow, and the
north channel's horizontal demand was 0.60 of its capacity on average
(0.83 at the 95th percentile). Routed with the rest, the compact's bus
takes the same layers: up to 103 nets on met1 and 60 on met3 at one cut,
none in the band.

Spare cells
~~~~~~~~~~~

The spare rule is the base's: every control register within 120 um of a
group, a coarse lattice of 400 um over the rest of the band and none in
the outer channels. Two settings differ (``flow/settings_compact.tcl``).
Placement puts some of the coordinate generator's control registers into
the room above the hysteresis macro, so a group whose lattice point lies
there keeps its place where its box is clear of the outer channels, every
halo and the placement blockages in the gaps (``spares(beyond_band)``).
The compact's registers also move farther than the base's in the second
global placement pass (gather registers up to 171 um), so the compact
places its groups and stitches its chains after that pass
(``spares(after_second_pass)``), and the dense lattice is 60 um instead of
105 um. Its spare flops are held from repair once the chains take them in
(``spares(hold_flops)``), so every group keeps its mix. This gives 55
groups (1.44% of the standard cells and taps) with the farthest control
register at 61.3 um. The compact's spare list is
``flow/spare_list_compact.csv``.

Placement, reset tree and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's placement recipe holds with one change: the first pass keeps
every repair round. The base gives them up to make room for its spares
under its 45% ceiling, which the compact does not have, and with them
setup at placement reads +0.536 ns at ss (the base +0.609 ns) against
+0.208 ns without.

The reset tree has a fifth level. With the base's four, the trunk buffer
drove the four level-3 buffers over about 3 mm of wire, from the west
archive region to the east of the band, and sign-off read 0.96 ns of slew
at their inputs against 0.75 ns. A level of pairs (buf_16, groups of two
within 2,000 um) now stands below the trunk.

The clock tree is the base's tree: inverters rooted at a clkinv_16 beside
the core_clk pin and leaves of 16. The band's centre is about 670 um above
the south edge against 780 um in the base, and the band is 2,942 um long
against 3,393 um. The compact's own route settings
(``flow/settings_route_compact.tcl``) differ from the base's in five
values. The routed balance is left out, because the compact's tree as
routed meets the clock targets and its ECO revision's wiring budget is
calibrated on it; the trim, tried on this placement, moved the latest
register later with every round it kept (2.641 ns against 2.496 ns). The
clock nets at the SRAM clock pins route on met1 to met3 and take met4 only
in the pins' access, because sign-off judges met4 at a macro pin by side
area against a ratio of 400. The reset tree's nets between its buffers
keep to met3 and met4, since its 1.7 mm level-3 net otherwise took a long
met1 run and missed slew. Slew is repaired once more after the hold
repair on the routes. met2 keeps a little more capacity (adjustment 0.10)
for the column west of the north-west macro, where the archive input bus
turns north. The compact reads 2.487 ns of insertion, 0.242 ns of register
skew and SRAM clock pins within 0.091 ns of the register mean, so it meets
all three clock targets with margins of a few picoseconds
(``runs/short_rows_clocks.rst``).

Sign-off
~~~~~~~~

The compact has its own sign-off configuration (``signoff/sdl_compact.toml``,
named ``sdl-compact``), which includes the locked
``signoff/sdl_compact.limits.toml``: the base's limits with the compact's
outline as the die-area goal. Its stages are ``make compact-place`` to
``make compact-gds``, with results under ``build/compact``. Its floorplan
check (``make compact-floorplan-check``) holds the outline to the locked
goal and the planned core, the utilization to 59.8% within one point, the
pins to ``flow/pins_compact.txt`` and to the base's order, and the base's
keep-outs, macro rows, chains, layers and spare rule. CI takes the compact
through placement with that check, its bad inputs and the early sign-off.
``make signoff`` builds and signs off all four builds.
``make signoff`` builds and signs off all five builds, the compact's ECO
revision included (below).

ECO revision of the compact derivative
--------------------------------------

A chip that takes the compact takes the ECO revision too once the
acquisition side approves it, so the compact has the base's two
revisions. ``sdl-compact-eco`` lays the ECO patch on the compact's routed
database. On the compact laid out with the input-side mends it takes the
placement form, as the base's does (ECO form on the mended base, above),
and the metal-only form stays open (``compact_eco_metal_only``); the
subsections below describe the metal-only form of release 1.6, which
``make compact-eco-gds CE_FORM=metal`` runs as released at ``68ef37d``
(on the present compact its spare exclusions no longer apply). The compact
itself is never laid out again for its ECO.

What changes
~~~~~~~~~~~~

The patch is the released one, unchanged, found anew on the compact's
routed database (the compact's netlist is the base's, but its repair
buffers differ): two registers (the arbiter's wait count) and 17 gates,
three base gates replaced. It is mapped onto the compact's spare cells
alone: no cell is added, moved, resized or removed. A replaced base gate
stays in place with its output open and its inputs on the nearest group's
tie cell. The new registers are core_clk spare flops, which keep their
clock leaf and scan chain, and their resets join the nearest leaf of the
compact's reset tree. Repair is by spare buffers alone.

=======================  ======================================================
item                     plan
=======================  ======================================================
layers                   new wiring on met1 to met3 and their vias; met4, via3,
                         met5, via4 and the power grid's special wiring are the
                         compact's
masks that may change    mcon, met1, via, met2, via2, met3 (``make
                         compact-eco-masks``; a rule allowing met1 alone must
                         reject the pair, ``make compact-eco-masks-bad``)
[frozen]                 start: the compact's routed database; keep
                         base_layers, clock_tree, pins, pin_order, outline;
                         layers met4, via3, met5, via4; no cell exceptions
targets                  the compact's limits (``signoff/sdl_compact.limits.toml``);
                         equivalence to the patched RTL, at least 0.85 pixel
                         per cycle, at most 150 cells added or moved, the input
                         FIFO at peak burst within the specification's bound
                         (the ECO revision's benches); hold at ff at least
                         +0.05 ns
clock                    the compact's tree, untouched: insertion at most 2.5
                         ns at ss, register skew at most 0.25 ns, SRAM clock
                         pins within 0.3 ns of the register mean
hand-off                 GDS, LEF, Liberty at three corners, netlist, SPEF, SDC
                         and the spare list with the used spares marked
                         (column ``eco_used``); LEF pins equal to the compact's
=======================  ======================================================

Fallback order. If met1 to met3 cannot carry the change or close the
grant-and-hold path after well-founded attempts, each recorded, met4 and
via3 are released for the change with the reason, and the record names the
masks that this adds. If that fails too, the placement form of the ECO (at
most 150 cells added or moved) is laid on the compact's routed database
under its own [frozen] table, and the metal-only form stays open in
``signoff/pending`` with its best figures. The compact laid out with the
input-side mends took the placement form without a metal-only attempt
(compact_eco_metal_only).

Before mapping
~~~~~~~~~~~~~~

``make compact-eco-reads`` reads, on the routed compact, the base pins that
the patch joins and their spread, met2 use per gcell over the patch's span
(vertical met2 wire over the met2 track length of each 6.9 um gcell,
gcells over an SRAM left out), and the grant-and-hold path's slack at ss
(``flow/eco_reads.tcl``, with the compact's own extraction). The same
timing read on the base and on its routed metal-only ECO calibrates the
wire budget of the grant-and-hold chain, the longest chain of nets from a
grant-and-hold source register through the used spares, counted as the sum
of the nets' half perimeters: the base's chain lost the base's change cost
with its wire, and the compact's may carry as much more wire as the rest
of its start slack pays for at 5 ps per um, keeping 0.1 ns. ``make
compact-eco-mapping`` fails when the mapped chain exceeds the budget
(``make compact-eco-mapping-bad`` shows it failing on a start of -0.2 ns).

Mapping
~~~~~~~

The mapper (``scripts/eco_spares.py``) is the base's, with three additions
that the base's ECO does not take, so that its mapping stays the same:

- a clock test: each new register takes only a spare flop of its own
  clock, traced through the tree to its port on the start database; the
  register's clock is read from the patched netlist. The compact's two
  det_clk spare flops (``spare_16`` and ``spare_18``, chain 7) stand near
  the control lattice and are refused. ``make compact-eco-mapper-clock-bad``
  moves every spare flop onto the detector clock's tree and sees the mapper
  stop;
- far buffers (``--far-buffers``): a cluster of loads far from its spare
  driver takes a spare buffer beside it, and spare inputs more than 200 um
  from a drive-1 base driver are fed by a spare buffer beside that driver.
  Without them the first whole sign-off read 11 pins over the 0.75 ns slew
  limit;
- exclusions (``flow/eco_spares_excluded_compact.txt``): a spare that a
  routing run could not reach is left out by name, with its reason.

Routing
~~~~~~~

The router is the base's scratch session (unchanged nets held as special
wiring, new branches on met1 to met3, spliced into the compact's
database), with the compact's route settings
(``flow/settings_route_compact_eco.tcl``):

- guides from a global route with met4's capacity taken away. The router
  chooses layers with their resistance in view and took three 170 um
  vertical legs onto met4 beside a held met4 riser;
- tie nets that lose pins are laid again whole, and kept met1 within a
  pitch of a pin that left its net is cut, since a group's tie trunk runs
  over the pins of its row.

Two rules hold for every build and leave the base's ECO unchanged: a
via2 under a held via3 stays with the pad, and a held met4 piece whose
joins to the live wiring were all cut keeps the base elements of the
shortest way back, so that it reaches the net's pins.
