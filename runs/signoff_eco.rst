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

Worst paths
-----------

The paths below come from the timing reports of ``release-1.0`` (commit
``0cc44f6``), which rebuilt the ECO layout from a clean checkout with every
recorded figure equal. The working-checkout run at commit ``8cff7ac`` wrote
the same reports line for line.

The worst setup path at ss_100C_1v60 in ``func`` starts at the writer's
padding state and passes the two new grant gates (``eco_gate_566`` with the
gather's straddle flag, ``eco_gate_564`` with the writer's request). From
there it runs through the gather's acceptance of a coordinate record into
the read of the coordinate store and its count ``stored``. The base's worst
path, the vertical multiply, is next at +0.850 ns.

.. code-block:: text

   Startpoint: u_line_writer.padding_q$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_coord_gen.stored[4]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
        1   13.5355    0.1684    0.8193    3.8920 v u_line_writer.padding_q$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
        1    1.8500    0.1601    0.2495    5.3785 v eco_gate_566/Y (sky130_fd_sc_hd__nand4_1)
        6  107.5876    0.2491    0.5440    6.3888 v eco_gate_564/X (sky130_fd_sc_hd__and2_4)
        2    6.2347    0.0987    0.4936    7.6512 v _32053_/X (sky130_fd_sc_hd__and3_1)
        1    2.1600    0.0933    0.1741   12.2941 v _42813_/X (sky130_fd_sc_hd__xor2_1)
                                          12.2941   data arrival time
                       0.1031    0.0018   13.8439 ^ u_coord_gen.stored[4]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.3300   13.5139   clock uncertainty
                                 0.1688   13.6827   clock reconvergence pessimism
                                -0.6613   13.0214   library setup time
                                          13.0214   data required time
                                           0.7272   slack (MET)

The worst hold check at ff_n40C_1v95 in ``func`` is the removal check of a
flop that the ECO added. The core reset is released from its synchronizer,
through the test-mode multiplexer, to the arbiter's wait counter. The base's
worst removal check, in the detector domain, is unchanged at +0.094 ns.

.. code-block:: text

   Startpoint: u_core_rst_sync.stage2_q$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_lb_arbiter.wait_count_q[0]$_DFF_PP0_
             (removal check against rising-edge clock core_clk)
   Path Group: asynchronous
   Path Type: min
        2    6.3482    0.0503    0.1951    1.2977 ^ u_core_rst_sync.stage2_q$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        3   21.4868    0.1457    0.1550    1.4526 ^ _23827_/X (sky130_fd_sc_hd__mux2_1)
                       0.1457    0.0003    1.4530 ^ u_lb_arbiter.wait_count_q[0]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                                           1.4530   data arrival time
                       0.0604    0.0014    1.2187 ^ u_lb_arbiter.wait_count_q[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                 0.0500    1.2687   clock uncertainty
                                -0.1078    1.1609   clock reconvergence pessimism
                                 0.2145    1.3755   library removal time
                                           1.3755   data required time
                                           0.0775   slack (MET)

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
