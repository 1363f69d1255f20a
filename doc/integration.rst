Integration notes
=================

crookston-sdl is one channel's linearizer, a flat sky130hd block of about
3.4 x 1.6 mm (3.0 x 1.3 mm in the compact derivative) with seven SRAM
macros inside. The chip places four of them,
one for each detector channel. This note gives what the chip team needs beside the
views. The ports and their timing are in the interface specification.

Revisions
---------

The block is delivered in five builds. The base revision is the design
as frozen at netlist freeze. The ECO revision changes how the line-buffer
arbiter treats a line write, and is a functional ECO on the base database.
Both run at 90 MHz. The 100 MHz speed grade is the base revision built
again for a faster clock (see 100 MHz speed grade below). The ECO freezes
macros, pins, power grid and clock tree, and the speed grade takes the
base's outline, macro places, power grid and pins, so these three builds
have the same outline, the same pins at the same places and the same
supply straps. The chip can swap one for another without touching its
floorplan. The compact derivative is the base revision's netlist in an
outline of 75% of the base's area, for a chip with less room per channel.
It has its own abstract, pins and spare list (Compact derivative, below),
and its own ECO revision, laid on the compact's routed database, which
shares the abstract with the compact.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - 
     - base
     - ECO
     - 100 MHz grade
     - compact (compact ECO as the ECO)
   * - a line write meets a gather read on the bank's read-write port
     - the write takes the port at once and the gather stalls
     - the write waits up to three cycles while the gather read needs the
       port, the input FIFO is held meanwhile, and the fourth cycle forces it
     - as the base
     - as the base
   * - clocks (core, detector)
     - 90 and 72 MHz
     - 90 and 72 MHz
     - 100 and 80 MHz
     - 90 and 72 MHz
   * - sustained rate target
     - 0.80 pixel per core cycle
     - 0.85 pixel per core cycle
     - 0.80 pixel per core cycle
     - 0.80 pixel per core cycle
   * - output pixels
     - as the reference model
     - the same as the base
     - the same as the base
     - the same as the base
   * - die
     - 3,413.2 x 1,564.0 um
     - the base's
     - the base's
     - 2,961.94 x 1,346.40 um

In the ECO, pad words and writes in a cycle with the detector clear are
still granted at once, as in the base. The interface specification gives
the grant rule cycle by cycle in its ECO revision section.

Because a deferred write holds the input FIFO, the ECO is only safe if the
FIFO depth covers deferred writes at the peak detector burst. The
specification (section ECO revision) derives that deferred writes add at
most 5 entries, so a 1,024-pixel row at 72 Mpx/s with the 176-cycle line
gap uses at most 13 of the 16 entries as the write side counts them; the
ECO testbench's peak-burst run measured 6. The acquisition team's approval
of that figure decides which revision the chip uses.

Changes after release 1.6
-------------------------

The base RTL is mended on the input side, and all five builds are laid out
again (``runs/input_side.rst``). At the ports:

- ``det_tready`` falls at once when ``core_rst_n`` falls, at any point of
  the det_clk period, as it does on a detector reset. No beat is taken
  while the core side is in reset.
- After the later release of either reset, in either order, ``det_tready``
  rises at the fifth det_clk edge (the sixth if a synchronizer takes one
  more).
- A short row no longer stops the input while it is padded. For
  ``det_tready`` to stay high, a short row of n pixels must be followed by a
  gap of at least 176 + W_in - n det_clk cycles, so that the line period of
  whole rows is kept (Rates table of the interface specification).

For the chip:

=====================  ==============================================================
item                   after the change
=====================  ==============================================================
outline, pins          unchanged: the base's and the grade's pins equal
                       ``flow/pins_base.txt``, the compact's ``flow/pins_compact.txt``
ECO revisions          laid in the placement form: the patch's cells are placed
                       beside the routed base (24 added, 9 removed, 32 after repair)
                       and beside the routed compact (32 added, 9 removed), and
                       met5 is unchanged. The base layers are no longer shared, so the
                       choice between the revisions is made at every mask
spare lists            drawn again with the new placements (``flow/spare_list.csv``,
                       ``flow/spare_list_compact.csv``, 55 groups placed after the
                       compact's second placement pass); no spare is used
clock                  the base's and the grade's routed trees are balanced in place
                       of the trim; core_clk insertion 2.409 ns on the base and its
                       ECO (mean register arrival 2.299 ns, which the chip's tree
                       balances against), 2.348 ns on the grade, whose tree has
                       clock buffers at its register leaves (mean 2.216 ns),
                       2.487 ns on the compact and on its ECO, whose tree is not
                       trimmed; skew and SRAM clock pins meet their targets
timing views           new Liberty, SPEF and netlists from each build's
                       ``make views*`` target
=====================  ==============================================================

Changes in release 1.6
----------------------

Release 1.6 adds the compact's ECO revision (``sdl-compact-eco``,
``runs/compact_eco.rst``). The base, the ECO revision, the grade and the
compact are rebuilt to the routed DEF and GDS of release 1.5. For a chip
that takes the compact, the choice between its two revisions is made at the
metal masks, as for the base's:

=====================  ==============================================================
item                   compact's ECO revision against the compact
=====================  ==============================================================
base layers            shared: every cell, fill included, stays in its place, and
                       every layer below mcon (diffusion, poly, licon, li1) is
                       the compact's
masks that change      mcon, met1, via, met2, via2, met3 (382 vias added, 94
                       removed, wires on met1 to met3); met4, via3, met5, via4 and
                       the power grid are the compact's
abstract               the compact's outline, pins (``flow/pins_compact.txt``) and
                       blockages; its LEF pins equal the compact's
clock                  the compact's tree, untouched: insertion 2.449 ns, register
                       skew 0.146 ns, SRAM clock pins within 0.062 ns
timing views           its own Liberty at three corners, SPEF, netlist and SDC, from
                       ``make compact-eco-views`` into ``build/compact_eco/views``
spare list             ``sdl_top_spares.csv`` in its views: the compact's list with
                       a column ``eco_used``, 1 on the 38 spares that the change
                       takes (two core_clk flops of chain 4, gates and buffers of
                       nine groups); 982 spares stay free for a later change
=====================  ==============================================================

Its function and rate are the ECO revision's (0.992 pixel per cycle on the
workload run), and its scan chains are the compact's eight, the two new
registers among them in chain 4.

Changes in release 1.5
----------------------

Release 1.5 adds the compact derivative. The base, the ECO revision and
the grade are rebuilt byte for byte: their routed DEF and GDS files have
the checksums of release 1.4 (``runs/compact.rst``), so their views and
spare list are unchanged.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact's views are written by ``make compact-views`` into
``build/compact/views/``: the same files as the base's (below), with the
compact's spare list as ``sdl_top_spares.csv``. Its function, ports,
port timing, resets and test modes are the base's; these differ:

====================================  ===========================  ===========================
item                                  base                         compact
====================================  ===========================  ===========================
die (um)                              3,413.2 x 1,564.0            2,961.94 x 1,346.40
SRAM places                           rows from x = 351.90 um      rows from x = 126.50 um,
                                                                   north row at y = 875.26 um
pins                                  ``flow/pins_base.txt``       ``flow/pins_compact.txt``
met5 straps in the abstract           15.4% of the block           15.3% of the block
``core_clk`` mean register arrival    2.299 ns                     2.358 ns
``core_clk`` latest register          2.409 ns                     2.487 ns
``core_clk`` register skew            0.191 ns                     0.242 ns
spare list                            ``flow/spare_list.csv``,     ``flow/spare_list_compact.csv``,
                                      33 groups                    55 groups
====================================  ===========================  ===========================

Clock figures are at ss_100C_1v60 from the project's clock check. The
compact's pins keep the base's edges, layers, shapes and order along each
edge. The west and east pins in front of the middle band (``det_t*``,
``lin_t*``) are spread over the compact's narrower band, and the archive
pins keep their distance from the die's top corners, so ``arc_in[n]`` and
``arc_out[n]`` still stand at the same height and the bus can run straight
through a row of blocks. The south pins keep their offsets in the gaps
between macros, and those in the end strips are spread over the compact's
narrower strips. A chip that takes the compact must therefore route to
the compact's own pin table. The compact's spare groups follow the same
rule as the base's, with a denser lattice (``runs/compact.rst``).

Changes in release 1.4
----------------------

Release 1.4 gives the 90 MHz base a planned set of spare cells and lays
the ECO revision on it as a change of wiring alone. The base and the ECO
revision now share every base layer: the same cells in the same places,
fill included, and the same li1, met4, via3, met5 and via4. The choice
between them can therefore be made at the metal masks. The comparison of
the two GDS files (``make eco-masks``) finds these masks changed:

=====  ========================================================
mask   change in the ECO revision
=====  ========================================================
mcon   110 contacts added or removed at cell pins
met1   wires and via pads
via    216 vias
met2   wires and via pads
via2   158 vias
met3   wires and via pads
=====  ========================================================

Every other layer, li1 included, is the same as the base's. The 100 MHz
grade keeps release 1.3's layout and files.

The spare list for the chip is ``flow/spare_list.csv`` (instance, kind,
group, place in um, clock and scan chain of each spare flop). It lists the
base's 33 groups: in each, one scan flop with asynchronous reset, one
and2, nand3, nand4, a21oi and o21ai, two nand2, nor2, inv and buf_4, a
delay cell, a diode and a tie cell, inputs tied low, outputs open. The ECO
revision uses 33 of these 561 cells; the rest stay spare in it
(``runs/spares.rst``).

The base's netlist is new (synthesized at a higher effort), and its
layout too, so the chip must take its netlist, GDS, SPEF and Liberty as
one set. Pins, outline, SRAM places and power grid are unchanged. The
timing views differ from release 1.3's in the core clock's insertion,
which the chip's tree balances against:

====================================  ==============  ==============
``core_clk`` at ss_100C_1v60          release 1.3     release 1.4
====================================  ==============  ==============
mean arrival at the registers         2.400 ns        2.466 ns
latest register                       2.499 ns        2.593 ns
register skew                         0.178 ns        0.238 ns
====================================  ==============  ==============

The ECO revision's tree is the base's. A chip balanced to release 1.3's
base views must deliver ``core_clk`` about 0.07 ns later to the block's
pin at ss.

Changes in release 1.3
----------------------

Release 1.3 lays out all three builds again: the base with a planned
reset tree, a routed trim of the clock tree and a hold repair after it,
the ECO on that base, and the grade with the same finishing. The function,
the constraints, the outline, the SRAM places, the power grid and every
pin stay as in release 1.1, and the LEF of each build has the pins of
release 1.1's base LEF, pin by pin. The chip's floorplan and its routes to
the block do not change.

The chip must take the new netlist, GDS, SPEF and Liberty of each build as
one set, since they describe the new layouts. The timing views differ from
release 1.1's mainly in the core clock's insertion, which the chip's tree
balances against:

====================================  ==============  ==============  ==============
``core_clk`` at ss_100C_1v60          release 1.1     release 1.3     100 MHz grade
====================================  ==============  ==============  ==============
mean arrival at the registers         2.876 ns        2.400 ns        2.405 ns
latest register                       2.946 ns        2.499 ns        2.550 ns
register skew                         0.290 ns        0.178 ns        0.226 ns
====================================  ==============  ==============  ==============

The ECO revision's tree is the base's (2.499 ns, 0.176 ns). At ff the
base's mean arrival is 0.955 ns. A chip that balanced its clock to
release 1.1's views must deliver ``core_clk`` about 0.48 ns later to the
block's pin at ss, or its paths into and out of the block lose that much
hold or setup margin. ``det_clk`` reaches its registers after 1.13 ns at ss.

Outline and pins
----------------

==========  ===================================================================
edge        pins
==========  ===================================================================
west        ``det_t*`` in the middle band, ``arc_in[143:0]`` at the north end
east        ``lin_t*`` in the middle band, ``arc_out[143:0]`` at the north end
south       ``det_clk``, ``det_rst_n`` (west), ``core_clk``, ``core_rst_n``
            (centre), ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
north       none
==========  ===================================================================

Signal pins are on met3 (west and east) and met2 or met4 (south). The
archive bus keeps bit order on both edges, so bit n enters and leaves at the
same height and the chip can run the bus straight through a row of blocks.

Power
-----

The supply nets are VPWR and VGND. The grid has three layers:

=====  ==========  =======  ==========  ==================================
layer  direction   width    pitch       use
=====  ==========  =======  ==========  ==================================
met1   horizontal  0.48 um  cell rows   cell rails
met4   vertical    1.6 um   54.28 um    straps over the core
met5   horizontal  3.2 um   40.8 um     straps, which are the supply pins
=====  ==========  =======  ==========  ==================================

The pitch is that of one net, and the VPWR and VGND straps alternate, so on
met5 a strap of the other net lies every 20.4 um.

The met5 straps cross every SRAM and land on the macro's own met4 ring. They
run from the west edge to the east edge, so the chip joins them at either
side. The lowest VPWR strap is the exception: it is only three short
pieces between x = 1040 um and x = 1585 um, and the chip should connect to
the other 75 straps (38 VGND, 37 VPWR).

Signals and clocks route on met1 to met4. On met5 the abstract blocks only
the straps, which cover 15.4% of the block's area. The rest of met5 is the
chip's, and the chip's router keeps its usual met5 spacing from the straps.

Static IR drop is the specification's 3% per rail for block and chip
together, because the drops add. Sign-off measured 0.052% inside the block,
assuming 5 mW per SRAM macro, so this figure is an estimate. The chip's grid
can use the rest of the 3%.

Clocks and timing
-----------------

In the base and ECO revisions ``core_clk`` is 90 MHz and ``det_clk``
72 MHz, asynchronous. Port budgets
count from the mean clock arrival at the block's registers: the chip's
clock tree must deliver each clock to the pin so that the block's insertion
delay is absorbed, as the block's timing view states.

==================  ============  ===================  ===================
interface           clock         input delay (max)    output delay (max)
==================  ============  ===================  ===================
detector stream     ``det_clk``   6.0 ns               6.0 ns (det_tready)
linearized stream   ``core_clk``  4.0 ns (lin_tready)  4.0 ns
archive bus         ``core_clk``  6.1 ns               5.0 ns
==================  ============  ===================  ===================

The minimum delays are 0 ns. In functional mode the scan ports are held to
half a core period (5.0 ns), and both resets must reach every register
within one core period. The signed-off constraints time every input against
a sky130_fd_sc_hd__buf_4 driver and every output against 20 fF.

The two register stages of the archive bus sit within 150 um of their pins,
so the chip sees a full core cycle on each side (6.1 ns in, 5.0 ns out).

Resets and test
---------------

Both resets are asynchronous, active low, and must last 8 cycles of the
slower clock. Scan has eight chains: chain 7 on ``det_clk``, chains 0 to 6 on
``core_clk``. In shift mode both clocks run at 20 MHz with ``scan_en`` and
``test_mode`` high; ``scan_out`` is gated by ``scan_en`` and is low in
functional mode.

Views
-----

``make views`` writes the base revision's hand-off set into
``build/views/`` from the routed database in ``build/route/``, and checks
it. ``make views-eco`` does the same for the ECO revision, from
``build/eco/route/`` into ``build/eco/views/``, with the same constraints,
and its check also holds the ECO's LEF to the base's outline and pins.
Each set holds these files:

==========================  ==================================================
file                        view
==========================  ==================================================
sdl_top.gds                 layout
sdl_top.lef                 abstract
sdl_top_ss_100C_1v60.lib    timing at the slow corner, functional mode
sdl_top_tt_025C_1v80.lib    timing at the typical corner, functional mode
sdl_top_ff_n40C_1v95.lib    timing at the fast corner, functional mode
sdl_top.v                   final netlist without fill and taps
sdl_top_slow.spef           parasitics at maximum RC
sdl_top_fast.spef           parasitics at minimum RC
sdl_top_func.sdc            signed-off constraints, functional mode
sdl_top_shift.sdc           signed-off constraints, scan shift
==========================  ==================================================

Each timing view is written in a session of its own with only its corner's
libraries loaded, because with several loaded the timer mixes their
clock-to-output delays.

Abstract
~~~~~~~~

The abstract closes met1 to met4 over the whole block, because the block's
signals use them. The abstract writer can only close a layer in use over
the whole die, so we replace its met5 obstruction with the block's own met5
shapes, the straps above, read from the routed database. The view check
holds the met5 obstruction to the DEF's met5 special wiring. It must cover
the same share of the block, leave none of that wiring outside and never
close the whole outline. On the base revision both are 15.4%.

Uncertainty and derates
~~~~~~~~~~~~~~~~~~~~~~~

The timing views are written from the functional constraints without their
driving cells and without their clock uncertainty. The chip's sign-off
applies its own uncertainty at every register that it times, the block's
ports included, so the block's 330 ps setup and 50 ps hold uncertainty
would otherwise count twice. The block's internal paths were signed off at
block level with that uncertainty.

The 5% derates (10% on the SRAMs) stay in. A chip that times the block
through its views cannot derate the paths between a port and the block's
first register, because they are inside the setup and hold arcs, so the
view must carry the block's derate on them. Note that the timer does not
treat every arc alike:

- Setup and hold arcs at the inputs and the clock pins' minimum period carry
  the derates.
- Clock uncertainty reaches only the minimum period (9.989 ns for
  ``core_clk`` with it, 9.659 ns without), never the port arcs.
- Clock-to-output arcs are written without derates, and the chip's own
  cell-delay derate applies to them as to any cell. A 5% late derate at the
  chip turns the 5.635 ns of ``lin_tvalid`` into 5.917 ns.

The chip must therefore derate the block's delay arcs like its own cells,
and must not add a check derate to the block's setup and hold arcs.

``make views-check`` shows this on the routed design. A timer session reads
the same constraints at the slow corner, with no slew at the ports and no
load, which is the first entry of each table. Its figures are compared with
the slow view. On the base revision of release 1.3:

=================================  =======  ================  ===================
arc                                view     timer, derated    timer, not derated
=================================  =======  ================  ===================
``det_tvalid`` setup (det_clk)     2.586    2.586             2.392
``det_tvalid`` hold (det_clk)      0.104    0.104             0.008
``lin_tvalid`` clock-to-output     5.635    (not read)        5.625
``core_clk`` minimum period        9.659    9.660             9.110
``det_clk`` minimum period         4.837    4.840             4.630
=================================  =======  ================  ===================

All figures are in ns.
The check fails if a view differs from the timer
by more than rounding, and names the uncertainty where the difference
equals it. ``make views-check-bad`` writes a slow view with the block's
uncertainty, and the check rejects it on both minimum periods.

100 MHz speed grade
-------------------

The speed grade is the base revision's function (the base RTL as frozen,
without the ECO) built for an 80 Mpx/s detector. It is a drop-in for the
90 MHz base, with the same footprint, abstract and pins. Its pins are not
placed by the flow but copied from the base's routed layout, and its
sign-off holds pins, pin order, outline and met5 to that layout.

=========================  ==================================  ==================================
item                       90 MHz base                         100 MHz grade
=========================  ==================================  ==================================
outline                    die 3,413.2 x 1,564.0 um            the same
macros                     seven SRAMs at fixed places         the same places
power grid, met5 straps    as in Power above                   the same
signal pins                shape, layer, position, order       the same, taken from the base
LEF pins                   ``sdl_top.lef`` of the base         equal to the base's, pin by pin
function and rate target   base RTL, 0.80 pixel per cycle      the same
``core_clk``               90 MHz (11.111 ns)                  100 MHz (10.000 ns)
``det_clk``                72 MHz (13.888 ns)                  80 MHz (12.500 ns)
port budgets               as in Clocks and timing             the same in ns
crossing and reset bound   11.111 ns                           10.0 ns
scan shift                 20 MHz                              20 MHz
netlist and layout         the base's                          built again at the grade's clocks
views                      ``build/views``                     ``build/g100/views``
=========================  ==================================  ==================================

Clocks
~~~~~~

``core_clk`` is 100 MHz and ``det_clk`` 80 MHz, asynchronous, in the same
ratio of 1.25 as at 90 MHz. Every gap and depth given in clock cycles is
therefore unchanged, the 176-cycle minimum line gap included. Uncertainty
(330 ps setup, 50 ps hold), derates (5%, 10% on the SRAMs) and corners are
those of the base.

The port budgets of Clocks and timing stay the same in ns, because the
neighbours' clock-to-output and the chip's wires do not shrink with this
block's clock. The block takes the whole cut in the period, 1.111 ns on the
``core_clk`` ports and 1.388 ns on the ``det_clk`` ports, so the chip's side
of every port keeps the time that it had at 90 MHz.

Timing views
~~~~~~~~~~~~

The grade's hand-off set is written into ``build/g100/views`` from its
routed database in ``build/g100/route`` by ``make views-g100``, with the
same files as the base's set: GDS, LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
netlist, SPEF at maximum and minimum RC, and SDC for both modes. Every
timing file comes from the grade's own constraints. The Liberty views read
``constraints/views_100.sdc``, which takes ``constraints/func_100.sdc`` with
the same exclusions as the base's views (no driving cells and no clock
uncertainty, derates kept). The SDC files come from ``func_100.sdc`` and
``shift_100.sdc``, so they carry the 10.0 and 12.5 ns clocks and the
10.0 ns bound, and no 90 MHz period. The grade's set is held to the same views
check as the base's, and in addition its LEF must equal the base's LEF in
outline and in every pin's direction, use, layer and shapes (antenna figures
aside, since they describe the wiring inside). ``make views-g100-bad`` moves
one pin by 1 um in a copy and the check rejects it.

The grade's whole sign-off on its present layout (``signoff-100-tree``,
``runs/grade_tree.rst``) ended SIGNOFF PASS: +0.845 ns of setup slack at
ss, +0.143 ns of hold slack at ff, static IR drop 0.055% (estimate), and
126.6 mW on the workload run at the typical corner (estimate). Its
``core_clk`` reaches the registers after 2.216 ns on average at ss (2.115
to 2.348 ns), which the chip's tree balances against. The power run drives ``core_clk`` at the
grade's 10.0 ns but ``det_clk`` at the testbench's 13.888 ns (72 MHz), not
at 12.5 ns, so the logic on the detector clock switches at 90% of the
grade's rate in that figure; its dynamic power would be about 11% higher
at 80 MHz. The SRAMs' power is what their Liberty states, so the figure is an estimate.

Using the grade
~~~~~~~~~~~~~~~

The chip keeps its floorplan, the block's place, its supply connections and
its routes to the pins. It must change the following:

- Run ``core_clk`` at 100 MHz and ``det_clk`` at 80 MHz.
- Take the grade's GDS, netlist, Liberty, SPEF and SDC in place of the
  90 MHz ones. The grade's LEF must have the same pins as the 90 MHz LEF,
  so the block's abstract in the chip's floorplan does not change.
- Keep the port budgets in ns as in Clocks and timing (detector stream 6.0
  ns in and out, linearized stream 4.0 ns in and out, archive bus 6.1 ns in
  and 5.0 ns out, scan ports 5.0 ns in functional mode).

Scan shift is unchanged: both clocks at 20 MHz with ``scan_en`` and
``test_mode`` high.

Estimates
---------

The SRAMs have typical-only Liberty, so every timing and power figure that
passes through them is an estimate and carries a 10% derate. The drop
analysis assumes 5 mW per SRAM macro.
