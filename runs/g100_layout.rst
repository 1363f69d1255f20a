100 MHz grade: placement, reset tree and clock tree
===================================================

The grade is the base RTL synthesized at 10.0 ns and laid out in the 90 MHz
base's outline, with the base's macro places, power grid and pins
(``flow/settings_100.tcl``, ``flow/settings_route_100.tcl``). This record
covers the runs that decided its placement, its reset distribution, its
clock tree and where the output stage sits. Setup figures are at
ss_100C_1v60, hold at ff_n40C_1v95, both from the flow's own timer unless
marked as sign-off's. Clock figures are from ``make g100-check-clocks`` on
extracted wires.

Synthesis and first placement
-----------------------------

Synthesis at 10.0 ns gave 28,467 cells (27,494 at 11.111 ns), and its own
estimate read -1.23 ns on ideal clocks and fan-out wires. Placed, with scan
flops, clock gates, derates and uncertainty in, the worst register path had
+0.48 ns on ideal clocks, and after the clock tree and its repair +1.00 ns
on propagated clocks. The register paths that the review expected to miss
by about 0.26 ns at 10.0 ns therefore close in synthesis and placement
without an RTL split, and the grade has no RTL patch.

Reset tree
----------

Placement buffers the core reset on its own, and in the first placement it
did so as in the base: a chain of about twenty buffers from the
synchronizer to the archive corners, 7.66 ns of arrival at
``u_archive_pipe.arc_out[13]`` (recovery slack +2.15 ns on ideal clocks).
``flow/reset_tree.tcl`` takes those buffers out again after the first pass
and builds a tree by place: 43 buf_4 over groups of at most 32 loads within
300 um, 12 buf_8, 4 buf_12 and one buf_16 at the top, with repair kept off
the tree's nets. On the final placement the latest archive register sees
the reset after 3.70 ns, five cells from the synchronizer::

   0.63  u_core_rst_sync.stage2_q$_DFF_PN0_/Q (sdfrtp_1)
   0.94  _24689_/X (mux2_2, test-mode select)
   1.17  load_slew10163/X (buf_4)
   1.66  reset_tree_4_0/X (buf_16)
   2.44  reset_tree_3_3/X (buf_12)
   3.05  reset_tree_2_12/X (buf_8)
   3.69  reset_tree_1_43/X (buf_4)
   3.70  u_archive_pipe.arc_out[5]$_DFF_PP0_/RESET_B

In sign-off (``signoff-100``) the worst recovery slack is +6.00 ns at ss,
on ``u_archive_pipe.stage1_q[3]``, where the base's chain would have left
about 1.3 ns at this period. The worst removal slack at ff is +0.106 ns on
the detector reset into ``u_in_fifo.u_rd_sync.stage1_q[3]``, which the tree
does not drive, and +0.580 ns on the core reset.

Utilization
-----------

The plan holds the grade to 44% within one point at global placement on
the frozen outline, so cells and taps may take at most about 456,800 um2.

======================================================  ===========  ===========  ===========
placement                                               at gpl       cells+taps   setup, gpl
======================================================  ===========  ===========  ===========
first pass with both repair rounds                      45.02%       457,700      +0.53 ns
as above, synthesis estimate margin 0.0                 45.01%                    +0.16 ns
as above, synthesis estimate margin 0.02                45.01%                    +0.28 ns
first pass without repair                               44.94%       453,600      +0.35 ns
first pass with its later repair round only (kept)      44.96%       454,700      +0.37 ns
======================================================  ===========  ===========  ===========

Less margin in synthesis took cells out (27,801 at 0.0), but the
timing-driven first pass put the same area back as buffers. The first pass
repairs twice, at overflows 0.3 and 0.18. The early round works on rough
places. Without it the grade fits, and the repair after the clock tree
closes setup on propagated clocks. Without either round the placement also
fits, but its tree trimmed only to 0.251 ns of skew with 2.873 ns of
insertion, so the grade keeps the later round.

Clock tree
----------

The plan's targets are at most 2.5 ns of core_clk insertion at ss, at most
0.25 ns of register skew and SRAM clock pins within 0.3 ns of the register
mean. The grade starts from the base's tree settings (inverters, leaves of
16, the tree builder's skew bound of 0.25 ns). The tree builder's own
estimate of skew is about 0.13 ns, and routing adds about as much again.
Every tree below is routed and extracted unless marked.

===========================================================  =========  =====  ======  ======
tree                                                         insertion  skew   setup   hold
===========================================================  =========  =====  ======  ======
first placement, the base's tree settings                    2.787      0.302  +1.022  +0.091
as above, tree builder's skew bound 0.2 ns                   2.787      0.302  (the same tree)
as above, routed trim judged by slack, aim 0.25 ns           2.785      0.272  +1.036  +0.095
as above, routed trim judged by slack, aim 0.2 ns            2.776      0.253  +1.041  +0.081
as above, routed trim judged by skew, aim 0.2 ns             2.764      0.163  +0.980  +0.090
a. scripted inverter tree, gates two levels up (estimate)    3.043      0.680
a. as above, groups split at the middle (estimate)           3.082      0.812
placement without first-pass repair, trim by skew            2.873      0.251  +0.909  +0.110
final placement, untrimmed                                   2.527      0.329
final placement, trim by skew (kept)                         2.550      0.226  +0.779  +0.057
b. final placement, gates' leaves lifted, trim by skew       2.653      0.330  +0.814  +0.046
===========================================================  =========  =====  ======  ======

Routed trim. The routed tree is evened out in the finishing stage on the
extracted routes (``flow/finish.tcl``, ``cts(routed_trim)``). Judged by the
data paths' slack, the trim stopped at 0.253 ns. Judged by skew alone, it
reached 0.163 ns on the first placement and 0.226 ns on the final one. It
evens the tree without shortening it, so insertion stays where the latest
registers are.

a. Scripted tree. A tree of inverters built by place, sinks split into
leaves of at most 16 within 120 um, then groups of four, with the
coefficient gates' leaves joining two levels higher, so that the pair of
inverters they skip makes up for the gate's own delay. Each cell stood at
its group's centre. The upper levels each drove 1 to 1.5 mm of wire, at
0.45 to 0.51 ns a stage, and the archive corners came last at 3.04 ns. The
tree builder's tree reaches the same corners in fewer, stronger stages.
The attempt was judged at the tree stage and not routed, and the code is
not kept.

b. Lifted leaves. After the tree builder, each leaf inverter that drives
only coefficient gates became a clkbuf_16 on the input of the inverter
above it, which keeps the polarity and takes out one stage. The tree
builder had put all 13 such leaves under one branch, whose driver then took
17 loads and 1.4 mm of wire (0.48 ns), and the lifted buffers 0.54 ns
each. The bytes came no earlier and skew grew. The code is not kept.

The final tree, trimmed, has 2.324 to 2.550 ns at the registers and a mean
of 2.386 ns (``make g100-check-clocks`` on the layout of commit
``a91df7b``). The latest registers are the archive output registers at the
north-east corner (``u_archive_pipe.arc_out[65]``, 2.550 ns): on their
branch a level-4 inverter (clkinv_8) drives 1.8 mm of met3 and met4 in
0.54 ns and the inverter below it takes 0.55 ns on that slow edge. Next
come the output stage (2.513 ns), the fourth line buffer's registers
(2.512 ns) and the coefficient bytes (2.499 ns, 0.46 ns behind their gates);
163 registers are later than 2.5 ns. The pin lies 815 um below the middle
band, which the root buffer's net crosses on met4 (0.40 ns to the first
inverter).

c. Sizing probe on the routed tree. Cells of the routed tree were swapped
for larger ones in a copy and timed on the routed wires' extraction, not
routed again (estimates). The north-east branch's level-4 inverter as a
clkinv_16 took its registers 0.2 ns earlier, but its larger input loaded
the level-3 inverter that it shares with the rest of the east half: the
earliest register moved to 2.118 ns, the latest stayed at 2.520 ns and 326
registers were later than 2.5 ns (skew 0.402 ns). The level-6 inverter
alone gave 2.588 ns, and the 14 leaf drivers whose registers came after
2.46 ns, made one size larger, 2.740 ns. Each sizing moves a subtree against
its siblings, which is what the trim already weighs, so no sizing stage was
added. The scratch script is not kept.

Insertion misses the target by 0.05 ns, and stays in ``signoff/pending`` as
``g100_clock_insertion``. Skew
and the SRAM clock pins meet their targets.

Output stage
------------

The base's picture shows the east quarter of the middle band empty, with
the output stage about 1 mm from the ``lin_*`` pins, and the review put the
``lin_*`` output budget at about 1 ns at 100 MHz on the base's placement. In
the grade's sign-off the ``lin_*`` outputs keep +1.49 ns at ss (worst
``lin_tlast``, from the output FIFO's read pointer), ``lin_tvalid`` +2.63 ns,
and the archive inputs +1.52 ns. The worst register paths (+0.87 ns) run
from the coefficient bank into the horizontal filter's carry-save sums,
which feed the output stage. Moving the output stage toward the east pins
would lengthen those paths to buy slack on ports that have 1.5 ns, so the
output stage stays where placement puts it.

Sign-off
--------

The whole sign-off of this layout, its report lines and its worst setup and
hold paths are in ``runs/signoff_g100.rst``.

Not done
--------

Hold at ff keeps 0.047 ns on the archive inputs, less than the base's
0.094 ns. The trim runs after the hold repair of the tree stage, and no
hold repair follows it. The hold target (at least zero) is met, and a hold
repair after the trim was not tried.
