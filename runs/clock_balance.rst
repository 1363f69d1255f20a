Routed clock balance on the base, its ECO revision and the grade
================================================================

The base and its ECO revision read 2.565 ns of core_clk insertion against
the plan's 2.5 ns, and the 100 MHz grade 3.159 ns, on the layouts of the
input-side mends. This run replaces the routed trim of the base and the
grade by a balance of the routed tree (``flow/clock_balance.tcl``), gives
the grade the base's inverter root, and lays the ECO revision again on the
new base. The compact keeps its untrimmed tree: its routed DEF and its ECO
revision's come out byte-equal to those signed off at ``db5843f``.

Cause
-----

Before the trim the base's routed tree reads 2.092 to 2.395 ns (the
balance's first reading, after the slew repair on the routes). The trim of
the installed tool reaches skew by making trunk stages on the early side
smaller: on the grade's placement it took three level-3 to level-5
inverters and six level-6 ones from clkinv_16 to clkinv_8, 0.1 to 0.4 ns
each, and the latest registers moved later with the re-routed trunk. The
base read 2.565 ns after it. The grade's release 1.6 recipe (buffer root)
gave a tree of 10 levels, 3.159 ns.

The balance
-----------

Each round reads the extracted wires. Registers later than 2.4 ns have the
inverters on their path tried one size up, alone or all of one driver's
together; a move is kept if it ends the branch 3 ps earlier and its
driver's branch no later. Branches whose registers all arrive before the
latest minus 0.18 ns, from the largest down, take the smaller inverter, the
delay buffer (clkbuf_1, 2 or 4) ahead of the inverter, or both, that brings
their earliest register nearest to that floor, within the latest register
and 0.25 ns of clock slew at the registers. Every choice is tried in the
timer first. The round then places, routes and extracts again; four rounds.
The hold repair on the routes follows as before. No delay buffer was chosen
on either build.

========================================  ===============  ===============
round (the balance's own reading, ns)     base             100 MHz grade
========================================  ===============  ===============
before                                    2.092 to 2.395   2.321 to 2.591
after round 1                             2.106 to 2.395   2.333 to 2.559
after round 4                             2.205 to 2.395   2.327 to 2.557
moves (faster, slower)                    0, 94            37, 126
========================================  ===============  ===============

From ``make check-clocks`` (``make g100-check-clocks`` for the grade) on the
final layouts, which the hold repair and its routes follow:

=========================  ==========  ==========  ==============
figure (ns)                base        ECO         100 MHz grade
=========================  ==========  ==========  ==============
insertion (plan 2.5)       2.409       2.409       2.575
register skew (0.25)       0.191       0.191       0.237
SRAM clock pins (0.3)      0.069       0.069       0.070
=========================  ==========  ==========  ==============

The base's latest registers are coefficient bytes behind their clock gate
(0.457 ns) at 2.409 ns. The ECO revision, laid in the placement form on the
new base (32 cells added and 9 removed, as before),
reads the base's figures.

The grade
---------

The grade misses its listed 2.550 ns by 25 ps. Its latest registers are
coefficient bytes behind leaf inverters that drive 28 to 38 clock gates
over about 900 um (0.31 ns, then the gate's 0.49 ns), and every trunk
stage on their path is already clkinv_16. 335 registers arrive later than
2.55 ns, 1,169 later than 2.5 ns. Tried on the grade's placement with its
own constraints, each routed and balanced, none kept:

======================================================================  =========  =====
try                                                                     insertion  skew
======================================================================  =========  =====
balance as kept                                                         2.575      0.237
tree builder with -useful_skew 0, -may_skew 0, skew limit 0.30 or 0.40  2.575      0.237
tree builder without timing                                             2.767      0.263
leaves of clock gates only split to 16 gates after the tree             2.566      0.222
the same to 12 gates                                                    2.635      0.284
leaves of gates and tree inverters split to 16 loads                    2.642      0.285
the same to 20 loads                                                    2.625      0.237
leaves split during the balance, on the routes                          2.729      0.317
clock cells and registers held in place during the hold repair          2.575      0.237
======================================================================  =========  =====

With the tree builder's options the tree was the same (latency 2,384.5 to
2,603.7 ps at the tree stage), so the result was too.

Splitting a gate leaf loads its driver with the copies, which moves every
branch under that driver later; beyond the two all-gate leaves the splits
lost more than they gained. The hold repair and its routes add 18 ps to
the balance's last reading, and holding the clock cells and registers in
place did not change that. The split (9 ps) was left out of the flow, so
``g100_clock_insertion`` stays in ``signoff/pending`` at 2.575 ns after
this, the fourth structural attempt.

Correction (``grade_tree.rst``): the 18 ps between the balance's last
reading and the clock check come from the fill and decap cells placed
after the balance, which the final extraction reads on the clock wires; on
the grade's placement the check reads the same figure with and without the
hold repair. The grade's later tree, with clock buffers, meets insertion
(2.348 ns), and the row is gone from ``signoff/pending``.

The grade's earlier rows in ``short_rows_clocks.rst`` other than the
buffer root's were made with the 90 MHz constraints (a fault of that
experiment script, corrected there); with them the balance read 2.441 ns,
which is no figure of the grade.

Sign-off
--------

Whole runs of ``signoff run ... -j 10 --record``, one at a time, on the
layouts of this run:

============================  ================  ================  ================
figure                        base              ECO               100 MHz grade
============================  ================  ================  ================
run                           signoff-base-bal  signoff-eco-bal   signoff-100-bal
verdict                       PASS, 29          PASS, 30          PASS, 30
setup (ns)                    +1.320            +1.049            +0.642
hold at ff (ns)               +0.136            +0.136            +0.108
power at tt (mW, estimate)    119.36            119.11            128.55
IR drop, worst rail           0.062%            0.062%            0.062%
============================  ================  ================  ================

The ECO revision's frozen check finds no change of pins, pin order,
outline, clock tree, placement or met5 against the new base. The grade's
setup slack is at its 10.0 ns period, and its power run drives det_clk at
the bench's 13.888 ns.

Own checks and CI
-----------------

``scripts/signoff_checks.sh`` on the five routed builds at ``ee6ce48``:
67 passed, 1 open (the grade's clock step, insertion alone), 0 failed, in
8.5 minutes; the base's and the ECO's clock steps pass. CI from a fresh
clone with an empty HOME at ``ee6ce48``: 35 passed, 0 failed, 754 s.
