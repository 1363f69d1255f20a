Whole sign-off of the base revision's final layout
==================================================

``signoff run signoff/sdl.toml --record -j 10`` on the layout of commit
``1449b64`` (coefficient bytes held beside their clock gates, inverter
clock tree, a second placement pass after the bytes move) took 54 minutes
and ended ``SIGNOFF PASS sdl-base: 29 passed``. This is the layout that the
ECO revision starts from. Frozen, rebuilt, levels, faults and record had
nothing to judge; the record check wrote the figures below into
``runs/signoff.csv``.

==========================================  ================  ================
figure                                      first layout      final layout
==========================================  ================  ================
setup slack, worst of modes and corners     +0.965 ns         +0.851 ns
hold slack, worst of modes and corners      +0.106 ns         +0.094 ns
clock latency, core_clk (sign-off's)        3.50 ns           2.88 ns
clock skew (sign-off's)                     0.29 ns           0.27 ns
port skew                                   0.157 ns          0.154 ns
clock slew at typical                       135.6 ps          105.7 ps
power, workload (estimate)                  117.96 mW         119.32 mW
clock power (estimate)                                        12.95 mW
static IR drop (estimate)                   0.052%            0.052% (0.93 mV)
router violations, DRC, LVS                 0, 0, clean       0, 0, clean
placed cells                                36,064            37,991
utilization, final                          45.11%            45.48%
wire length                                 2.35 m            2.74 m
coverage, lines and branches                                  99.4%, 98.7%
mutants, general and control                30/30, 19/20      30/30, 19/20
==========================================  ================  ================

Setup lost 0.11 ns to the longer wires from the coefficient array to the
multiplexers, and wire length grew by a sixth, since the bank's registers
now sit in the array and not beside their readers. Sign-off's clock figures
are its own extraction's mean arrival and skew; the project's check reads
2.946 ns of insertion (latest register) and 0.290 ns of skew on the same
layout (``runs/clock_tree.rst``), so both plan targets stay open. The
control survivor is mutant 91 (``runs/mutant_control.rst``).

Worst paths
-----------

The paths below come from the timing reports of ``release-1.0`` (commit
``0cc44f6``), which rebuilt this layout from a clean checkout with every
recorded figure equal. The working-checkout run at commit ``bacd8d4`` wrote
the same reports line for line.

The worst setup path at ss_100C_1v60 in ``func`` is the vertical filter's
multiply. A registered vertical coefficient selects the partial products,
which go through the carry-save tree into the carry-save register. Six full
adders in series take 6.36 ns of the 8.36 ns between the coefficient
register's output and the endpoint.

.. code-block:: text

   Startpoint: u_coef_bank.cy[11]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_vfilter.save_sum[42]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
        6   31.5149    0.1668    0.8449    3.9209 ^ u_coef_bank.cy[11]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
       12  111.6724    0.1022    0.1388    4.8481 v rebuffer10376/Y (sky130_fd_sc_hd__inv_12)
        1    4.8639    0.1201    0.1973    5.4821 v _27963_/Y (sky130_fd_sc_hd__a22oi_2)
        1    5.8266    0.1549    1.0451    6.8736 v _27965_/SUM (sky130_fd_sc_hd__fa_2)
        1    3.0064    0.1335    0.9308   12.2817 v _43077_/SUM (sky130_fd_sc_hd__fa_2)
                                          12.2818   data arrival time
                       0.1473    0.0066   13.7905 ^ u_vfilter.save_sum[42]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.3300   13.4605   clock uncertainty
                                 0.1268   13.5873   clock reconvergence pessimism
                                -0.4550   13.1324   library setup time
                                          13.1324   data required time
                                           0.8505   slack (MET)

The worst hold check at ff_n40C_1v95 in ``func`` is a removal check. The
detector-domain reset is released from the second synchronizer stage,
through the test-mode multiplexer of the reset synchronizer, to a flop of
the FIFO's read-pointer synchronizer, all on ``det_clk``. The worst hold
check between two registers has +0.100 ns.

.. code-block:: text

   Startpoint: u_det_rst_sync.stage2_q$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by det_clk)
   Endpoint: u_in_fifo.u_rd_sync.q[3]$_DFF_PP0_
             (removal check against rising-edge clock det_clk)
   Path Group: asynchronous
   Path Type: min
        2    5.7120    0.0467    0.1908    0.6036 ^ u_det_rst_sync.stage2_q$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        8   32.7835    0.1320    0.1629    0.7665 ^ _42774_/X (sky130_fd_sc_hd__mux2_2)
                       0.1320    0.0005    0.7670 ^ u_in_fifo.u_rd_sync.q[3]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                                           0.7670   data arrival time
                       0.0518    0.0020    0.4561 ^ u_in_fifo.u_rd_sync.q[3]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                 0.0500    0.5061   clock uncertainty
                                -0.0432    0.4629   clock reconvergence pessimism
                                 0.2104    0.6732   library removal time
                                           0.6732   data required time
                                           0.0938   slack (MET)

Lines from the report
---------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
           note: the design has 27477 of the 56000 cells planned
   PASS  structure    6 of 6 items passed, 39 s
   PASS  bench        16 of 16 items passed, 53 s
   PASS  crossings    6 of 6 items passed, 128 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 243 s
   PASS  electrical   19 of 19 items passed, 245 s
           note: 152 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        42 of 42 items passed, 250 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
   PASS  antenna      1 of 1 items passed, 261 s
   PASS  corners      12 of 12 items passed, 284 s
   PASS  grid         7 of 7 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 334 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  rtl          6 of 6 items passed, 554 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  exceptions   3 of 3 items passed, 555 s
   PASS  constrained  19 of 19 items passed, 555 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, det_rst_n
   PASS  clocks       16 of 16 items passed, 556 s
   PASS  sdc          23 of 23 items passed, 558 s
   PASS  gatesim      24 of 24 items passed, 615 s
   PASS  macros       11 of 11 items passed, 615 s
   PASS  power        4 of 4 items passed, 616 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  coverage     3 of 3 items passed, 618 s
           note: 20 points in constant functions, or in code that constants switch off, are not counted
   PASS  placement    4 of 4 items passed, 672 s
   PASS  routing      6 of 6 items passed, 758 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 847 s
           note: survivor 91 (control): rtl/sram_256x32.sv:38: u_hyst.read0_q stuck at 1 as the condition of 'p0_rdata <= dout0;', in the logic of u_hyst.p0_rdata
   PASS  ir           2 of 2 items passed, 848 s
           note: static, with ideal supplies: VGND over its 114 pin shapes on met5; VPWR over its 114 pin shapes on met5
   PASS  lvs          11 of 11 items passed, 1678 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 3245 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
