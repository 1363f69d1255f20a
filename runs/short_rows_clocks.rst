Short rows at the widest band, the compact's spares and tree, the grade's tree
==============================================================================

Three things failed on the layouts of the input-side mends. The Rates
condition on short rows did not hold at the widest dy band within the table
limits. The compact laid out with the mends lost two spare rules and its
clock insertion (2.998 ns against 2.449 ns before). The 100 MHz grade's
tree came out at 3.159 ns against its listed 2.550 ns. We also added an own
check of the ECO revisions' power grid. The base, its ECO revision and the
grade keep their layouts: placed and routed again with the changed scripts,
their DEFs are equal to the ones signed off at ``3e3a0d7``.

Short rows
----------

The specification's derivation took the lag that the line buffer absorbs as
one row plus the gap. At y scale 0.9, x scale 1.0 and a dy spread of
495/256 rows a line holds 6 slots, the writer stops at release + 8, and
after a short row at the minimum gap the row after next waits for the
oldest line still issuing, about 500 core cycles at 0.80 pixel per cycle.
The 16-entry FIFO cannot cover that. The new condition keeps the line
period: a short row of n pixels is followed by at least 176 + W_in - n
det_clk cycles (specification, Rates, gaps and depths).

``short_rows`` keeps its first frame (identity table, short rows at the
minimum gap, which lies beyond the new condition and passes) and gains two
armed frames at the widest band with full hysteresis: 1,024 x 90 with short
rows of 1 to 1,023 pixels, some back to back, and 1,024 x 12 that starts
with three short rows. ``short_rows_loose`` is the same band with one
one-pixel row and the minimum gap alone, and must be refused
(``make sim-short-rows-loose-rejects``, ``make
eco-sim-short-rows-loose-rejects``, in CI and the own checks).

=====================================  ===========  ===========
run                                    base         ECO
=====================================  ===========  ===========
``short_rows``, new frames             pass         pass
largest FIFO fill in the new frames    3 entries    3 entries
``short_rows_loose``                   389 refused  13 refused
one-pixel row 59, minimum gap          389 refused  14 refused
=====================================  ===========  ===========

The FIFO figures come from a probe that was not committed. The base's
short_rows also passed at 16 and 32 phases in a scratch build, with the
loose case refused at both. Not run: other input widths, tables with an x
scale error, and rows with gaps inside them.

Compact: spare rules
--------------------

With the mends the second global placement pass moved gather registers up
to 171 um from where the groups had been placed (``u_gather.credits[4]``
from 22.5 to 157.7 um of its nearest group), and the same pass's repair gave
``spare_43``'s flop a drive of 2. The compact now places its groups and
stitches its chains after the second pass (``spares(after_second_pass)``)
and holds its spare flops from repair once the chains take them in
(``spares(hold_flops)``). Holding the flops in the base changed its second
pass's own repair, so the base and the grade keep both settings off.

==========================================  ================  ================
figure (``make compact-floorplan-check``)   before            after
==========================================  ================  ================
groups                                      54                55
groups with another mix                     1 (``spare_43``)  0
farthest control register                   159.8 um          61.3 um
control registers beyond 120 um             7                 0
spare area                                  6,082 um2         6,193 um2
utilization at global placement             59.83%            59.78%
==========================================  ================  ================

With the base's route settings the new placement overflowed by one track
in each of two gcells at (0 to 21, 1,132) um after the hold repair on
global routes, in the column west of the north-west macro where the archive
input bus turns north. The compact now has its own route settings
(``flow/settings_route_compact.tcl``), with a met2 adjustment of 0.10
against the base's 0.15; the global route then ends with no overflow.

Compact: clock tree
-------------------

At the tree stage (estimated wires) the base's recipe read 2.551 ns on the
new placement, leaves of 20 and 12 read 2.666 and 2.974 ns, clkinv_16
alone 2.832 ns, a slew aim of 0.15 ns 3.052 ns and a buffer root 3.035 ns,
so the recipe stays. Routed, from ``make compact-check-clocks``:

======================================================  =========  =====
finishing                                               insertion  skew
======================================================  =========  =====
before (mended RTL, old placement, trim by skew)        2.998      0.150
routed trim by skew, aim 0.2 ns                         2.641      0.215
trim aim 0.24 ns                                        2.641      0.215
one round at 0.25 ns                                    2.641      0.212
trim rounds judged by slack (no round kept)             2.496      0.250
no trim                                                 2.496      0.250
no trim, SRAM clock nets on met1 to met3                2.491      0.244
as above, reset trunk nets on met3-met4 (kept)          2.487      0.242
======================================================  =========  =====

Before the trim the routed tree read 2.480 ns and 0.246 ns, so every trim
round that was kept moved the latest register later as well. The compact
leaves the trim out.

A sign-off run on the untrimmed layout (``signoff-compact-36-try1``)
failed two items::

   FAIL  antenna      nets: 1 nets break an antenna rule: clknet_leaf_155_core_clk
                      on met4 at u_grid_even.u_macro/clk1 (ratio 1514.80, at most 400.00)
   FAIL  electrical   slew/func/ss_100C_1v60: 4 pins over; worst
                      u_archive_pipe.stage1_q[96]$_DFF_PP0_/D 0.7794 ns (at most 0.75)

The leaf reached the SRAM's clk1 pin over about 36 um of met4. Sign-off
judges that met4 by side area against 400; the router's own check allowed
3,436 on the driver's diffusion and found nothing. A diode beside each of
the 14 SRAM clock pins left the ratio and the limit as they were, so it was
taken out. The clock nets at the SRAM clock pins now route on met1 to met3
and take met4 only in the pins' access (``route(macro_clock_layers)``), and
OpenROAD's antenna check on the final DEF then found no violation. The slew
came from a buffer of the hold repair on the routes; slew is repaired once
more after that repair (``repair(routed_slew)``).

With the slew step and the SRAM clock nets' layers
(``signoff-compact-36-try3``) the antenna and that slew were met, and
another slew failed::

   FAIL  electrical   slew/func/ss_100C_1v60: 2 pins over; worst
                      reset_tree_2_9/A 0.834 ns (at most 0.75), reset_tree_2_8/A 0.8272 ns

With the SRAM clock nets off met4 the router had taken the reset tree's
level-3 net, from a buf_12 at (1,283, 846) um to buffers up to 1.7 mm east,
over 1,024 um of met1 (653 um before). The reset tree's nets between its
buffers now keep to met3 and met4 (``route(reset_trunk_layers)``), and that
net runs on 1,583 um of met3 and 220 um of met4. These three settings are
off in the base and the grade.

The kept layout's latest register is at 2.487 ns and the earliest at
2.245 ns; the SRAM clock pins are within 0.091 ns of the register mean. The
ECO revision, laid on it in the placement form (32 cells added, 9
removed), reads 2.487 ns and 0.241 ns. The margins are 13 ps on insertion
and 8 to 9 ps on skew, so any change of the compact's tree needs its own
clock check.

100 MHz grade: clock tree
-------------------------

All on the grade's placement with the mended RTL, from ``make
g100-check-clocks`` where routed:

=========================================================  =========  =====  ======
tree                                                       insertion  skew   routed
=========================================================  =========  =====  ======
release 1.6's recipe: clkbuf_16 root, leaves of 16, trim   3.159      0.159  yes (kept)
clkinv_16 root as on the base, trim by skew                2.654      0.259  yes
the same before the trim                                   2.606      0.342  yes
clkinv_16 root, trim aim 0.15 ns or 8 rounds               2.654      0.259  yes
clkinv_16 root, leaves of 20                               3.000      0.171  estimate
clkinv_16 root, leaves of 12                               3.162      0.139  estimate
clkinv_16 root, tree skew bound 0.15 or 0.1 ns             2.918      0.133  estimate
=========================================================  =========  =====  ======

Correction (found in the work of ``clock_balance.rst``): every row but
the first was made by an experiment script that gave the layout steps the
90 MHz constraints (11.111 ns) with the grade's netlist and placement, so
those rows are not figures of the grade; the tree builder is timing-driven
and built another tree. With the grade's constraints the inverter root's
routed tree reads 2.591 ns and 0.271 ns of skew before any trim or
balance (the balance's first reading).

The buffer root's tree has 10 levels, with single-load stages at levels 2,
3 and 6. With the inverter root the latest registers are coefficient bytes
behind a 28-gate leaf (2.071 ns) and their gate (0.495 ns), and the
ungated units end at 2.575 ns (line writer) before the trim, while the
north-east archive corner starts at 2.264 ns. The trim's own measure
stopped at 0.247 ns after four rounds, which our check reads as 0.259 ns.
No tree reached the listed 2.550 ns with skew met, so the grade keeps its
layout and ``g100_clock_insertion`` stays with its figure and these
attempts.

ECO revisions' power grid
-------------------------

``scripts/check_supply_grid.py`` compares every routed element of the
supply nets' special wiring in the ECO's DEF with the base's, layer by
layer. On the compact and its ECO at this run's layouts, and on the base
and its ECO at ``3e3a0d7``, the grids are equal (VGND and VPWR: met1 rails,
via to via3 stacks, met4 straps, via4 and met5). A copy with one met4 strap
moved by a track and one without a via3 each fail with status 1, on both
revisions and on the hand-written cases that CI runs.

Sign-off
--------

Whole runs of ``signoff/sdl_compact.toml`` and
``signoff/sdl_compact_eco.toml`` (``-j 10``, ``--record``) on the layouts of
this run; the base's, the ECO's and the grade's runs at ``3e3a0d7`` stand,
since their layouts are unchanged.

==========================  ==============  =================
figure                      compact         compact ECO
==========================  ==============  =================
verdict                     PASS, 29        PASS, 30
setup (ns)                  +1.203          +1.129
hold at ff (ns)             +0.105          +0.105
recovery at ss (ns)         +6.82           +6.81
removal at ff (ns)          +0.145          +0.145
power at tt (mW, estimate)  118.15          117.92
IR drop, worst rail         0.078%          0.078%
ECO cells                                   32 (32 added, 9
                                            removed)
mutants, control            19 of 20        19 of 20
==========================  ==============  =================

The one surviving control mutant is ``u_hyst.read0_q`` stuck at 1, the one
that ``mutant_control.rst`` shows unobservable. The runs named
``signoff-compact-36-try1`` to ``-try3`` in ``README.rst`` were stopped once
they had failed.

Own checks and CI
-----------------

``scripts/signoff_checks.sh`` on all five routed builds at ``4512d92``: 65
passed, 3 open, 0 failed; the open steps are the clock steps of the base,
its ECO and the grade, whose misses are insertion alone. CI from a fresh
clone with an empty HOME at the same commit: 35 passed, 0 failed, 711 s.

What was not done
-----------------

- No clean-checkout release run of these layouts.
- The base's insertion (2.565 ns) was not tried again.
- The compact's clock margins are 13 ps on insertion and 8 ps on skew.
