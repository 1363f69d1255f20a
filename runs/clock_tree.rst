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
