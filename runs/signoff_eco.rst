Whole sign-off of the ECO revision
==================================

``signoff run signoff/sdl_eco.toml --record -j 10`` on the ECO layout
(``make eco-layout`` on the base layout of commit ``1449b64``, stage code of
commit ``7297c12``) took 50 minutes and ended ``SIGNOFF PASS sdl-eco: 30
passed``. Against the base's run it adds the frozen-layout check, which
compares the layout with the base database, and two goals: the rate and
the cell budget. The figures went into ``runs/signoff.csv`` beside the
base's.

==========================================  ================  ================
figure                                      base              ECO
==========================================  ================  ================
setup slack, worst of modes and corners     +0.851 ns         +0.727 ns
hold slack, worst of modes and corners      +0.094 ns         +0.077 ns
clock latency, core_clk (sign-off's)        2.876 ns          2.877 ns
clock skew (sign-off's)                     0.272 ns          0.272 ns
port skew                                   0.154 ns          0.154 ns
rate, workload (goal: at least 0.85)        0.8707            0.992
cells added plus moved (goal: at most 150)                    21
cells removed, nets rerouted                                  1, 60
power, workload (estimate)                  119.32 mW         119.09 mW
static IR drop (estimate)                   0.052%            0.052%
router violations, DRC, LVS                 0, 0, clean       0, 0, clean
placed cells                                37,991            38,011
synthesized cells (sign-off's synthesis)    27,487            27,496
coverage, lines and branches                99.4%, 98.7%      99.4%, 98.7%
mutants, general and control                30/30, 19/20      30/30, 19/20
==========================================  ================  ================

Setup lost 0.12 ns to the patch: the worst path now runs from the writer's
padding state through the new grant logic into the gather
(``runs/eco_layout.rst``). Power is within 0.2% of the base's; the
workload run is 1% shorter (37,377 core cycles against 37,776). The bench counted the ECO's extra bench with the checks bound
into the arbiter and writer; at a release it would not count.

Lines from the report
---------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
           note: the design has 27486 of the 56000 cells planned
   PASS  structure    6 of 6 items passed, 41 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  crossings    6 of 6 items passed, 152 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 173 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 176 s
           note: 20 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 99.4% by the design's own bench alone, which is what binds at a release
           note: branches: 98.7% by the design's own bench alone, which is what binds at a release
   PASS  antenna      1 of 1 items passed, 233 s
   PASS  parasitics   3 of 3 items passed, 239 s
   PASS  electrical   19 of 19 items passed, 242 s
           note: 152 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        42 of 42 items passed, 247 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
   PASS  corners      12 of 12 items passed, 277 s
   PASS  macros       11 of 11 items passed, 282 s
   PASS  exceptions   3 of 3 items passed, 373 s
   PASS  constrained  19 of 19 items passed, 374 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, det_rst_n
   PASS  clocks       16 of 16 items passed, 374 s
   PASS  frozen       7 of 7 items passed, 379 s
           note: clock_tree: frozen.except allows 2 changes
           note: placement: frozen.except allows 1 changes
   PASS  gatesim      24 of 24 items passed, 379 s
   PASS  sdc          23 of 23 items passed, 381 s
           note: the design's flow.sdc names build/eco/src/constraints/func.sdc, which the main [[mode]] does not list
   PASS  power        4 of 4 items passed, 446 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          6 of 6 items passed, 508 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  mutants      2 of 2 items passed, 540 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 91 (control): ../../var/cache/crookston-sdl/build/eco/src/rtl/sram_256x32.sv:38: u_hyst.read0_q stuck at 1 as the condition of 'p0_rdata <= dout0;', in the logic of u_hyst.p0_rdata
   PASS  placement    4 of 4 items passed, 566 s
   PASS  routing      6 of 6 items passed, 621 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 678 s
           note: static, with ideal supplies: VGND over its 114 pin shapes on met5; VPWR over its 114 pin shapes on met5
   PASS  lvs          11 of 11 items passed, 1598 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 2959 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdl-eco: 30 passed; not applicable: rebuilt, levels, faults, record
