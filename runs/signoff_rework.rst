Whole sign-off of the reworked layouts
======================================

The base was laid out again with the 100 MHz grade's methods (first
placement with the later repair round only, reset tree before the clock
tree, routed trim judged by skew, hold repair after the trim), the ECO
stage ran on the new base, and the grade was laid out again with the same
scripts. RTL, constraints, outline, macros, grid and pins are as released.
Each layout had one whole ``signoff run ... --record -j 10``, one at a
time, and the clock check (``make check-clocks``, ``make
g100-check-clocks``). Figures are from the sign-off reports unless marked
as the flow's.

Base revision (``signoff-base-1.3``)
------------------------------------

Layout of commit ``5adc4ab``, from an empty build folder (``make gds``,
1 minute 36 seconds). The run took 21 minutes::

   PASS  slack        42 of 42 items passed, 84 s
   PASS  clocks       16 of 16 items passed, 152 s
   PASS  power        4 of 4 items passed, 235 s
   PASS  ir           2 of 2 items passed, 316 s
   PASS  lvs          11 of 11 items passed, 638 s
   PASS  drc          3 of 3 items passed, 1231 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================================  ==================  ==================
figure                                      release 1.1         rework
==========================================  ==================  ==================
setup slack, worst of modes and corners     +0.851 ns           +1.192 ns
hold slack, worst of modes and corners      +0.094 ns           +0.125 ns
recovery at ss / removal at ff, worst                           +6.638 / +0.145 ns
core_clk mean register arrival at ss        2.876 ns            2.400 ns
clock skew (sign-off's)                     0.272 ns            0.176 ns
port skew                                   0.154 ns            0.078 ns
core_clk insertion / skew (clock check)     2.946 / 0.290 ns    2.499 / 0.178 ns
placed cells                                37,991              37,171
utilization at global placement / final     44.93% / 45.48%     44.94% / 45.31%
power, workload (estimate)                  119.32 mW           118.92 mW
static IR drop (estimate)                   0.052%              0.052%
router violations, DRC, LVS                 0, 0, clean         0, 0, clean
==========================================  ==================  ==================

The reset tree takes the core reset to the archive corners in five
buffers, so recovery at ss has 6.6 ns to spare. The worst removal check at
ff is the detector reset into ``u_core_clear_sync.stage1_q``, which the
tree does not drive. The hold repair after the trim added 116 buffers, and
the flow's hold figure went from +0.114 to +0.125 ns. The pins equal the
committed table (``make g100-pins-check``), and the LEF's pins equal the
DEF's (``make views-check``).

Worst setup path at ss, a coefficient byte into the vertical filter's
carry-save sum::

   Startpoint: u_coef_bank.cy[13]$_DFF_P_
   Endpoint: u_vfilter.save_sum[42]$_DFF_P_
                     2.5558 ^ u_coef_bank.cy[13]$_DFF_P_/CLK (sdfxtp_4)
        0.8927    3.4485 ^ u_coef_bank.cy[13]$_DFF_P_/Q
        0.9919    6.1284 v _27965_/SUM (fa_2)
        1.1462    8.4906 ^ _27994_/SUM (fa_2)
        0.9207   11.5222 v _43077_/SUM (fa_2)
                 11.5223   data arrival time
                 13.3723 ^ u_vfilter.save_sum[42]$_DFF_P_/CLK (sdfxtp_1)
       -0.3300   13.0423   clock uncertainty
       -0.4521   12.7142   library setup time
                  1.1919   slack (MET)

Worst hold path at ff, an archive input into its first register, behind
the hold buffer that the repair put there::

   Startpoint: arc_in[51] (input port clocked by core_clk)
   Endpoint: u_archive_pipe.stage1_q[51]$_DFF_PP0_
                  0.9074   input external delay (register mean)
        0.0393    0.9467 ^ arc_in[51] (in)
        0.1882    1.1350 ^ buf12667/X (dlygate4sd1_1)
                  1.1365   data arrival time
                  1.0255 ^ u_archive_pipe.stage1_q[51]$_DFF_PP0_/CLK (sdfrtp_2)
        0.0500    1.0755   clock uncertainty
       -0.0642    1.0112   library hold time
                  0.1253   slack (MET)

The layout picture is ``runs/route_1_3.png``.

100 MHz grade (``signoff-100-1.3``)
-----------------------------------

Layout of commit ``5adc4ab`` (``make g100-gds g100-design``), with the
hold repair after its trim and the tree builder's tree. The run took 22
minutes, and its frozen check compared the grade with the new base::

   PASS  slack        42 of 42 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 151 s
   PASS  frozen       4 of 4 items passed, 163 s
   PASS  power        4 of 4 items passed, 227 s
   PASS  ir           2 of 2 items passed, 306 s
   PASS  lvs          11 of 11 items passed, 690 s
   PASS  drc          3 of 3 items passed, 1314 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdl-100: 30 passed; not applicable: rebuilt, levels, faults, record

==========================================  ==================  ==================
figure                                      release 1.2         rework
==========================================  ==================  ==================
setup slack, worst of modes and corners     +0.867 ns           +0.867 ns
hold slack, worst of modes and corners      +0.047 ns           +0.102 ns
recovery at ss / removal at ff, worst       +6.00 / +0.106 ns   +6.003 / +0.155 ns
core_clk mean register arrival at ss        2.405 ns            2.405 ns
clock skew (sign-off's)                     0.243 ns            0.243 ns
core_clk insertion / skew (clock check)     2.550 / 0.226 ns    2.550 / 0.226 ns
placed cells                                39,021              39,093
utilization at global placement / final     44.96% / 45.53%     44.96% / 45.54%
power, workload (estimate)                  127.97 mW           128.04 mW
static IR drop (estimate)                   0.055%              0.055%
frozen: pins, pin order, outline, met5      0 changes each      0 changes each
router violations, DRC, LVS                 0, 0, clean         0, 0, clean
==========================================  ==================  ==================

The grade's placement and tree are those of release 1.2, since its
settings for them did not change. The hold repair after the trim added 69
buffers and raised hold at ff from +0.047 to +0.102 ns, with setup
unchanged. Clock insertion still misses the plan's 2.5 ns by 0.050 ns
(``signoff/pending``); the trunk repeater tried on it is in
``runs/clock_tree.rst``.

Worst setup path at ss, as in release 1.2::

   Startpoint: u_coef_bank.cx[19]$_DFF_P_
   Endpoint: u_hfilter.save_sum[15]$_DFF_P_
                     2.5108 ^ u_coef_bank.cx[19]$_DFF_P_/CLK (sdfxtp_4)
        1.0339    6.2556 v _26358_/SUM (fa_2)
        1.1059    7.3615 v _26359_/SUM (fa_1)
        1.1468    8.5083 ^ _26361_/SUM (fa_2)
                 10.6814   data arrival time
                 12.2663 ^ u_hfilter.save_sum[15]$_DFF_P_/CLK (sdfxtp_1)
       -0.3300   11.9363   clock uncertainty
       -0.4485   11.5487   library setup time
                  0.8673   slack (MET)

Worst hold path at ff, an archive input into its first register, now
behind a hold buffer::

   Startpoint: arc_in[89] (input port clocked by core_clk)
   Endpoint: u_archive_pipe.stage1_q[89]$_DFF_PP0_
                  0.8910   input external delay (register mean)
        0.0246    0.9156 ^ arc_in[89] (in)
        0.1837    1.0993 ^ buf12152/X (dlygate4sd1_1)
                  1.1006   data arrival time
                  1.0137 ^ u_archive_pipe.stage1_q[89]$_DFF_PP0_/CLK (sdfrtp_1)
        0.0500    1.0637   clock uncertainty
       -0.0646    0.9991   library hold time
                  0.1015   slack (MET)

The layout picture is ``runs/route_g100_1_3.png``.

ECO revision (``signoff-eco-1.3``)
----------------------------------

The ECO stage ran on the new base with the same patch (``eco/``). The
patch generator, on the new base's netlist, adds the same two registers
and 15 gates and removes one gate, as on release 1.1's base:

=====================  ==============  ===============================================
item                   release 1.1     rework
=====================  ==============  ===============================================
added (patch)          17              17
added after repair     21              30
removed                1 (_32650_)     1 (remap14534, and3b_1)
moved                  0               0
added and moved        21              30 (limit 150, ``make eco-count``)
=====================  ==============  ===============================================

``remap14534`` is the gate whose function the patch replaces, and it now
stands in the ECO configuration's frozen exceptions in place of
``_32650_``. The patch report of the ECO stage (``make eco-patch``, written
by ``scripts/eco_patch.py`` into ``build/eco/route/reports/patch.txt``)::

   registers added 2
   gates added 15
   cells removed 1
   removed remap14534 sky130_fd_sc_hd__and3b_1

Three runs failed on the way, each on a fault of the ECO stage or its
patch, and each fix is a change to the stage's scripts:

1. The ECO stage stopped on the reset tree: a new wait-count register
   joins a reset-tree net, which placement holds from repair (ODB-0373).
   The stage now lifts the hold for that one connection.
2. ``signoff-eco-1.3-first`` (layout of ``5adc4ab``) failed one check::

      FAIL  electrical   17 of 19 items passed, 87 s
            fail slew/func/ss_100C_1v60: 4 pins over; worst eco_gate_570/B 1.147 ns (at most 0.75), eco_gate_572/Y 1.147 ns (at most 0.75)

   The rows beside two new gates were full, and legalization moved
   ``eco_gate_570`` and ``eco_gate_567`` 150 um from where the repair had
   sized their nets, so a nor2_1 drove the long wire. The stage now
   repairs the patch's nets once more after legalization, with the base
   held, and legalizes again (``5d1267f``). A second whole run on that
   layout passed (setup +0.742 ns, hold +0.126 ns).
3. The first release run (``release-1.3-first``, clean checkout of
   ``e376d5f``) passed all three sign-off runs and failed one own check,
   the scan shift through the ECO's chains::

      scan_chains: FAIL: RuntimeError: chain 3: 0 scan loads after u_line_writer.wr_req$_DFF_PP0_

   On the new base the write request reached its readers and the next
   register's scan input through one buffer (``rebuffer3881``). The patch
   generator moved every load of that buffer's net onto the new gate that
   qualifies the request, the scan input too, since with ``scan_en`` held
   low a scan pin looks free to its simulation, and then removed the
   buffer. Equivalence and sign-off, which hold ``scan_en`` low, could not
   see it. The generator now leaves scan pins on their nets (``4e32c2e``),
   the buffer stays, and one gate is removed, as above.

Final run (``signoff-eco-1.3``, layout of commit ``4e32c2e``), 24 minutes::

   PASS  slack        42 of 42 items passed, 121 s
   PASS  clocks       16 of 16 items passed, 178 s
   PASS  frozen       7 of 7 items passed, 199 s
   PASS  power        4 of 4 items passed, 209 s
   PASS  lvs          11 of 11 items passed, 720 s
   PASS  drc          3 of 3 items passed, 1343 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdl-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check finds no change of pins, pin order, outline, clock tree,
placement or met5 beyond the listed names, and every listed name matches a
change. ``make eco-scan-shift`` passes on all eight chains, and ``make
eco-equiv-route`` proves the routed netlist equal to the patched RTL.

==========================================  ==================  ==================
figure                                      release 1.1         rework
==========================================  ==================  ==================
setup slack, worst of modes and corners     +0.727 ns           +0.720 ns
hold slack, worst of modes and corners      +0.077 ns           +0.126 ns
recovery at ss / removal at ff, worst                           +6.633 / +0.145 ns
core_clk insertion / skew (clock check)     2.947 / 0.291 ns    2.499 / 0.176 ns
review finding E-3, the flow's slack at ss  3.37 ns             4.38 ns
rate, workload (goal: at least 0.85)        0.992               0.992
power, workload (estimate)                  119.09 mW           118.71 mW
static IR drop (estimate)                   0.052%              0.052%
==========================================  ==================  ==================

Worst setup path at ss, from the detector clear through two new gates and
their slew buffers into the coordinate generator::

   Startpoint: u_det_clear_sync.q$_DFF_PP0_
   Endpoint: u_coord_gen.stored[4]$_DFF_PP0_
                     2.4736 ^ u_det_clear_sync.q$_DFF_PP0_/CLK (sdfrtp_1)
        0.6361    5.2506 ^ load_slew17913/X (buf_2)
        0.2937    5.5443 v eco_gate_560/Y (nand4_1)
        0.4447    5.9890 v load_slew17906/X (buf_2)
        0.5168    6.5058 v eco_gate_558/X (and2_4)
                 11.8514   data arrival time
                 13.4356 ^ u_coord_gen.stored[4]$_DFF_PP0_/CLK (sdfrtp_1)
       -0.3300   13.1056   clock uncertainty
       -0.6612   12.5712   library setup time
                  0.7198   slack (MET)

Worst hold path at ff, as on the base: ``arc_in[51]`` into
``u_archive_pipe.stage1_q[51]`` behind ``buf12667`` (dlygate4sd1_1),
+0.1255 ns.

The layout picture is ``runs/route_eco_1_3.png``.
