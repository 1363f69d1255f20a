The grade's clock tree with clock buffers
=========================================

The 100 MHz grade read 2.575 ns of core_clk insertion against the plan's
2.5 ns (and the 2.550 ns listed at release 1.6), with 0.237 ns of skew, on
the layout of ``7d4e265`` (``clock_balance.rst``). This run gives the
grade's tree builder clock buffers beside its inverters and routes the
leaves of the coefficient clock gates on met2 to met4
(``flow/settings_route_100.tcl``, ``route(gate_leaf_layers)`` in
``flow/global_route.tcl``). The grade reads 2.348 ns of insertion and
0.234 ns of skew. The base, its ECO revision, the compact and the
compact's ECO revision take none of it: their routed DEFs come out
byte-equal to those of ``7d4e265`` and ``db5843f``.

Every try below starts from the grade's placement of ``7d4e265``, with
its own constraints, and runs the tree, the global and detailed routes, the
routed balance, the hold repair and the finish at four threads; the figures
are the clock check's on the extracted final database.

Cause
-----

With inverters alone the tree builder drove the 1,090 um from the root
inverter beside the core_clk pin (1587, 0) to the middle band with that
one inverter, then reached the coefficient bank, 900 um from the pin,
through five more inverter stages that cross the band and back (4.5 mm of
trunk wire on the latest path). Each stage was already clkinv_16, so the
balance had nothing left to size up, and the gates (sdlclkp_4, 0.49 ns with
a 0.31 ns edge at their clock pin) put the bank's bytes last::

  port 0.174, root 0.255, then 0.290, 0.332, 0.345, 0.253, leaf 0.309,
  gate 0.490 ns: 2.575 ns

The gate leaves drove 28 to 38 gates over about 850 um, routed mostly on
met1 and met2.

Tries
-----

Grade's placement, tree and routes as named; insertion and skew from the
clock check; the balance's own last reading beside them.

====================================================================  =========  =====  ===============
try                                                                   insertion  skew   balance reading
====================================================================  =========  =====  ===============
inverter tree as at ``7d4e265``                                       2.575      0.237  2.327 to 2.557
gate leaves on met3 to met4                                           2.567      0.225  2.331 to 2.554
gate leaves on met2 to met4                                           2.562      0.220  2.330 to 2.548
the same, no hold repair on the routes                                2.562      0.220  2.330 to 2.548
all leaves on met3 to met4                                            2.581      0.221  2.342 to 2.569
all leaves on met2 to met4                                            2.561      0.217  2.333 to 2.549
tree builder's spacing rule on every tree net short of the registers  2.556      0.259  2.281 to 2.542
the same with gate leaves on met2 to met4                             2.561      0.214  2.326 to 2.548
tree cells clkinv_8, clkinv_16, clkbuf_16                             2.597      0.304  2.281 to 2.585
tree cells clkinv_8, clkinv_16, clkbuf_8, clkbuf_16                   2.319      0.252  2.055 to 2.309
tree cells clkinv_8, clkinv_16, clkbuf_4, clkbuf_8, clkbuf_16         2.415      0.226  2.178 to 2.404
tree cells clkinv_4, clkinv_8, clkinv_16, clkbuf_8, clkbuf_16 (kept)  2.348      0.234  2.105 to 2.339
the kept cells, gate leaves on the signal layers                      2.365      0.280  2.075 to 2.354
====================================================================  =========  =====  ===============

Every row from the third on routes the gate leaves on met2 to met4 unless
it says otherwise. Three more runs tried a change of the balance that
also sizes clock buffers (clkbuf_1 to clkbuf_16): with clkinv_8,
clkinv_16, clkbuf_8 and clkbuf_16 it read 2.319 / 0.263 ns (2.325 /
0.262 ns with the gate leaves on the signal layers), and with the kept
cells 2.348 / 0.235 ns. It did not reach the skew where the kept cells
did without it, so it was not kept.

With clock buffers to choose from, the tree builder runs two inverters of
about 410 um each straight up from the pin to the band (0.174 and 0.183
ns) and closes each register branch with a clkbuf_16 or clkbuf_8 leaf in
place of the two lowest inverter stages: the registers sit behind six
inverters and a buffer leaf (0.345 ns on the earliest path), and the
coefficient bytes behind six inverters and their gate, where before the
registers sat behind eight inverters and the bytes behind six and the
gate. The tree-stage estimate fell from 2,384.5 to 2,603.7 ps
to 2,234.7 to 2,415.3 ps. The latest path of the kept tree::

  port 0.156, root 0.174, then 0.183, 0.197, 0.340, 0.426, leaf 0.314,
  gate 0.473 ns: 2.348 ns

The balance took the level-1 repeater from clkinv_4 to clkinv_8 (2.469 to
2.338 ns by its own reading) and five level-5 branches one size down;
below its 2.4 ns aim it speeds nothing up. Its latest registers are still
coefficient bytes (``u_coef_bank``,
2.165 to 2.348 ns); the earliest is ``u_gather.decode_jac[6]`` behind a
clkbuf_16 leaf at 2.115 ns. The SRAM clock pins lie within 0.125 ns of the
registers' mean (2.216 ns).

With clkinv_8, clkinv_16, clkbuf_8 and clkbuf_16 the tree ends earliest
(2.319 ns), but its earliest leaves (clkbuf_8 leaves of 16 registers at
2.04 to 2.06 ns) cannot be slowed by the balance: clkbuf_4 leaves them at
0.283 ns of clock slew, over its 0.25 ns limit, and a delay buffer ahead
of them adds 0.17 to 0.22 ns, which overshoots the floor by more than they
lie under it, and the balance takes a move only where it brings the
earliest register nearer to the floor. The kept cells add clkinv_4, whose
tree is 29 ps later and within skew.

The 90 MHz base with the grade's settings (tree cells and gate leaves)
reads 2.559 ns of insertion and 0.277 ns of skew (balance reading 2.261 to
2.547 ns), against 2.409 and 0.191 ns with its inverter tree, so the base
keeps its tree.

The balance's reading and the final extraction
----------------------------------------------

The balance's last reading and the clock check differ by 14 ps on the
grade (2.548 against 2.562 ns with the gate leaves on met2 to met4), with
or without the hold repair on the routes. The final database's wires,
extracted with every fill and decap cell taken out of it, read 2.548 ns
again; with them, 2.562 ns. So the fill and decap cells placed after the
balance add that much to the extracted clock wires, not the hold repair.
The earlier record (``clock_balance.rst``) put the 18 ps that the grade's
check read over the balance on the hold repair; it was measured before and
after both steps together. The balance still judges its moves on the
wires before fill.

Results
-------

From ``make g100-check-clocks`` on ``build/g100/route/6_final.odb`` at
``2caa79b``:

============================  ======================  ======================
figure (ns)                   before (``7d4e265``)    now (``2caa79b``)
============================  ======================  ======================
insertion (plan 2.5)          2.575                   2.348
register skew (0.25)          0.237                   0.234
earliest register             2.339                   2.115
SRAM clock pins (0.3)         0.070                   0.125
============================  ======================  ======================

``g100_clock_insertion`` is taken out of ``signoff/pending``.

Sign-off
--------

``signoff run signoff/sdl_100.toml -j 10 --record`` on the grade's layout
of ``2caa79b``, alone on the machine (``signoff-100-tree``)::

  PASS  slack        42 of 42 items passed, 131 s
  PASS  electrical   19 of 19 items passed, 126 s
  PASS  clocks       16 of 16 items passed, 199 s
  PASS  lvs          11 of 11 items passed, 790 s
  PASS  drc          3 of 3 items passed, 1537 s
  SIGNOFF PASS sdl-100: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ======================  ======================
figure                          ``signoff-100-bal``     ``signoff-100-tree``
==============================  ======================  ======================
setup at ss, 10.0 ns (ns)       +0.642                  +0.845
hold at ff (ns)                 +0.108                  +0.143
recovery at ss / removal (ns)   +5.38 / +0.171          +5.47 / +0.182
placed cells                    38,960                  37,051
power at tt (mW, estimate)      128.55                  126.63
IR drop, worst rail             0.062%                  0.055%
clock slew at registers (ps)                            140.6
==============================  ======================  ======================

The grade's power run drives det_clk at the bench's 13.888 ns. Its frozen
check finds the pins, pin order, outline and met5 unchanged against the
base's.

Own checks and CI
-----------------

``scripts/signoff_checks.sh`` on the five routed builds (the base, its ECO
revision and the compact's two as laid at ``7d4e265`` and ``db5843f``,
byte-equal again at ``2caa79b``; the grade of ``2caa79b``): 68 passed, 0
open, 0 failed, in 9.0 minutes. The grade's clock step passes.

CI from a fresh clone of ``f1e9033`` with an empty HOME (``.ci/run``): 35
passed, 0 failed, 806 s, while a clean-checkout ``make signoff`` ran beside
it.
