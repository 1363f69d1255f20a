Design review
=============

The architecture plan was reviewed before any design work by reviewers who
had only the requirements and the plan. They worked cases through it by hand
and reported the faults below, each with its failing case. A second reading
of the plan later added the R2 cases. Each row names the testbench run
(``+case=NAME``) or the flow run that covers it. Run status is kept in
``runs/`` and ``tb/pending``.

First review
------------

=====  ===========================================  ========  ==============================================  =======================
id     failing case                                 severity  fix                                             covered by
=====  ===========================================  ========  ==============================================  =======================
DR-1   A per-line hysteresis amplitude had no       serious   One amplitude packet in each flyback, held in   bench ``config``,
       storage; a 1,024-line table in flops costs             a pending register and copied into the row's    ``workload``
       about 16,000 cells.                                    slot entry at its first pixel (8 entries).
DR-2   x = 1,000 gave cell 31, whose far node 32    serious   Cell index clamped to 30 with a 6-bit offset,   bench ``edge_x``,
       does not exist, so the last 32 pixels and              so the last 32 pixels and lines extrapolate     ``edge_y``
       lines read a wrapped node.                             linearly from cell 30.
DR-3   A table packet inside a frame was held       serious   A table header inside an open frame discards    bench ``config``
       until the frame ended, while the frame's               the packet; between frames it waits for the
       next row sat behind it: det_tready stuck.              output's last pixel.
DR-4   Core reset alone cleared the read pointer    serious   Either reset clears both FIFO sides, each       bench ``reset_det``,
       while the write pointer ran on: stale                  released in its own domain; the decoder         ``reset_core``
       words were parsed into a table.                        discards until a frame start or header.
DR-5   A frame start in mid-row, a 1,000-pixel      serious   Rows close at tlast, short rows are padded,     bench ``malformed``
       row and a 1,030-pixel row hung or                      long rows cut at the width, and a mid-frame
       corrupted the line buffer.                             frame start ends the frame short.
DR-6   A 3-row dy spread held 7 of 8 slots, so      serious   Table limit: spread under 2 rows a line         bench ``spread``
       the writer waited about 985 cycles.                    (at most 6 slots held).
DR-7   dy = -20 everywhere pinned row 0 in the      moderate  Pixels outside the frame read as zero, so no    bench ``offsets``
       buffer and det_tready fell.                            edge row is held.
DR-8   The rate figure depended on the bench's      moderate  The workload uses the specification's minimum   bench ``workload``
       flyback gap.                                           gap and prints it beside the figure.
DR-9   The locked cell ceiling lets 108,000         serious   The planned size is re-based on the measured    sign-off ``size``;
       cells pass.                                            48-phase count (28,000), and the ceiling is     first-synthesis count
                                                              twice that (56,000).                            in ``runs/``
DR-10  The outline left out taps and had no         moderate  Taps enter the outline formula; 44% within      floorplan check at
       slack.                                                 one point at global placement.                  global placement
DR-11  The phase count moves the size by only       moderate  Trial synthesis at 16, 32 and 48 phases sets    trial synthesis runs
       about 1,800 cells.                                     the count nearest 36,000.                       in ``runs/``
DR-12  Port-1 control pins lie on the macros'       minor     Documented in the floorplan; they close in a    placement timing
       outer edge.                                            full cycle.
=====  ===========================================  ========  ==============================================  =======================

Second reading
--------------

=====  ===========================================  ========  ==============================================  =======================
id     failing case                                 severity  fix                                             covered by
=====  ===========================================  ========  ==============================================  =======================
R2-1   A detector reset asynchronously cleared      serious   The detector reset enters the core domain as a  bench ``reset_det``,
       FIFO flops that core logic samples, and a              synchronous clear. The core reset enters the    ``reset_core``,
       core reset dropped det_tready at any point             detector domain through a reset synchronizer    ``reset_overlap``
       of the det_clk period.                                 that the detector reset leaves alone. It
                                                              clears det_tready at once, at any point of the
                                                              det_clk period, because no beat may be taken
                                                              while the core side is in reset, and the write
                                                              pointers synchronously. Gray pointers cross
                                                              through three stages and the clears through
                                                              two.
R2-2   At x scale 1.00 the base locks to 0.80       serious   The minimum line gap (176 det_clk cycles) is    bench ``spread``
       pixel per cycle, so a gap derived from                 derived from 0.80 plus the line turnaround in
       0.85 is too short in a 0.9 y-scale band.               a 0.9 y band; the spread run uses x scale 1.0.
R2-3   An amplitude for the next frame,             serious   Amplitudes wait in a pending register until     bench ``config``
       received after a frame of height 1 mod 8,              the writer takes the slot for the row's first
       overwrote a slot the old frame still read.             pixel.
R2-4   At y scale 1.10 the output trails the        serious   A minimum gap before every frame, derived from  bench ``yscale_frames``
       input by 95 lines, and the next frame                  the output tail, is in the specification.
       filled every slot.
R2-5   Frame registers changed while the            serious   Three sets: shadow, input (at the input frame   bench ``config``
       previous frame was still being output.                 start) and output (when the output starts
                                                              that frame).
R2-6   After a reset a cut packet's next beat       serious   det_tuser = 2'b11 marks a packet header and     bench ``reset_det``,
       looked like a new packet.                              2'b10 its later beats; after a reset only a     ``reset_core``
                                                              header or frame start is accepted.
=====  ===========================================  ========  ==============================================  =======================

Every bench run named in both tables passed again in the whole sign-off of
the final base layout (``runs/signoff_closed.rst``). The later change to
placement, which holds each coefficient byte beside its clock gate, touched
DR-10 and DR-12: the floorplan check passed again (44.93% at global
placement) and the port-1 paths are met in that sign-off's timing.

Checked and found sound in the first review: the half-cycle SRAM read
capture at ss, the port budgets, the archive bus's middle stage, the
grant-and-hold path, the SRAM input setup, the static drop, pin capacity on
every edge, bank and word addressing and the 3/4 stall estimate. The 3/4
estimate holds only where the x scale is not 1.0, which R2-2 corrects.

Review of the ECO change
------------------------

The deferred line write of the ECO revision was reviewed the same way before
its RTL was written, by a reviewer who had no part in the change and worked
cases by hand from the requirements, the plan, the specification and the
base RTL of the arbiter, writer, gather, FIFO and decoder.

=====  ===========================================  ========  ==============================================  =======================
id     failing case                                 severity  fix                                             covered by
=====  ===========================================  ========  ==============================================  =======================
E-1    A 300-pixel row with tlast at x scale 1.0,   serious   A write requested while the writer pads is      ECO bench
       the next row after the 176-cycle gap. Each             granted at once, as in the base: the writer's   ``eco_short_row``
       of the 181 pad words waits for a pixel that            padding state reaches the arbiter.
       does not straddle, so padding takes about
       517 core cycles instead of 181 and
       det_tready falls for about 220 cycles.
E-2    A detector reset while a row's last word     moderate  A waiting write is forced in any cycle in       ECO bench
       waits. The clear closes the input frame at             which the detector clear is high, so the row    ``eco_clear_wait``,
       once, the row counts only at the write, and            counts on the edge that closes the frame.       ``eco_det_reset``
       the coordinate generator ends the output
       frame a line early.
E-3    The base grants at once, so the writer's     note      None in the RTL. The grant is decoded from      ECO sign-off timing,
       pop enable was constant and synthesis                  registers alone (issue register, request,       path slack in the ECO
       removed it. The ECO adds a one-cycle path              wait count, padding state and the               run record
       from the issue register through the grant              synchronized clear).
       and the writer's pop to the FIFO read
       pointer, on a frozen placement.
=====  ===========================================  ========  ==============================================  =======================

Checked and found sound in this review: deferral by one to three cycles and
the forced write keep the order of the words and lose none; row completion
and slot reuse follow the actual write; amplitude slots, frame starts and
table headers are unaffected; a core reset clears the waiting write; the
FIFO depth covers whole 1,024-pixel rows at peak burst; and the rate at x
scale 0.9, 1.0 and 1.1 reaches 0.85 with margin. The review did not check the
slack of the new paths, the clock leaves and hold of the new flops or the
chain balance, which the ECO's layout and sign-off cover.

E-1 fails at the ports: with the pad term taken out, ``det_tready`` falls in
``eco_short_row``. E-2 fails at the ports too: with the clear term taken
out, ``eco_clear_wait`` loses a line in each of its four cut frames, where
the output waits for exactly the row whose last word is deferred when the
detector clear arrives (``runs/eco_bench.rst``). ``eco_det_reset`` shows the
same term only in the checks bound into the arbiter and writer.

Review of the 100 MHz speed grade
---------------------------------

The plan for the 100 MHz speed grade was reviewed the same way, by a
reviewer who had no part in the change. The reviewer read the requirements,
the plan with its new section, the earlier findings, the draft limits and
the built project (constraints, flow, run records, the testbench and the
routed base's timing report), and recomputed the budgets at 100 and 80 MHz.
Nothing was run.

=====  ===========================================  ========  ==============================================  =======================
id     failing case                                 severity  fix                                             covered by
=====  ===========================================  ========  ==============================================  =======================
S-1    The floorplan held the pins to edge spans    serious   Every signal pin is created from a table of     grade sign-off ``frozen``
       and ordered only the archive bus, and the              the base's routed pins                          (pins, pin_order, outline,
       pin placer chose the rest from the netlist.            (``flow/pins_base.txt``, written by             met5),
       A netlist synthesized again could move the             ``scripts/pins_from_def.py``) in place of the   ``make g100-pins-check``
       stream data bits within their band, and                pin placer. The grade's sign-off configuration  and ``g100-pins-check-bad``
       only the die area was checked, so the grade            has a ``[frozen]`` table against the base's
       would not drop in.                                     routed DEF that keeps pins, pin order, outline
                                                              and the met5 straps.
S-2    The bench drives det_clk at 13.888 ns and    serious   The grade's design file keeps the bench         grade sign-off ``bench``,
       takes the core period from the design file.            periods at 11.111 and 13.888 ns (ratio 1.25)    its ``workload`` rate at a
       With 10.0 ns there the core gets 1,667                 and sets the timing targets to 10.0 and 12.5    ratio of 1.25
       cycles per 1,200-cycle input row instead of            ns. The grade's limits time it at 10.0 and
       1,500, so the rate would be signed off at a            12.5 ns.
       ratio of 1.39, and a design that misses
       0.80 at 1.25 could pass.
S-3    The base reads 44.93% at global placement,   moderate  A cell-area budget: cells and taps at most      floorplan check on the
       about 3,700 um2 of cells under 45%, and the            about 456,800 um2 at global placement on the    grade's placement
       plan accepted a utilization miss in                    same outline. Long paths are closed by RTL      (``flow/check_floorplan.py``,
       advance.                                               splits and placement before upsizing. A miss    ``make g100-floorplan-check``)
                                                              goes into ``signoff/pending`` with its figure,
                                                              and the outline does not change.
S-4    The common constraints set the crossing      moderate  Each grade's mode files set its periods and     grade sign-off ``sdc`` and
       bound to 11.111 ns, and every mode file and            bound (``func.sdc`` and ``shift.sdc`` at        ``constrained``, views
       the views' SDC read them. The grade would              11.111 ns, ``func_100.sdc`` and                 check on the grade's SDC
       bound crossings at 11.111 ns against the               ``shift_100.sdc`` at 10.0 ns), and
       locked 10.0 ns and hand off 90 MHz clocks.             ``views_100.sdc`` reads ``func_100.sdc``. The
                                                              common bodies carry no period.
S-5    Two figures of the grade's plan were wrong:  minor     Corrected in the specification. The read data   grade sign-off ``slack`` at
       the detector ports absorb 1.388 ns, not                figure rests on the typical-only model and is   the detector ports and the
       1.111 ns, and the SRAM read data arrive                an estimate. No verdict changes.                SRAM captures
       0.42 to 0.58 ns after the falling edge with
       the 10% derate, not 0.4 to 0.53 ns.
=====  ===========================================  ========  ==============================================  =======================

Checked and found sound in this review, on the base layout's figures taken
to 100 and 80 MHz: every port budget, the archive bus's middle stage, the
SRAM half-cycle capture, the FIFO crossing at the 10.0 ns bound and the
archive reset recovery. Register paths come out short at four endpoints
on the base layout, which the plan leaves to synthesis at the new period,
RTL splits and placement. Hold, removal and scan
shift do not depend on the period, and the static drop stays far under 3%.

The runs named in this table were made on the grade's layout at commit
``a91df7b``. ``make g100-pins-check`` finds the table equal to the base's
335 signal pins, and under ``make g100-pins-check-bad`` the check finds
``det_tdata[3]`` moved by 1 um in a copy of the table. The grade's whole
sign-off (``signoff-100``, ``runs/signoff_g100.rst``) ended SIGNOFF PASS,
with its frozen check finding no change of pins, pin order, outline or
met5, 0.8707 pixel per cycle from the locked testbench at the grade's
ratio, +0.867 ns of setup slack at ss and +0.047 ns of hold slack at ff.
The floorplan check reads 44.96% at global placement (S-3). That layout
missed the plan's clock insertion target by 0.050 ns; the grade's later
tree, with clock buffers at its register leaves, meets it at 2.348 ns
(``runs/grade_tree.rst``).

Review of the clock and reset rework
------------------------------------

The rework lays the 90 MHz base out again with the grade's placement
recipe, reset tree, routed trim and a hold repair after the trim, makes a
new attempt at the core clock's insertion, applies the ECO to the new base
and lays the grade out again with the shared scripts. The review read the
plan's new section and the built project and worked the stage delays from
the ss Liberty and the kit's RC figures.

=====  ===========================================  ========  ==============================================  =======================
id     failing case                                 severity  fix                                             covered by
=====  ===========================================  ========  ==============================================  =======================
R-1    A wider or spaced rule on the grade's late   serious   The attempt starts from the clock breakdown of  ``make check-clocks`` and
       trunk buys a few hundredths of a ns: the               the new base's routed tree and aims at its own  ``make clock-breakdown``
       clkinv_8 that drives its 1.8 mm spends                 latest branch, judged by the clock check on     before and after each
       0.54 ns charging about 0.32 pF, of which               the routed and extracted layout. Split gate     attempt
       the wire's RC is about 0.05 ns. On the                 leaves, lifted gate leaves and trunk            (``runs/clock_tree.rst``)
       released base the latest registers are the             repeaters were each tried; none gained, and
       coefficient bytes, not the archive corners.            no trunk rule was tried.
R-2    Moving the clkbuf_16 root 478 um up to the   serious   The root stays beside the pin. The port's wire  clock breakdown's port and
       band hands the south crossing to the chip's            and the root take 0.045 to 0.048 ns and 0.353   root stages on the base
       buf_4: about 0.1 ns more insertion and                 to 0.355 ns on the base and the grade.          and the grade
       twice the port's load.
R-3    The grade shares the tree and finishing      serious   The grade takes the hold repair after its trim  grade's whole sign-off and
       scripts, so a change to them relays it                 and keeps the tree builder's tree, since the    ``make g100-check-clocks``
       out on the next build, and its records and             trunk repeater made it worse; each new step is  on its new layout
       README column would no longer describe it.             a setting in both grades' settings files. Its
       Kept out, its hold stays at +0.047 ns.                 sign-off, records, column and views are
                                                              redone.
R-4    The ECO's frozen exceptions name             moderate  The exceptions name the cell that the patch     ECO sign-off ``frozen``
       ``_32650_``, removed from release 1.1's                removes from the new base, from its patch       on the new base, and
       base; on a new base with other buffering               report (``remap14534``, the gate whose          ``make eco-scan-shift``
       another cell is removed, and the frozen                function the patch replaces). A buffer that
       check fails on it.                                     also fed a scan input was first removed too,
                                                              which cut a chain; the patch generator now
                                                              leaves scan pins on their nets.
=====  ===========================================  ========  ==============================================  =======================

Review of the spare cells and the metal-only ECO revision
---------------------------------------------------------

The change gives the 90 MHz base a planned set of spare cells and lays the
ECO revision again as a change of wiring alone on it. The review read the
plan's new section, the earlier findings and the built project, and worked
areas, wire loads, slews and antenna ratios from the kit's ss Liberty, RC
figures and technology LEF.

=====  ===========================================  ========  ==============================================  =======================
id     failing case                                 severity  fix                                             covered by
=====  ===========================================  ========  ==============================================  =======================
M-1    A group within 250 um of every row point     serious   Area recovered first (synthesis at the highest  floorplan check on the
       needs 32 groups of 160 um2 (5,125 um2);                effort, a first placement pass without repair   spare base (44.95%, spare
       at 44.94% the base has 3,100 um2 under the             rounds); groups follow the control units (27    rule, 109.6 um farthest
       45% rule, so the floorplan check fails.                dense at 105 um), the datapath gets 6 at        control register), and
                                                              400 um, the outer channels none; spares are     ``make
                                                              counted at global placement.                    check-floorplan-spares-bad``
M-2    Drive-1 spares 250 um away fail slew at ss,  serious   Dense lattice of 105 um; groups carry two       ECO sign-off
       and one group's two buf_4 cannot supply the            buf_4, a delay cell and a diode; a spare that   ``electrical`` and
       repair of the placement form (13 buffers).             drives more than three loads or 100 um of wire  ``slack`` at ss
                                                              hands them to a buf_4 of its group (10 in the
                                                              ECO).
M-3    The ECO's worst path is grant and hold       moderate  That path is reported at ss beside E-3's on     ``build/eco/route/reports/eco_path.rpt``,
       (+0.720 ns), and a drive-1 stage loses 4 to            the routed ECO, and read in its sign-off.       ECO sign-off ``slack``
       5 ps per um, so 150 um of extra wire takes                                                             (``runs/spares.rst``)
       the slack.
M-4    Rerouting whole changed nets removes their   moderate  Changed nets keep their base wiring, are cut    ECO sign-off ``frozen``
       met4 and via3 shapes, and the frozen layer             on met1 to met3 only and gain met1 to met3      (met4, via3, met5, via4)
       check fails.                                           branches; every other net and the cut pieces    and ``make eco-masks``
                                                              that hold met4 are held as special wiring in
                                                              a scratch session, met4 is blocked near the
                                                              changed nets, and the stage compares met4 to
                                                              met5 with the base.
M-5    With met4 held, antennas have no repair:     moderate  The router cures antenna violations with        ECO sign-off ``antenna``
       a met2 leg on a gate alone breaks the                  metal bridges on met1 to met3 alone, and the
       ratio after 70 to 140 um.                              stage checks the changed nets' antennas
                                                              before the splice; each group has a diode_2.
=====  ===========================================  ========  ==============================================  =======================

Review of the compact derivative
--------------------------------

The derivative lays the base revision out again in 75% of its die area.
The review read the plan's new section with the earlier findings and
worked the vertical stack, the track counts, the pin sections and the
utilization from the outline, the macro sizes and the base's netlist. The
section first planned 70% of the base's area, and the review's arithmetic
moved it to 75%.

=====  =========================================  ========  ============================================  ===============================
id     failing case                               severity  fix                                           covered by
=====  =========================================  ========  ============================================  ===============================
C-1    The north channel, about 61 um from the    serious   The base's routed archive nets were read by   archive-alone global route on
       north macro edge to the die edge, holds              layer and region, and the bus was routed      the compact (no overflow), the
       about 89 met3 tracks against the bus's               alone at global route on the compact          routed compact read by region,
       144 with the port-1 capture outputs                  floorplan before the datapath was judged.     compact sign-off ``routing``
       beside it, and the plan did not count the            The base carries the whole bus in the north   (``runs/compact.rst``)
       part of the bus that must run in the                 channel, up to 99 nets on met1 and 60 on
       band.                                                met3 at one cut and none in the band, since
                                                            met1's tracks carry what met3's cannot. The
                                                            compact's channel is a little higher (54.6
                                                            um against 51.4 um), and its routed bus
                                                            takes the same layers.
C-2    At 70% and 2.2:1 the band is 328 um,       serious   The outline is 75% of the base's area (core   placed global route of the
       under the plan's 400 um minimum, and the             2,941.70 x 1,324.64 um, band 384.56 um        compact with no overflow,
       fallback's moves act along x and cannot              between the halos). The band's tracks are     routed compact with no
       raise it.                                            counted in place of the minimum. The          violations
                                                            fallback at 2.1:1 stays in the plan and was
                                                            not needed.
C-3    The compact's utilization (about 60%)      serious   The compact carries its own figure, derived   ``make
       fails the 44% floorplan check that CI                from the outline and the base's netlist       compact-floorplan-check``
       runs.                                                (59.8%), held within one point by its own     (59.85%) and ``make
                                                            floorplan check, which also holds its die     compact-floorplan-check-bad``
                                                            area, core size, pin table, pin order and     in CI
                                                            spare rule. The base, the ECO and the grade
                                                            keep 44%.
C-4    Pin positions scaled to the compact's      minor     Positions by section of each edge, written    floorplan check ``pin table``
       edge put the lowest and highest band pins            by ``scripts/pins_compact.py``. Band pins     and ``pin order``, ``make
       in front of a macro row, where their                 spread over the compact's band in             compact-pins-check``, views
       buses would turn through an end strip.               proportion, pins in front of a macro row or   against the table
                                                            channel keep their distance from the die
                                                            corner, gap pins keep their offset in the
                                                            gap and end-strip pins spread over the
                                                            strip. Layers and order are the base's.
C-5    Moving the hysteresis macro does not even  minor     The clause is dropped and the rows stay as    floorplan check macro places,
       the rows, since the grid macros and the              in the base. The end strips are 116 um        congestion map of the placed
       banks stand above one another.                       (west) and 115 um (east).                     global route
=====  =========================================  ========  ============================================  ===============================

Review of the compact's ECO revision
------------------------------------

The compact's ECO lays the released patch on the compact's routed
database as a change of wiring alone. The review read the plan's section
with the released records of the base's metal-only ECO and of the compact,
by reading and arithmetic; each finding's fix is in the plan and its
covering run in ``runs/compact_eco.rst``.

=====  ========================================  ========  ==============================================  ==================================
id     failing case                              severity  fix                                             covered by
=====  ========================================  ========  ==============================================  ==================================
CE-1   If the metal-only form missed, the plan   serious   The fallback is met4 and via3 released with     the compact's DEF and GDS
       changed the compact's spare rule and                the reason, then the placement form on the      checksums before and after, ``make
       laid the compact out again, so its two              compact's routed database under its own         compact-eco-masks``
       revisions would share no base masks, and            [frozen] table, then the metal-only form open   (``runs/compact_eco.rst``)
       the base section's fallback steps were              with its figures; the compact is never laid
       dropped.                                            out again for its ECO. Neither step was
                                                           needed.
CE-2   The routing budget set the band's         moderate  met2 use per gcell is read on the routed        ``make compact-eco-reads``, router
       horizontal demand before the tree                   compact over the patch's span before mapping    DRC 0 and new wire by layer (met4
       against the base's after it; with met4              (mean 0.34, 95th percentile 0.62, none at       0), compact ECO sign-off
       held every new vertical leg is on met2,             0.9). The router still took three long legs to  ``routing`` and ``frozen``
       the compact's fuller vertical layer.                met4; guides from a global route with met4
                                                           closed keep new wire on met1 to met3.
CE-3   The spares are not nearer on the          moderate  The joined pins (733 um apart at most) and the  ``make compact-eco-mapping`` and
       compact: legs of about 400 um are                   grant-and-hold slack at ss on the routed        its bad input, grant-and-hold path
       expected, and at 4 to 5 ps per um a 150             compact (+3.642 ns) are read first, and the     at ss on the routed ECO copy,
       um detour takes the grant-and-hold                  mapped chain is held to a wire budget           compact ECO sign-off ``slack`` and
       path's slack.                                       calibrated on the base's ECO (1,815 um; mapped  ``electrical``
                                                           1,098 um). Far load clusters and far branches
                                                           of drive-1 base nets take spare buffers.
CE-4   The plan watched the north-west corner,   minor     The record gives the ECO's new wire in both     ``make compact-eco-wire``, compact
       but the compact's placed global route is            spots: none in either, since the patch lies in  ECO sign-off ``routing``
       fullest in the north channel at the even            the band between x 867 and 1,553 um.
       grid macro's north-east corner.
CE-5   Two det_clk spare flops (chain 7) stand   minor     The mapper traces each spare flop's clock to    ``make
       near the control lattice, and the mapper            its port and takes only a flop of the           compact-eco-mapper-clock-bad``,
       picked spare flops by distance with no              register's own clock (both wait-count bits on   compact ECO sign-off ``equiv``,
       clock test.                                         core_clk flops; ``spare_16`` and ``spare_18``   ``make compact-eco-scan-shift``
                                                           refused).
=====  ========================================  ========  ==============================================  ==================================
