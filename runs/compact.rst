Compact derivative: floorplan, layout and sign-off
==================================================

The compact derivative is the base revision's netlist (commit ``87c3fe3``'s
synthesis, 26,772 cells), constraints, scan plan and spare rule in an
outline of 75% of the base's die area. These runs chose its floorplan,
placement settings, reset tree and clock tree. The layout is that of
commit ``4c5f2fc``, and its whole sign-off run is ``signoff-compact-1.5``
in ``runs/signoff.csv``.

Outline
-------

Core 2,941.70 x 1,324.64 um (6,395 sites by 487 rows, 2.221:1), die
2,961.94 x 1,346.40 um (3,987,956 um2, inside the locked goal of 3,900,000
to 4,003,700 um2). The floorplan script places the base's macro rows in it
unchanged::

   floorplan: core 2941.70 x 1324.64 um, 3.897 mm2
   floorplan: u_grid_even.u_macro   R0 at 126.500 875.260 to 809.600 1291.800
   floorplan: u_grid_odd.u_macro    MX at 126.500 54.160 to 809.600 470.700
   floorplan: u_hyst.u_macro        MX at 869.860 52.500 to 1349.640 450.000
   floorplan: u_lb_bank0.u_macro    MX at 1409.900 54.160 to 2093.000 470.700
   floorplan: u_lb_bank1.u_macro    MX at 2153.260 54.160 to 2836.360 470.700
   floorplan: u_lb_bank2.u_macro    R0 at 1409.900 875.260 to 2093.000 1291.800
   floorplan: u_lb_bank3.u_macro    R0 at 2153.260 875.260 to 2836.360 1291.800
   floorplan: taps 30925 um2, utilization before placement 58.41%
   floorplan: middle band 480.70 to 865.26 um

The band is 384.56 um high (the base's 605.36 um), the end strips are
116.38 and 115.46 um wide, and the north row leaves a room of 580 x 430 um
above the hysteresis macro. The base's power grid script lays the same
rails and straps on it: met5 straps cover 15.3% of the die (floorplan
check), each SRAM of 397 to 417 um height lies under nine or more of the
40.8 um pitch straps, and sign-off's ``grid`` check finds no supply pin or
shape cut off.

Pins
----

``scripts/pins_compact.py`` writes ``flow/pins_compact.txt`` from the base's
table and the two outlines, which it computes as the floorplan script
places the macros (base band 480.70 to 1,086.06 um, compact band 480.70 to
865.26 um, south spans between the macros 40.26 um wide in both). The 13
``det_t*`` pins move from 551 to 612 um up the west edge to 525 to 564 um,
the 12 ``lin_t*`` pins from 912 to 927 um to 754 to 769 um on the east
edge, and the archive pins from 1,348 to 1,543 um to 1,131 to 1,325 um on
both, each 21.4 um below the die's top at its highest. ``make
compact-pins-table`` (in CI) finds the committed table equal to the
generator's, and ends with 1 on a copy with ``lin_tvalid`` moved by one
track and with 2 on a missing table.

Archive tracks
--------------

``scripts/archive_tracks.py`` traces the 144 bits from ``arc_in`` through
both stages to ``arc_out`` (all 144 end to end in both layouts) and reads
their routed wires by layer and region. At the busiest vertical cut of the
north channel:

=====================  ===========  ===========  ==========  ======================
layout                 met1 nets    met3 nets    all nets    channel tracks
                       (median)     (median)                 (met1 / met3)
=====================  ===========  ===========  ==========  ======================
base (release 1.4)     99 (87)      60 (49)      145         151 / 76
compact (final)        103 (89)     60 (50)      146         161 / 80
=====================  ===========  ===========  ==========  ======================

In both layouts no archive wire runs in the band or the south channel. At
x = 500 um the compact's channel carries 144 archive nets (93 on met1, 48 on
met3, 3 on met2), and 18 nets dip into the room above the hysteresis macro
near x = 1,000 um. The count of 145 or 146 nets against 144 bits comes from
the scan branches on the stage outputs. The review counted met3 alone in
the north channel (about 89 tracks against 144 bits); met1 carries the
rest, as in the base.

Before the datapath was judged, the archive bus was routed alone at global
route on the compact's placement (``make compact-place-route-archive``),
every other signal net held as special wiring: 1,582 nets (the bits' nets
through both stages and their repeaters), no overflow. Its demand over capacity in the
north channel was 0.60 on average, 0.83 at the 95th percentile and 1.09 at
the worst gcell of the map, and nothing in the band.

Floorplan and placement attempts
--------------------------------

Each attempt was judged at placement, with scan flops, clock gates, OCV and
uncertainty in, setup at ss with ideal clocks, and by the floorplan check.
The placed global routes are of every net, before any clock tree (``make
compact-place-route-all``):

============================================  =========  ==========  =========  ================
placement                                     at gpl     setup       spare      placed global
                                                                     reach      route
============================================  =========  ==========  =========  ================
a. base recipe, groups in the band, lattice   59.75%     +0.327      165.9 um   0 overflow,
105 um                                                               (13 over)  +0.229
b. groups also beyond the band                59.76%     +0.244      121.9 um
                                                                     (1 over)
c. lattice 90 um                              59.65%     +0.134      134.7 um
                                                                     (3 over)
d. lattice 75 um                              59.68%     +0.290      136.1 um
                                                                     (1 over)
e. lattice 60 um                              59.85%     +0.309      93.0 um    0 overflow,
                                                                                +0.250
f. e with a fifth reset tree level            59.72%     +0.208
g. f with every first-pass repair round kept  59.82%     +0.536      97.2 um    0 overflow,
(kept)                                                                          +0.440
============================================  =========  ==========  =========  ================

In a, the base's settings placed the compact with no overflow and positive
setup, but 13 control registers of the coordinate generator lay up to
166 um from a spare group. They sit in the room above the hysteresis
macro, and the base's rule pulls every group into the band. A group whose
lattice point lies beyond the band now keeps its place where its box is
clear of the outer channels, every halo and the placement blockages
(``spares(beyond_band)``, off in the base).

In b to d, one to three registers still ended beyond 120 um. Between the
groups' placement and legalization the compact's control registers moved
45 um at the median and 92 um at the 95th percentile, against 17 and 48 um
in the base, so their distance to a group when the groups were placed
(under 60 um) did not hold. The first run at 75 um stopped in global
placement on a region with no free rows: a group's box had been put in the
gap between the grid and hysteresis macros, under the gap's placement
blockage. The blockages now count as taken. At 60 um (e) the farthest
control register is 93 um from a group, with 58 dense groups and 2 coarse
ones.

The fifth reset tree level (f, below) changed the start of the second
placement pass, and setup at placement fell to +0.208 ns. The base keeps
no repair round of its first placement pass, to make room for its spares
under its 45% ceiling. The compact has no such ceiling, and keeping every
round (g) gave +0.536 ns; keeping the later round alone gave +0.351 ns at
59.75%. Placement g is kept: 59.82% at global placement, 60 groups of 17
cells (1,020 cells, 6,756 um2, 1.56% of the standard cells and taps),
farthest control register 97.2 um.

The placed global route of g left no overflow and +0.440 ns at ss. The
router's summary puts its tightest area in the north channel, at (772.8,
1,269.6) to (800.4, 1,297.2) um, filled to 117% of what detailed routing
can take, with 1.9% of the die above 100%. The base's global route reads
118% and 1.9%, also in the north channel. The congestion map of that route
(demand over capacity per gcell, blue 0, green 0.5, yellow 0.8, red 1.0
and above, from ``scripts/congestion_map.py``) is
``compact_congestion.png``:

.. image:: compact_congestion.png

=============  ==============  ==============  ==============  ==============
region         horizontal      horizontal      vertical        vertical
               mean            95th pct        mean            95th pct
=============  ==============  ==============  ==============  ==============
north channel  0.65            0.87            0.13            0.37
band           0.25            0.51            0.32            0.75
west strip     0.03            0.24            0.10            0.53
east strip     0.04            0.31            0.10            0.53
gaps           0.06            0.34            0.14            0.53
=============  ==============  ==============  ==============  ==============

The base's band reads 0.17 and 0.25 on average, on its global route after
the clock tree. The cells and taps at
global placement fill 32.2% of the compact's band area (the base's band
20.0%), and 84% of the cell area lies in the band (the base's 90%); the
rest stands in the room above the hysteresis macro, the outer channels and
the end strips. The fallback outline at 2.1:1 was not needed.

Reset tree
----------

The first whole sign-off of the compact (``signoff-compact-1``, on
placement e with the base's four reset tree levels) failed on slew alone::

   FAIL  electrical   17 of 19 items passed, 97 s
        fail slew/func/ss_100C_1v60: 5 pins over; worst reset_tree_3_0/A 0.9603 ns (at most 0.75), reset_tree_3_1/A 0.8649 ns (at most 0.75)

The trunk buffer at (1,246, 490) um drove the four level-3 buffers, from
the west archive region at (109, 1,126) um to (2,236, 827) um, on about
3 mm of wire. Every other group of that run passed, DRC and LVS included.
The compact now has a fifth level, buffers of pairs within 2,000 um, below
the trunk (``flow/settings_compact.tcl``)::

   reset tree: level 4, 2 sky130_fd_sc_hd__buf_16 buffers for 4 loads
   reset tree: level 5, 1 sky130_fd_sc_hd__buf_16 buffers for 2 loads

Clock tree
----------

Figures from ``make compact-check-clocks`` on the routed and extracted
layout (ns at ss), setup and hold the flow's own at ss and ff:

==================================================  =========  ======  =======  =======
tree (placement)                                    insertion  skew    setup    hold
==================================================  =========  ======  =======  =======
base settings, routed trim by skew (e)              2.864      0.165   +0.843   +0.147
the same before the trim (e)                        2.661      0.213
1. no trim (e)                                      2.678      0.211   +0.869   +0.150
2. no trim, trunk repeaters beyond 800 um (e)       3.320      0.886   +0.252   +0.126
3. no trim, leaves of 12 (e)                        2.617      0.183   +0.918   +0.136
4. no trim (f)                                      2.574      0.239   +0.827   +0.119
5. no trim, leaves of 8 (f)                         2.659      0.238   +0.839   +0.136
6. no trim, leaves of 12 (f)                        overflow
7. no trim, leaf diameter 100 um (f)                2.606      0.176   +0.839   +0.115
8. no trim, leaf diameter 200 um (f)                overflow
9. no trim (g)                                      2.452      0.175   +0.857   +0.143
10. base settings, routed trim by skew (g, kept)    2.449      0.146   +0.864   +0.148
==================================================  =========  ======  =======  =======

On placement e the routed trim took insertion from 2.661 to 2.864 ns for
0.05 ns less skew, so attempts 1 to 8 left it out. Trunk repeaters made one
branch early and the whole tree uneven (2). Smaller leaves helped on e (3)
and hurt on f (5, 6), where leaves of 12 left one track of overflow at
(103.5, 1,283.4) um. A bound on the leaves' wire of 200 um overflowed at
(89.7, 1,283.4) um. Both overflows are in the north-west corner, where the
archive bus turns from the west pins into the north channel; it is the
compact's tightest corner. On placement g both the untrimmed tree (9) and
the base's recipe (10) meet all three targets, and the base's recipe is
kept: inverter root beside the pin, leaves of 16, the routed trim by skew
and the hold repair after it. Its latest register, from ``make
compact-clock-breakdown``::

   core_clk                   port          0.000
   clkbuf_0_core_clk          clkinv_16     0.396  800 um met4 up to the band
   clkbuf_1_0_0_core_clk      clkinv_16     0.776  1,013 um met3, fanout 4
   clkbuf_2_1_0_core_clk      clkinv_16     1.145
   clkbuf_3_5_0_core_clk      clkinv_8      1.410
   clkbuf_4_8__f_core_clk     clkinv_8      1.625
   clkbuf_leaf_5_core_clk     clkinv_16     1.918  32 gates, 875 um
   coefficient gate           sdlclkp_4     2.447  8 registers
   register                                 2.449

The earliest register is at 2.302 ns and the mean at 2.367 ns. The SRAM
clock pins lie within 0.062 ns of the register mean. ``det_clk`` reads
1.054 ns of insertion and 0.005 ns of skew.

Sign-off
--------

``signoff run signoff/sdl_compact.toml --record`` on the layout of commit
``4c5f2fc`` (``signoff-compact-1.5``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 102 s
   PASS  slack        42 of 42 items passed, 106 s
   PASS  placement    4 of 4 items passed, 161 s
   PASS  routing      6 of 6 items passed, 327 s
   PASS  ir           2 of 2 items passed, 352 s
   PASS  lvs          11 of 11 items passed, 652 s
   PASS  drc          3 of 3 items passed, 1166 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS sdl-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===============================  ==============================================
figure                           compact (``signoff-compact-1.5``)
===============================  ==============================================
setup, worst at ss               +0.910 ns, ``u_vfilter.save_sum[21]`` to
                                 ``u_vfilter.vert_sum[53]`` (adder chain)
hold, worst at ff                +0.132 ns, ``arc_in[83]`` to
                                 ``u_archive_pipe.stage1_q[83]``
recovery at ss, core reset       +6.91 ns, from ``u_core_rst_sync.stage2_q``
                                 to the register
                                 ``u_archive_pipe.arc_out[28]`` (the flop that
                                 drives the port ``arc_out[28]``)
recovery at ss, detector reset   +11.90 ns, to ``u_in_fifo.wr_bin_q[3]``
removal at ff, core reset        +0.553 ns, to ``u_line_writer.wr_req``
removal at ff, detector reset    +0.152 ns, to ``u_core_clear_sync.q``
utilization                      59.82% at global placement, 60.63% final
cells                            26,772 at synthesis, 37,954 placed
wire                             2,543,766 um (met1 903,547, met2 685,997, met3
                                 658,746, met4 295,477)
power, workload at tt            118.83 mW (estimate)
static IR drop                   0.054%, 0.98 mV (estimate)
DRC, LVS, antennas               0, clean, 0
===============================  ==============================================

The recovery and removal figures are the sign-off timer's, read per reset
from its path table. The base reads +0.864 and +0.129 ns, 119.73 mW and
0.056% in its run of release 1.4. The project's own checks on the compact
(``scripts/signoff_checks.sh``): the routed netlist proved equal to the
RTL, scan shift through all eight chains (2,140 shift cycles), the
four-state run (on the RTL, which the compact shares with the base), both
archive stages, the floorplan rules, the clock targets, the routed pins
against ``flow/pins_compact.txt`` and the views with the abstract against
that table. The floorplan rules, the pins and the views are each seen to
fail on a bad input of the compact's own; the scan shift, four-state and
archive checks are seen to fail on theirs in the base's steps. The first
pin comparison failed on
the table's header line alone, since the check compared whole files; it
now compares the units and the rows.

The base, the ECO revision and the grade
----------------------------------------

Of the files that their layouts read, only ``flow/spares.tcl`` changed in
content, and its new branch is taken only where a build's settings ask for
it; the checks that changed (floorplan, pin table, views) write no layout.
Rebuilt after the change (commit ``d54b2df``'s scripts), their routed DEF
and GDS files are those of release 1.4:

============  ====================================  ====================================
build         routed DEF (md5)                      GDS (md5)
============  ====================================  ====================================
base          ``fe649d48bcb11b66198c74d37a0284d6``  ``0c5bb4a043e8fcc1bf378fbc19cd6857``
ECO           ``3f56bcdc4081a428e314b8dea37210e7``  ``dba235293aaf3cccab96831c4187aa63``
100 MHz       ``47c0ccc34905149c9e6af6bf46eb839c``  ``474e2be069a8de4fb8a6c3b5f46edd1e``
============  ====================================  ====================================

The base's floorplan check wrote ``flow/spare_list.csv`` again without a
change.

Not run or not kept
-------------------

The fallback outline at 2.1:1 was not laid out, since the 2.2:1 outline
routed without overflow. Two whole sign-off runs of the compact were
stopped before they ended, both on the untrimmed tree of attempt 9: the
first when attempt 10 was found better, the second because make had not
laid out the tree again after the compact's own tree settings file was
taken out of the route's inputs (the route folder was then cleared). The leaf diameter of attempts 7 and 8 was set
through a temporary change of the tree stage, which is not kept.

The routed compact, spare groups outlined (``route_compact.png``):

.. image:: route_compact.png
