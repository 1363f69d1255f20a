Input-side mends and the five builds laid out again
===================================================

Three faults of the base RTL reached every build: a core reset let
``det_tready`` take three more beats, which the core side then dropped; a
core reset released after the detector reset could let ``det_tready`` rise
at the fourth det_clk edge after it; and padding a short row stopped the
input for up to 255 core cycles, longer than the minimum line gap. The RTL
is mended (commit ``6f880bb``), and the base, the 100 MHz grade and the
compact derivative are laid out again from it. The ECO patch is rebased on
the mended writer, and both ECO revisions are laid on their routed
databases in the placement form. The whole sign-off runs are
``signoff-base-mend``, ``signoff-eco-mend``, ``signoff-100-mend``,
``signoff-compact-mend`` and ``signoff-compact-eco-mend`` in
``runs/signoff.csv``, all at the layouts of commit ``3e3a0d7``. Figures
through the SRAMs rest on their typical-only models and are estimates.

The mends
---------

``u_core_det_rst_sync`` is a reset synchronizer of ``core_rst_n`` on
det_clk. It is asserted at once, released through two det_clk stages, and
the detector reset does not clear it. It clears ``det_tready`` and its two
arming flops at once and the write pointers synchronously. It replaces a
two-flop data synchronizer that the detector reset cleared to "core
running", which both let beats through for two to four edges and forgot a
core reset that outlasted the detector's.

The line writer pads a short row in the background. At ``det_tlast`` it
hands the row's slot, next word and last pixel to three pad registers and
goes on with the next row. A pad word takes the write register in any cycle
in which no pixel word inside a row completes, so the choice of word
depends on the item alone. The pixel that would end the next row waits
until the padding is done, so rows complete in order.

Tests
-----

=====================  =========================================  ==================  ==================
case                   what it does                               before the mends    after
=====================  =========================================  ==================  ==================
``reset_core``         (locked bench) checks ``det_tready`` from  fails, both         passes, both
                       the first det_clk edge of a core reset     revisions           revisions
``reset_overlap``      16 core resets overlapping a detector      fails, both         passes, both
                       reset, released 1.04 to 2.80 det_clk       revisions (high at  revisions
                       cycles after it at 16 fractions, 13 with   the 4th or 5th
                       the core still low when the detector       edge in all 16)
                       side leaves reset
``short_rows``         short rows of 1, 17, 47, 64, 99 and 130    fails, both         passes, both
                       pixels at the minimum gap among whole      revisions (21, 16,  revisions
                       1,024-pixel rows, eight whole rows         10, 7, 0, 0
                       between two, armed                         refused beats)
``malformed``, frame   short rows that end while the row before   (the mutant below)  passes, both
6                      them is still padded, gaps of 10 to 40                         revisions
                       det_clk cycles, not armed
=====================  =========================================  ==================  ==================

The first sign-off's mutant run left control mutant 93 alive (``!pixel_drop``
inverted in the writer's wait for the padding). Frame 6 of ``malformed``
kills it: with the mutant the row's last word is lost and the bench reports
output beat 2,517 wrong. The bench list holds twelve runs at most, so
``short_rows`` and ``reset_overlap`` take the places of ``edge_y`` and
``offsets`` in the base's list, and of ``config`` in the ECO's; the cases
moved out run as extra benches of sign-off (coverage and mutants, not at a
release) and in ``make sim-all`` and ``make eco-sim-all``.

Workload: amplitudes of 240 to 255, a new one on every row, and the rate
window closed by a second measure command after the frame's last row.
The base reads 0.8643 pixel per cycle over 19 lines (0.8707 over 20 before),
the ECO revision 0.9918 over 19 (0.992 over 20 before).

Layouts
-------

=========================  =========  ==========  ==========  =========  ============
build                      cells at   setup at    hold at     clock      run
                           synthesis  ss (flow)   ff (flow)   insertion
=========================  =========  ==========  ==========  =========  ============
base                       27,196     +1.252      +0.107      2.565      route-base-mend
ECO, placement form        27,009     +0.786      +0.092      2.565      route-eco-mend
100 MHz grade              28,372     +0.510      +0.127      3.159      route-g100-mend
compact                    27,196     +1.227      +0.126      2.998      route-compact-mend
compact ECO, placement     27,009     +1.138      +0.104      2.999      route-compact-eco-mend
=========================  =========  ==========  ==========  =========  ============

The base's clock tree reads 2.565 ns of insertion against 2.593 ns before,
skew 0.205 ns. The grade's tree builder made a tree of 10 levels, and every
register arrives 3.000 ns or later (3.159 ns at the latest, skew 0.159 ns).
The compact's made 8 levels where placement g of release 1.5 gave 6, and
reads 2.998 ns against 2.449 ns. No tree was tried again; the three rows
stand in ``signoff/pending``. The compact's floorplan check now fails two
of its rules: spare group ``spare_43`` holds an ``sdfrtp_2`` where the mix
has an ``sdfrtp_1`` (repair resized the spare flop), and seven control
registers lie beyond 120 um of a group, ``u_gather.issue_bank[7]`` the
farthest at 159.8 um.

ECO revision: metal only, then the placement form
-------------------------------------------------

Each metal-only run below routed the change on met1 to met3 with met4
held, and was judged by the flow's extraction at ss.

====  =================================================  ==============  =============================================
run   layout and mapping                                 setup at ss     what limited it, and the fix
====  =================================================  ==============  =============================================
1     first mend, mapper as released                     router: 1 min-  a via3 pad kept with a cut met3 wire fell
                                                         area            under the met3 minimum area; the wire's
                                                                         met3 patch now stays with it
2     the same                                           -1.24 ns        the pad word's choice hung on the item
                                                                         handshake; the choice now depends on the
                                                                         item alone (RTL)
3     word choice off the handshake                      router: 62      four new nets took met4 legs; the base's ECO
                                                         violations      now reads guides with met4 closed
                                                                         (``flow/settings_route_eco.tcl``)
4     the same, guided                                   -0.70 ns        an ``a2111oi_2`` drove a spare 250 um away
                                                                         (1.61 ns); far branches of drive-2 gates
                                                                         take spare buffers too
5     far buffers                                        -0.36 ns        a net whose driver was replaced and whose
                                                                         loads all moved kept its met4 riser with no
                                                                         pin, and extraction refused it
6     patch finder mended for the compact (below)        -2.25 ns        shared realizations made the patch longer;
                                                                         they are shared again where no loop follows
7     a replaced net takes the new driver                -2.10 ns        the mapping moved; sign-off's timing read
                                                         (-1.85 sign-    -1.853 ns on the same layout
                                                         off)
8     base compares held in registers (RTL, reverted)    no layout       128-word signatures matched nets that fresh
                                                                         patterns told apart; at 512 words the patch
                                                                         grew to 29 gates, 76 spares, 132 changed nets
                                                                         and 18.0 mm of wire, and extraction refused
                                                                         a net with metal and no pin
====  =================================================  ==============  =============================================

Run 8's base also built a clock tree of 12 levels (3.523 ns), so its RTL
change was taken back. The patch finder gained two fixes on the way: the
inputs of a new register, realized with nothing forbidden, no longer serve
the gates before the moved loads where they reach a forbidden net (on the
compact that closed a combinational loop), and a net realized in an
earlier round serves only while its signature still matches. The placement
form of the patch, found with 512-word signatures, adds 24 cells and
removes 9 on the base (32 after repair), and adds 26 and removes 9 on the
compact (41 after repair). The compact's metal-only mapping stopped at its
release 1.6 exclusion (``spare_47_nand2_1_0`` is no spare of the new
compact) and was not pursued: met4 was not released first, since the
base's runs routed clean on met1 to met3 and missed on the patch's depth
and the spares' reach.

Scripts that only the metal-only form uses stay in the tree and run at
release 1.6 (``68ef37d``) or with ``ECO_FORM=metal`` and ``CE_FORM=metal``:
``scripts/eco_spares.py``, ``scripts/eco_splice.py``,
``scripts/eco_reads.py``, ``scripts/eco_spares_bad_clock.py``,
``scripts/spares_used.py``, ``flow/eco_metal.tcl``, ``flow/eco_route.tcl``,
``flow/eco_final.tcl``, ``flow/eco_reads.tcl``,
``flow/settings_route_eco.tcl``, ``flow/settings_route_compact_eco.tcl``
and ``flow/eco_spares_excluded_compact.txt``. CI and ``make signoff`` no
longer run them.

Sign-off
--------

Whole sign-off runs at commit ``3e3a0d7`` (``-j 10``, ``--record``), all
SIGNOFF PASS; slack at every corner and mode, worst of each kind:

==========================  ========  ========  ========  ========  ===========
figure                      base      ECO       grade     compact   compact ECO
==========================  ========  ========  ========  ========  ===========
checks passed               29        30        30        29        30
setup (ns)                  +1.283    +0.996    +0.653    +1.287    +1.055
hold at ff (ns)             +0.109    +0.109    +0.101    +0.105    +0.105
recovery at ss (ns)         +6.99     +6.99     +5.42     +6.53     +6.04
removal at ff (ns)          +0.185    +0.185    +0.196    +0.143    +0.094
power at tt (mW, estimate)  119.53    119.28    128.42    118.49    118.27
IR drop, worst rail         0.062%    0.062%    0.059%    0.060%    0.060%
ECO cells (goal)                      32                            41
mutants, control            19 of 20  19 of 20  19 of 20  19 of 20  19 of 20
==========================  ========  ========  ========  ========  ===========

The ECO's worst setup path runs from ``u_line_writer.row_q[0]`` to
``wr_data[22]`` through the patch's cells; the compact ECO's from
``u_det_clear_sync.q`` to ``u_coord_gen.credits[4]``. The one surviving
control mutant of each run is ``u_hyst.read0_q`` stuck at 1, the one that
``runs/mutant_control.rst`` shows unobservable; the first sign-off of the
base, on an earlier layout of this work, also left mutant 93, which frame 6
of ``malformed`` now kills.

Own checks
----------

``scripts/signoff_checks.sh`` on all five routed builds after the sign-off
runs: 56 passed, 6 open, 0 failed. The open steps are the clock steps of
all five builds, whose misses are insertion alone, and the compact's
floorplan check, whose misses are its two spare rules; each has its row in
``signoff/pending``. ``clocks-skew-miss`` ran the base's clock check with
a skew limit of 0.01 ns and saw the step fail while the insertion row
stands, and ``compact-floorplan-open-rule`` saw a utilization line beside
the spare rules fail. ``make eco-count`` reads 32 cells added, 9 removed,
0 moved on the base and 41, 9, 0 on the compact; ``make eco-masks``
changes li1 to met4 and their cuts and the cell placements (fill and decap
cells around the new cells included), and no other layer.

What was not done
-----------------

- No clean-checkout release run was made of these layouts; the builds come
  from the working folder.
- No clock tree was tried again on the new layouts.
- The compact's floorplan check fails on its spare rules (above).
- The short-row condition of the Rates table (at most one short row in any
  119 consecutive rows) is derived, not run: the bench's ``short_rows`` case
  uses an identity table, where eight whole rows between two short ones
  pass, and no case runs a table at y scale 0.9 with short rows.
