Spare cells and the metal-only ECO revision
===========================================

The 90 MHz base was laid out again with 33 groups of spare cells, and the
ECO revision was laid on it as a change of wiring alone. The RTL, the ECO
patch, the constraints, the outline, the macro places, the power grid and
the pins are release 1.3's. The layouts are those of commit ``e5c64cd``
(base) and ``03f9618`` (ECO stage); the whole sign-off runs are
``signoff-base-1.4`` and ``signoff-eco-1.4`` in ``runs/signoff.csv``.

Room for the spares
-------------------

Release 1.3's base read 44.94% at global placement, about 3,100 um2 under
the 45% that the utilization rule allows, and the planned groups come to
about 3,500 um2. Each step below was judged at placement, with scan flops,
clock gates, OCV and uncertainty in, setup at ss with ideal clocks:

=========================================================  ===========  ========  ========
placement                                                  cells at     at gpl    setup
                                                           synthesis
=========================================================  ===========  ========  ========
release 1.3's recipe (medium effort, later repair round)   27,494       44.939%   +0.535
synthesis estimate 0 in place of 5%                        27,082       44.948%   -0.081
synthesis at high effort                                   27,001       44.904%   +0.298
synthesis at the highest effort (kept)                     26,779       44.837%   +0.409
highest effort, no repair round kept, 31 groups of 16      26,779       44.967%   +0.340
the same, 33 groups of 17 cells at 105 um (kept)           26,779       44.953%   +0.609
=========================================================  ===========  ========  ========

Only the synthesis effort and the repair rounds of the first pass moved
the figure. The placer's own area options left it within 0.05 points: a
price of period in area of 0.5, 0.2 and 0.05 percent read 44.938%,
44.982% and 44.935%, slack given back for area 44.930%, and a power
recovery after the first repair changed no cell (44.935%). Most of the
area that timed placement adds (39,700 um2, 11.6%) goes to the limits of
slew and load, not to the clock. Keeping neither repair round of
the first pass leaves those limits to the repair that follows, which took
about 1,900 um2 less. The final base holds 26,772 cells at synthesis
(sign-off ``size``) and 561 spare cells of 3,716 um2 (0.82% of the
standard cells and taps).

Spare groups
------------

The floorplan check on the final placement (``make check-floorplan``)::

   PASS utilization: 44.95% at global placement against 44% within one point
   PASS spare kinds: 33 groups of 17 cells, 0 with another mix []
   PASS spare area: 3716 um2, 0.82% of the standard cells and taps; 561 spare cells counted at global placement
   PASS spare rule: 33 groups against 33 places of the rule (27 dense at 105 um, 6 coarse at 400 um); 0 off the rule [], 0 places without a group
   PASS spares in their boxes: 0 spare cells outside their group's box []; band 480.7 to 1086.1 um
   PASS spare reach: 898 control registers, the farthest 109.6 um from a group (u_coord_gen.go_p0_addr[0]$_DFF_P_), 0 beyond 120 um

With one group more than the rule places (``make
check-floorplan-spares-bad``), the check fails on the spare rule and on
the boxes. Three runs failed on the way. A lattice of 110 um left three
control registers 120.4 to 124.7 um from a group once the legalizer had
moved them, so the lattice was drawn at 105 um. Two lattice points below
the band were pulled into the same box, two groups then shared 24 um by
three rows and legalization failed (DPL-0036); such points now make one
group. The spare flops went into the chains by clock (32 on core_clk in
chains 0 to 6, one on det_clk in chain 7), and the chains stay within
0.1% of each other.

Base layout and sign-off
------------------------

The base takes release 1.3's recipe with the spares. With release 1.3's
clkbuf_16 root its clock insertion was 2.917 ns; the root is now a
clkinv_16, and the base reads 2.593 ns of insertion and 0.238 ns of skew,
so the insertion target is missed by 0.093 ns (``runs/clock_tree.rst``,
``signoff/pending``).

The whole sign-off ``signoff-base-1.4`` (``signoff run signoff/sdl.toml
-D variant=base --record -j 10``)::

   PASS  slack        42 of 42 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 93 s
   PASS  placement    4 of 4 items passed, 184 s
   PASS  lvs          11 of 11 items passed, 627 s
   SIGNOFF PASS sdl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ==================  ==================
figure                            release 1.3         spare base
================================  ==================  ==================
setup at ss                       +1.192 ns           +0.864 ns
hold at ff                        +0.125 ns           +0.129 ns
recovery at ss / removal at ff    +6.64 / +0.145 ns   +6.92 / +0.156 ns
clock insertion / skew (check)    2.499 / 0.178 ns    2.593 / 0.238 ns
utilization at gpl / final        44.94% / 45.31%     44.95% / 45.52%
cells at synthesis                27,487              26,772
rate                              0.8707              0.8707
power, workload at tt (estimate)  118.92 mW           119.73 mW
IR drop (estimate)                0.052%              0.056%
================================  ==================  ==================

The worst setup path at ss runs from a coefficient register,
``u_coef_bank.cy[22]``, through the vertical filter's carry-save adders
(six fa_2 at about 1 ns each) into ``u_vfilter.save_sum[47]``, +0.864 ns.
The worst hold path at ff runs from ``arc_in[38]`` into
``u_archive_pipe.stage1_q[38]``, +0.129 ns. The worst recovery is the core
reset into ``u_archive_pipe.arc_out[5]`` (+6.92 ns at ss), and the worst
removal the detector reset into ``u_in_fifo.u_rd_sync.q[3]`` (+0.156 ns
at ff).

Metal-only ECO
--------------

The patch is release 1.3's, found anew on the spare base: two registers
(the arbiter's wait count) and 17 gates, three base gates replaced. Its
kinds include ``o21a_2``, ``or3b_2``, ``or3_1`` and ``nand2b_1``, which
the groups lack, so the mapping splits them into the groups' kinds: 18
patch cells became 23 spare gates and two spare flops, and ten spare
buffers took over heavy or far loads (``build/eco/route/reports/spares.txt``)::

   patch cells 18, spares used 33, buffers for far loads 10, base gates opened 3
   groups drawn from: spare_15 (3), spare_16 (6), spare_19 (8), spare_20 (5), spare_21 (2), spare_23 (2), spare_26 (7)
   left by kind: a21oi_1 32 of 33, and2_1 33 of 33, buf_4 56 of 66, diode_2 33 of 33, dlygate4sd3_1 33 of 33,
     inv_1 63 of 66, nand2_1 59 of 66, nand3_1 30 of 33, nand4_1 33 of 33, nor2_1 60 of 66, o21ai_1 32 of 33, sdfrtp_1 31 of 33

The patch joins base pins in the gather, the writer and the coordinate
generator that lie up to 670 um apart, so the spares lie up to 422 um from
the farthest pin that they join (the median cell about 310 um), and a
single group could not hold the patch. The replaced gates (``_29799_``,
``_24500_``, ``_22516_``) stay in place with their outputs open and their
inputs on ``spare_15_lo``, 83 to 95 um away. The wait-count flops are
``spare_20_sdfrtp_1_0`` and ``spare_16_sdfrtp_1_0``; each keeps its clock
leaf and its place in chains 4 and 3, and its reset joins the nearest leaf
of the core reset tree (``reset_tree_1_17_net``).

Routing changed 64 nets, 31 of them new (``eco_route.txt``)::

   unchanged nets identical to the base: 39313 of 39313
   met4, via3, met5 and via4 elements compared with the base: 21269
   router DRC violations: 0
   antenna violations of the changed nets: 0
   wiring faults of the router's check: 0
   new wire (um): li1 0.0 met1 726.7 met2 2580.2 met3 2528.9 met4 0.0 met5 0.0

Of the changed nets' base wiring, 194 elements on met1 to met3 were laid
again by the router, 86 of them on ``reset_tree_1_17_net`` and most of the
rest on the tie nets that the spares left. The mask comparison (``make
eco-masks``, both GDS files, every layer, the flattened masks around each
via that differs)::

   cell placements: 320566 in the base, 0 added, 0 removed or moved
   via placements: 381 added, 103 removed
     li1        unchanged, 110 via placements differ with the same mask
     mcon       CHANGED: 0 wire and 110 via polygons differ (2.85 um2), 110 via placements
     met1       CHANGED: 147 wire and 315 via polygons differ (185.48 um2), 326 via placements
     via        CHANGED: 0 wire and 216 via polygons differ (4.86 um2), 216 via placements
     met2       CHANGED: 176 wire and 313 via polygons differ (453.53 um2), 374 via placements
     via2       CHANGED: 0 wire and 158 via polygons differ (6.32 um2), 158 via placements
     met3       CHANGED: 74 wire and 159 via polygons differ (822.14 um2), 158 via placements
   changed masks: mcon, met1, via, met2, via2, met3

So the ECO revision changes six masks, mcon to met3; every other layer is
the base's. With met1 alone allowed (``make eco-masks-bad``) the
comparison fails.

The whole sign-off ``signoff-eco-1.4`` (``signoff run
signoff/sdl_eco.toml --record -j 10``)::

   PASS  antenna      1 of 1 items passed, 71 s
   PASS  electrical   19 of 19 items passed, 79 s
   PASS  slack        42 of 42 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  frozen       9 of 9 items passed, 161 s
   SIGNOFF PASS sdl-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen figures are 0 cells added, removed, resized and moved, 64 nets
rerouted; setup +0.693 ns at ss and hold +0.129 ns at ff; recovery
+6.92 ns and removal +0.156 ns; 0.992 pixel per cycle. The worst setup
path is the grant-and-hold path of review M-3: from
``u_det_clear_sync.q`` through the base's inverter into
``spare_20_nand2_1_1``, its group's buf_4, ``spare_26_o21ai_1_0`` and
``spare_26_inv_1_1`` (the split ``o21a``) and that group's buf_4 (seven
loads), then the base's issue logic into ``u_coord_gen.rec_xs[9]``. The
spare stages take 1.64 ns, and the path has +0.693 ns against release
1.3's +0.720 ns on the placement form. E-3's path (issue register to the
input FIFO's read pointer) has +2.69 ns in the flow's extraction (release
1.3: +4.38 ns). The routed ECO netlist is proved equal to the patched RTL
(``make eco-equiv-route``), and the scan shift passes through all eight
chains (``make eco-scan-shift``). The ECO's clock check reads 2.595 ns
and 0.239 ns.

Failed runs on the way:

====  ==========================================================  ===========================================
run   fault                                                       fix
====  ==========================================================  ===========================================
1     the router put a new net on met5 and moved the met4 of a    held the cut pieces that carry met4; met4
      cut net (``net40575``), both refused by the splice          blocked near the changed nets, met5 over the
                                                                  die; top routing layer met4
2     with a layer range on the changed nets, five new nets used  as above; the layer range dropped
      met4, and 41 router violations
3     79 violations, all against the scratch session's met4       only violations between nets count there;
      blocks, which the final layout does not have                the final stage checks the whole layout
4     setup -1.382 ns at ss: a split ``o21a`` left its            a spare that drives more than three loads or
      inverter (inv_1) driving seven loads (1.93 ns of slew),     100 um hands them to its group's buf_4;
      and greedy choice strung a chain over five groups           moves and swaps shorten the patch's wiring
5     setup -0.004 ns: a spare flop drove its scan chain and      registers get the same buffering
      three far loads (0.84 ns of slew)
====  ==========================================================  ===========================================

The fifth run's layout then read +0.343 ns in the flow, and +0.583 ns on
the base with the inverter root.

100 MHz grade unchanged
-----------------------

The grade's settings leave the spares, the area recovery and the inverter
root out (``flow/settings_100.tcl``, ``flow/settings_route_100.tcl``), and
its synthesis keeps the medium effort. Release 1.3's layout, rebuilt with
the GDS written without time stamps, and the grade rebuilt after the
change (``make g100-gds``) give the same files::

   before  47c0ccc34905149c9e6af6bf46eb839c  build/g100/route/6_final.def
           474e2be069a8de4fb8a6c3b5f46edd1e  build/g100/route/6_final.gds
   after   47c0ccc34905149c9e6af6bf46eb839c  build/g100/route/6_final.def
           474e2be069a8de4fb8a6c3b5f46edd1e  build/g100/route/6_final.gds

Release 1.3's own GDS carried time stamps, so its checksum differs by
those alone; its DEF is the same file.
