Whole sign-off of the 100 MHz grade
===================================

``signoff run signoff/sdl_100.toml --record`` on the grade's layout, built
from an empty build folder at commit ``171af13`` (``make gds``, then ``make
g100-gds g100-design``), took 19 minutes and ended ``SIGNOFF PASS sdl-100:
30 passed``. Its 19 recorded figures went into ``runs/signoff.csv`` in
commit ``a91df7b`` (run ``signoff-100``). The base was rebuilt in the same
folder first, since the frozen check compares the grade with the base's
routed layout; it came out with the recorded flow figures (setup +0.829 ns,
hold +0.085 ns). An earlier run of the same layout, before the power
workload named the grade's core period, failed the power check (the
workload ran ``core_clk`` at 11.112 ns against the mode's 10 ns) and ended
in an error on the IR drop check, which needs the power run; all its other
checks passed.

Report lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  bench        16 of 16 items passed, 19 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  crossings    6 of 6 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 87 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 105 s
   PASS  electrical   19 of 19 items passed, 108 s
   PASS  slack        42 of 42 items passed, 110 s
   PASS  corners      12 of 12 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  macros       11 of 11 items passed, 132 s
   PASS  frozen       4 of 4 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 162 s
   PASS  clocks       16 of 16 items passed, 162 s
   PASS  constrained  19 of 19 items passed, 162 s
   PASS  exceptions   3 of 3 items passed, 166 s
   PASS  sdc          23 of 23 items passed, 167 s
   PASS  mutants      2 of 2 items passed, 178 s
   PASS  placement    4 of 4 items passed, 198 s
   PASS  power        4 of 4 items passed, 212 s
   PASS  ir           2 of 2 items passed, 284 s
   PASS  routing      6 of 6 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 336 s
   PASS  lvs          11 of 11 items passed, 616 s
   PASS  drc          3 of 3 items passed, 1142 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdl-100: 30 passed; not applicable: rebuilt, levels, faults, record

Figures, beside the 90 MHz base's whole sign-off (``signoff-base-final``):

==========================================  ================  ================
figure                                      base, 90 MHz      grade, 100 MHz
==========================================  ================  ================
core_clk / det_clk period                   11.111 / 13.888   10.000 / 12.500
setup slack, worst of modes and corners     +0.851 ns         +0.867 ns
hold slack, worst of modes and corners      +0.094 ns         +0.047 ns
clock latency, core_clk (sign-off's)        2.876 ns          2.405 ns
clock skew (sign-off's)                     0.272 ns          0.243 ns
port skew                                   0.154 ns          0.180 ns
rate, workload (goal: at least 0.80)        0.8707            0.8707
power, workload (estimate)                  119.32 mW         127.97 mW
static IR drop (estimate)                   0.052%            0.055%
router violations, DRC, LVS                 0, 0, clean       0, 0, clean
placed cells                                37,991            39,021
synthesized cells (sign-off's synthesis)    27,487            28,460
cell area with the SRAMs                    2,326,339 um2     2,329,412 um2
utilization, final                          45.48%            45.53%
frozen: pins, pin order, outline, met5                        0 changes each
==========================================  ================  ================

The rate is the locked testbench's, run from the grade's design file with
the bench periods at 11.111 and 13.888 ns, the grade's ratio of 1.25.
The power run drives ``core_clk`` at 10.0 ns (``+period_ns=10.0``) and
``det_clk`` at the bench's 13.888 ns; sign-off notes that ``det_clk`` is
signed off at 12.5 ns, so the detector side's activity in the power figure
is that of 72 MHz, not 80 MHz. The frozen check counts 7,469 cells added,
6,447 removed, 22,896 resized and 31,387 moved against the base, since the
grade is a new layout in the base's frame; only pins, pin order, outline
and met5 are frozen.

Worst paths
-----------

Worst setup path at ss, from the sign-off run ``signoff-100``, the
coefficient multiply into the horizontal filter's carry-save sum::

   Startpoint: u_coef_bank.cx[19]$_DFF_P_
   Endpoint: u_hfilter.save_sum[15]$_DFF_P_
                     2.5108 ^ u_coef_bank.cx[19]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
        1.0339    6.2556 v _26358_/SUM (sky130_fd_sc_hd__fa_2)
        1.1059    7.3615 v _26359_/SUM (sky130_fd_sc_hd__fa_1)
        1.1468    8.5083 ^ _26361_/SUM (sky130_fd_sc_hd__fa_2)
                 10.6814   data arrival time
                 12.2663 ^ u_hfilter.save_sum[15]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
       -0.3300   11.9363   clock uncertainty
       -0.4485   11.5487   library setup time
                  0.8673   slack (MET)

Worst hold path at ff, an archive input into its first register at the
north-west corner, whose clock comes 0.12 ns after the registers' mean that
the port delay counts from::

   Startpoint: arc_in[82] (input port clocked by core_clk)
   Endpoint: u_archive_pipe.stage1_q[82]$_DFF_PP0_
                  0.8910 ^ u_coord_gen.step[4][21]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        0.0000    0.8910 ^ input external delay
        0.0426    0.9337 ^ arc_in[82] (in)
        0.1134    1.0471 ^ buf12145/X (sky130_fd_sc_hd__clkbuf_2)
                  1.0489   data arrival time
                  1.0121 ^ u_archive_pipe.stage1_q[82]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        0.0500    1.0621   clock uncertainty
       -0.0605    1.0017   library hold time
                  0.0472   slack (MET)


The layout picture is ``runs/route_g100.png``.
