Whole sign-off of the base revision
===================================

The first whole ``signoff run signoff/sdl.toml --record`` on the routed base
revision (RTL freeze, 48 phases, single clock gates in the tree) took 55
minutes and ended ``SIGNOFF PASS sdl-base: 29 passed``. Frozen, rebuilt,
levels and faults had nothing to judge, and the record check wrote
``runs/signoff.csv`` for later runs to be compared with.

==========================================  ================  ============================
figure                                      value             note
==========================================  ================  ============================
setup slack, worst of modes and corners     +0.965 ns
hold slack, worst of modes and corners      +0.106 ns         ff_n40C_1v95
clock latency (sign-off's figure)           3.50 ns
clock skew (sign-off's figure)              0.29 ns
port skew                                   0.157 ns
clock slew at typical                       135.6 ps          limit 150 ps
power, workload                             117.96 mW         68.4 mW of it SRAMs, estimate
static IR drop                              0.052% (0.93 mV)  fed over the met5 pins, estimate
router violations, DRC                      0, 0
synthesized cells                           27,487
placed cells                                36,064
utilization                                 45.11%            44.83% at global placement
die                                         5,338,245 um2     3,413.2 x 1,564.0 um
==========================================  ================  ============================

An exploratory run before it, on the layout of the RTL before the output
flags were gated (``runs/xcheck_flags.rst``), failed only ``rtl`` on
``lin_tlast`` and ``lin_tuser``, as expected, and ``record``, for which no
``runs/signoff.csv`` existed yet.

The sign-off command empties its output folder at every run, and the timing
reports of this run were lost with the next one. The worst setup and hold
paths of the final base layout are quoted in ``runs/signoff_closed.rst``.

Lines from the report
---------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  crossings    6 of 6 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  parasitics   3 of 3 items passed, 179 s
   PASS  electrical   19 of 19 items passed, 180 s
   PASS  slack        42 of 42 items passed, 226 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
   PASS  antenna      1 of 1 items passed, 238 s
   PASS  macros       11 of 11 items passed, 243 s
   PASS  corners      12 of 12 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 283 s
   PASS  gatesim      24 of 24 items passed, 321 s
   PASS  constrained  19 of 19 items passed, 324 s
   PASS  clocks       16 of 16 items passed, 324 s
   PASS  exceptions   3 of 3 items passed, 324 s
   PASS  sdc          23 of 23 items passed, 328 s
   PASS  power        4 of 4 items passed, 382 s
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 488 s
           note: static, with ideal supplies: VGND over its 114 pin shapes on met5; VPWR over its 114 pin shapes on met5
   PASS  placement    4 of 4 items passed, 492 s
   PASS  rtl          6 of 6 items passed, 514 s
   PASS  routing      6 of 6 items passed, 588 s
   PASS  lvs          11 of 11 items passed, 1546 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 3019 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The project's own checks on the same routed design (``scripts/signoff_checks.sh``)
passed 13 of 14: the verdict, equivalence of the routed netlist with the
RTL, the scan shift through all eight chains, the archive stages, the
four-state run, the floorplan targets and the hand-off views, each beside
its bad-input run. The clock targets failed, as below.

With the outline frozen in the settings, a rebuild gave the same final DEF
and netlist, and the goal on the die area (at most 5,338,245 um2) passes.

What it does not cover
----------------------

The project's own clock-target script misses two of the plan's targets
(insertion 3.65 ns against 2.5, register skew 0.33 ns against 0.25; see
``route_first.rst``), so the design as a whole is not signed off. The SRAMs
are black boxes to DRC and LVS, and metal density was not checked. The drop
analysis feeds each net over all of its met5 pin shapes, as the block's
pins are the chip's feed points; the chip's own drop adds to it.
