Clock tree: breakdown, floor and three structural attempts
==========================================================

The plan's targets for ``core_clk`` are at most 2.5 ns of insertion at ss,
at most 0.25 ns of register skew, and SRAM clock pins within 0.3 ns of the
register mean. The first trees missed the first two with tree-builder
settings alone (``runs/route_first.rst``). This run breaks the tree down,
works out what a tree can reach on this outline, and tries three structural
changes. All figures are late arrivals at ss with the 5% derate, read by
``flow/clock_breakdown.tcl`` (stages) and ``make check-clocks`` (targets)
on extracted wires unless marked as estimated.

Breakdown of the first tree
---------------------------

Latest and earliest registers of the routed first tree (commit ``d1e1532``),
one line per stage:

==============================  =========  =====  ========================
driver                          cell       delay  net (wire, fanout)
==============================  =========  =====  ========================
core_clk port                              0.115  207 um, 1
clkbuf_0 (root, at the pin)     clkbuf_16  0.413  1,170 um, 1
clkbuf_1_0_0                    clkbuf_16  0.509  1,149 um, 3
clkbuf_2_1_0                    clkbuf_16  0.515  1,142 um, 2
clkbuf_3_2_0                    clkbuf_16  0.421  547 um, 2
clkbuf_4_5_0                    clkbuf_16  0.264  5 um, 1 (padding)
clkbuf_5_16                     clkbuf_16  0.357  638 um, 6
leaf                            clkbuf_8   0.343  53 um, 5
coefficient gate                sdlclkp_1  0.354  13 um, 1
buffer behind the gate          clkbuf_16  0.316  147 um, 8
==============================  =========  =====  ========================

The latest register (3.651 ns) is a coefficient byte behind its clock gate
and the buffer that drives its eight registers, spread 130 um apart. The
earliest (3.320 ns) is an archive output register at the north-east corner,
seven buffer stages from the pin. The register map shows where the sinks
are: 6,470 of the 6,759 registers lie in the middle band between the macro
rows (about 2,560 x 782 um around the die's centre), 144 at each north
corner (archive stages), and the SRAM clock pins on the macro rows. By unit
the means ranged from 3.38 (archive) to 3.54 ns (coefficient bank), so the
tree was balanced apart from the gated bytes.

Floor
-----

A stage costs the cell's own delay plus a part that grows with its load. At
ss with the derate, a clkbuf_16 with 5 um of wire took 0.264 ns and one
driving about 1.1 mm of met3 and met4 took 0.41 to 0.52 ns. The slew aim
(0.2 ns at ss, to stay under sign-off's 150 ps at the typical corner) keeps
a stage to about 1.1 mm of wire. The pin lies 780 um below the band's
centre, so one stage goes to reach the band, and fanning out to about 400
leaves of 16 registers over the band with at most 1.1 mm a stage takes five
more levels and the leaf: seven buffer stages, the depth the tree builder
chose. At 0.26 ns a stage that is 1.9 ns with no wires at all, and at the
measured 0.45 ns average 3.3 ns. To reach 2.5 ns, seven buffer stages would
have to average 0.34 ns, which only the unloaded padding stage did, so a
buffer tree on this outline stays near 3.3 ns. An inverter stage has about
half a buffer's own delay, which is the one lever left for insertion: ten
inverter stages at 0.2 ns behind the root give about 2.4 ns, at the target.
A clock gate adds its own delay (0.35 to 0.48 ns at ss) to its bytes, so
skew needs the gates to sit earlier in the tree than the leaves.

Attempts
--------

==========================================  =========  =====  ============  ==========
layout                                      insertion  skew   setup         hold (ff)
==========================================  =========  =====  ============  ==========
first tree (buffers)                        3.651      0.331  +0.936        +0.057
a. coefficient bytes held beside the gate   3.494      0.358  +0.750        +0.107
b. own trunk from the pin to the centre     4.91 est.  0.39   (not routed)
c. as a, with an inverter tree              2.720      0.414  +0.950        +0.077
c, final placement                          2.946      0.290  +0.829        +0.085
==========================================  =========  =====  ============  ==========

Setup and hold are the flow's own figures at the last stage.

a. Coefficient clock groups. Each gate and its byte are held in a box of
36 um by 8 rows, and the 192 boxes form an array of 24 by 8 at the bank's
centre (``flow/place.tcl``). The first array, 16 x 12 boxes of 24 um, left
4 tracks of overflow at its north edge, and 32 um still left one track after
repair. The gate now drives its byte directly, so the buffer behind it is
gone, and insertion fell by 0.16 ns. Skew did not fall: the gate itself
(sdlclkp_4 after repair, 0.49 ns) still comes after a leaf, and the leaf
buffers that drive the gates carry about 560 um of met1 and met2. The price
on the data side was 0.3 ns of setup slack at the tree stage, still
positive.

b. Own trunk. A root buffer at the pin and a second buffer at the registers'
centre (1,432, 811), joined by a straight wire up the macro gap, with the
tree built from the second buffer's net. The tree builder still put its own
root and six levels below the centre buffer, and repair split the trunk
wire once more, so the estimate at the tree stage was 4.69 to 4.91 ns
against 3.56 to 3.71 for attempt a. It was not routed, and the code is not
kept.

c. Inverter tree. The tree is built of clkinv_8 and clkinv_16, with the
clkbuf_16 root at the pin. Inverter stages cost 0.13 to 0.32 ns, and
insertion fell by 0.77 ns against attempt a. Registers arrive between 2.31
and 2.72 ns: the coefficient bytes between 2.49 and 2.72 (the gate adds
0.48 ns after its leaf), the gather, line writer and bank 0 registers up to
2.71, and the archive corners at 2.33 to 2.47. The tree builder's own
estimate was 2.48 to 2.67 ns with 0.19 ns of skew; routed, the leaf nets on
met1 and met2 cost more than it allowed for. A skew bound of 0.1 ns in place
of 0.25 gave a later estimate (2.54 to 2.84 ns) and one track of overflow,
and was dropped.

Attempt c has the least insertion and is kept. Its placement then left
utilization at 45.01% at global placement, just outside the floorplan
target of 44% within one point: the repair after the bytes were moved
buffered their wires to where the multiplexers had been (1,286 buffers
against 212). A second incremental pass right after the move lets the
multiplexers follow first, and utilization is 44.93% (``c, final
placement``). That placement gave a tree of two buffer stages and six
inverter stages, 2.946 ns of insertion and 0.290 ns of skew, which miss the
targets by 0.45 and 0.04 ns. The latest registers are coefficient bytes
(2.83 to 2.95 ns) and the earliest archive and coordinate registers
(2.66 ns); by unit the ungated registers reach 2.91 ns, so taking the gate
delay off the bytes alone would no longer help. A skew trim on the extracted routes of the final placement was tried
as well and dropped. A delay cell in front of an early leaf overshoots,
since the shortest at ss (clkbuf_2, 0.39 ns) is more than any leaf has to
spare below the latest register. Weaker leaf drivers (clkinv_16 down to
clkinv_1) moved 86 leaves, but 60 stayed early within the slew aim, and
their lighter inputs sped up the leaves beside them (earliest 2.621 to
2.589 ns). Both targets stay in ``signoff/pending`` with the final
placement's figures, which the whole sign-off run reads.

Rework with the grade's methods
-------------------------------

The base was laid out again with the methods that took the 100 MHz grade
to 2.550 / 0.226 ns: a first placement with only the later repair round,
the reset tree built before the clock tree, the routed trim judged by
skew, and a hold repair on the routes after the trim. The RTL, netlist,
outline, macros, grid and pins are as released. Figures are from ``make
check-clocks`` on the routed and extracted layout, the flow's own slack
at ss (setup) and ff (hold) from the finishing stage.

==========================================================  =========  =====  ======  ======
tree                                                        insertion  skew   setup   hold
==========================================================  =========  =====  ======  ======
release 1.1, final placement, untrimmed                     2.946      0.290
grade's recipe, trim by skew, hold after trim (kept)        2.499      0.178  +1.180  +0.130
a. gates' leaves split into leaves of 8 (clkinv_4)          2.630      0.332  +0.854  +0.110
b. gates' leaves lifted one level (clkbuf_16)               2.547      0.173  +1.102  +0.109
b. as above, clkbuf_8                                       2.772      0.407  +0.931  +0.138
c. trunk repeater beyond 1000 um (clkbuf_16)                2.496      0.218  +1.071  +0.119
==========================================================  =========  =====  ======  ======

The kept tree's latest registers are coefficient bytes, as on the released
base, and its earliest a coordinate register (2.321 ns). Its latest path,
from ``make clock-breakdown``::

   core_clk                   port          0.000  825 um met4 to the root
   clkbuf_0_core_clk          clkbuf_16     0.401
   clkbuf_1_0_0_core_clk      clkinv_8      0.647
   clkbuf_2_1_0_core_clk      clkinv_16     0.824  561 um met3, east
   clkbuf_3_1_0_core_clk      clkinv_8      0.976
   clkbuf_4_2_0_core_clk      clkinv_16     1.219  893 um, fanout 3
   clkbuf_5_4__f_core_clk     clkinv_16     1.570  fanout 5
   clkbuf_leaf_4_core_clk     clkinv_16     1.951  32 gates, 870 um
   coefficient gate           sdlclkp_4     2.497  8 registers
   register                                 2.499

The ungated registers end at 2.468 ns (line writer) and 2.464 ns (archive
and bank 0), so the bytes set insertion by about 0.03 ns. The tree builder
hangs the 192 gates on eight leaves of 5 to 37 gates, 1.3 levels above the
registers' leaves, and the gate itself takes 0.50 ns on the slow edge that
a 37-gate leaf gives it. No segment of this tree below the root reaches
1 mm, so the attempts aimed at that branch.

a. Split gate leaves. After the tree builder, each leaf of more than eight
gates became leaves of eight, on the same parent net and at the centre of
their gates. Grouped down the array's columns, the new leaf nets took two
vertical tracks more than the coefficient array had (overflow at global
route); grouped along its rows they routed. The parent inverter then drove
19 loads (0.458 ns against 0.340), each clkinv_4 leaf took 0.451 ns, and
the whole tree came later after the trim. The code is not kept.

b. Lifted gate leaves. A leaf that drives only gates became a buffer on
its parent's input net, which keeps the polarity and takes out one stage.
Only three of the eight leaves drive gates alone, the lifted branches came
early, and the trim, which evens a tree without shortening it, moved the
rest later (mean 2.447 ns against 2.398). The code is not kept.

c. Trunk repeater. A tree net whose farthest load lies more than 1000 um
from its driver gets a clkbuf_16 half way to its far loads (those beyond
500 um), which then drive them (``flow/trunk_repeaters.tcl``,
``cts(trunk_repeater_length)``). On the base only one net qualified
(1,031 um), off the latest branch: insertion fell by 3 ps and skew rose by
40 ps. A first version that put every load behind the repeater left one
track of overflow at global route. On the grade (below) the repeater made
its branch early and the trim could not even it. The setting stays at 0 on
both builds.

The root clkbuf_16 stays beside the pin. The port and root stages are
0.045 ns of wire and 0.355 ns of cell, as on release 1.1 and the grade.

The base and the ECO revision meet both targets with the kept tree, the
ECO at 2.499 / 0.177 ns. The margin on insertion is 1 ps, so a change that
moves the tree by more needs its own clock check.

The 100 MHz grade with the same scripts keeps its tree (2.550 / 0.226 ns;
its latest registers are the archive outputs at the north-east corner,
behind a clkinv_8 that drives 1.8 mm). Attempt c on it, with one repeater
on that segment (1,352 um to its farthest load) and one on a west segment
(1,133 um), read 2.733 / 0.668 ns. Half way to the centre of its three far
loads, the north-east repeater stood only 254 um from its driver and still
drove 1.6 mm (0.557 ns), so the corner came later (2.733 ns), while the
registers left on the lighter driver came earlier (2.065 ns) than the trim
could make up. With every load behind both repeaters it read
2.787 / 0.465 ns, the west branch then last.

Base with spare cells
---------------------

The base with spare cells (33 groups, one flop each) has a new netlist,
synthesized at the highest effort, and a first placement pass that keeps
no repair round. Its tree, built with release 1.3's recipe, read 2.917 ns
of insertion and 0.174 ns of skew, and the tree builder's own estimate
moved between 2.70 and 3.01 ns with small changes of the placement:

====================================================================  =========  =====
tree on the spare base (final placement unless said)                  insertion  skew
====================================================================  =========  =====
release 1.3's recipe, clkbuf_16 root, leaves of 16                    2.917      0.174
the same on an earlier spare placement (110 um lattice, 1 buf_4)      2.942      0.211
the same on that placement with two buf_4 per group                   3.268      0.296
leaves of 20, clkbuf_16 root                                          2.927      0.233
leaves of 24, clkbuf_16 root, on the earlier placement                3.020      0.338
clkinv_16 root, leaves of 16 (kept)                                   2.593      0.238
clkinv_16 root, leaves of 20                                          2.751      0.158
====================================================================  =========  =====

Without spare cells, the new netlist and placement recipe alone gave a
tree estimate of 2.57 to 2.77 ns and 2.818 ns routed, so the spares add
about 0.1 ns and the new placement about 0.3 ns against release 1.3's
2.499 ns. With the buffer root, the tree builder's level below the root
was a second clkbuf_16 (0.49 ns on the latest path), which evens the
count of inverters below it. An inverter root takes that stage out:

.. code-block:: text

   core_clk                   port          0.000
   clkbuf_0_core_clk          clkinv_16     0.401  819 um met4 to the centre
   clkbuf_1_0_0_core_clk      clkinv_8      0.794
   clkbuf_2_0_0_core_clk      clkinv_16     1.156
   clkbuf_3_2_0_core_clk      clkinv_16     1.485  fanout 5
   clkbuf_4_7__f_core_clk     clkinv_8      1.722
   clkbuf_leaf_0_core_clk     clkinv_16     2.018  39 gates, 963 um
   coefficient gate           sdlclkp_4     2.592  8 registers
   register                                 2.593

The latest registers are again coefficient bytes, behind a gate that takes
0.50 ns on the slow edge from a 39-gate leaf. The ungated registers end
within 0.03 ns of them (archive outputs 2.572 ns), since the routed trim
evens the tree towards its latest branch; the earliest register is at
2.355 ns and the mean at about 2.47 ns. The base and the ECO revision
(whose tree the ECO does not change) miss the insertion target by
0.093 ns, and the miss stands in ``signoff/pending`` as
``clock_insertion``. Skew and the SRAM clock pins meet their targets.
The 100 MHz grade keeps its buffer root (``flow/settings_route_100.tcl``)
and its release 1.3 layout.
