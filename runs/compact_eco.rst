ECO revision of the compact derivative
======================================

The released ECO patch laid on the compact's routed database as a change of
wiring alone (``sdl-compact-eco``). The layout is that of commit
``1f5ad42`` (rules in ``compact_eco.mk``); the whole sign-off is
``signoff-compact-eco-1.6`` in ``runs/signoff.csv``, run at that layout.
The compact was not laid out again. Figures from the flow's own
extraction are marked as such; paths through the SRAMs rest on their
typical-only models and are estimates.

Builds that stay
----------------

The RTL, the ECO patch, the constraints and the compact's layout are
unchanged. The ECO rules gained options that the base's ECO does not pass
(route settings, spare exclusions, mapper options), and two rules of the
routing stage that hold everywhere (below); the base's ECO was rebuilt
after them and gave the same files. Routed DEF and GDS, MD5, before the
compact's ECO and after it:

=======  ====================  ====================
build    before                after
=======  ====================  ====================
base     fe649d48, 0c5bb4a0    fe649d48, 0c5bb4a0
ECO      3f56bcdc, dba23529    3f56bcdc, dba23529
grade    47c0ccc3, 474e2be0    47c0ccc3, 474e2be0
compact  208fe2e5, 12e59a43    208fe2e5, 12e59a43
=======  ====================  ====================

The base, the grade and the compact were not rebuilt in the working
folder; the clean-checkout release run rebuilds all five
(``runs/release.rst``).

Reads before mapping
--------------------

``make compact-eco-reads`` on the routed compact (``build/compact_eco/reads``)::

   joined base pins: 82 on 18 nets, box x 866.6 to 1553.0 um, y 511.4 to 867.7 um, farthest two 733.4 um apart
   met2 use per gcell (6.9 um, 15 tracks) over the patch's span: 5252 gcells, mean 0.34, 95th percentile 0.62,
     max 0.86, 0 at 0.9 or more; free met2 359430 um
   grant-and-hold slack at ss on the start: +3.642 ns
   calibration on the base: +2.278 ns before the change, +0.583 ns after it (the change cost 1.695 ns), chain wire 1445 um
   wire budget of the grant-and-hold chain: 1815 um, the base's 1445 um and 369 um more (+3.642 - 1.695 - 0.10 ns at 5.0 ps/um)

The patch was found anew on the compact (``make compact-eco-patch``): two
registers and 17 gates, three base gates replaced. The pins that it joins
lie up to 733 um apart (the base's 670 um), as the review expected (CE-3).
Vertical met2 over the span is nowhere full in a gcell, but the router
still took long legs to met4 (failed run 1). The slack figures are the
flow's extraction. E-3's path exists only after the change.

Mapping
-------

``make compact-eco-mapping`` (``build/compact_eco/route/reports/spares.txt``)::

   patch cells 19, spares used 38, buffers for far loads 10, base gates opened 3
   far loads of eco_net_575: 5 of its 7 loads 238 um from spare_44_buf_4_0, through spare_53_buf_4_0 beside them
   far loads of eco_net_584: 2 of its 5 loads 234 um from spare_44_buf_4_1, through spare_50_buf_4_1 beside them
   far loads of eco_net_586: 2 of its 4 loads 121 um from spare_39_buf_4_0, through spare_43_buf_4_1 beside them
   far branch of _00733_: 1 spare inputs over 200 um from _22515_, through spare_53_buf_4_1 52 um from it
   clock: u_lb_arbiter.wait_count_q[0]$_DFF_PP0_ on core_clk takes spare_50_sdfrtp_1_0 on core_clk;
     refused spare flops of another clock: spare_16_sdfrtp_1_0, spare_18_sdfrtp_1_0
   clock: u_lb_arbiter.wait_count_q[1]$_DFF_PP0_ on core_clk takes spare_47_sdfrtp_1_0 on core_clk;
     refused spare flops of another clock: spare_16_sdfrtp_1_0, spare_18_sdfrtp_1_0
   left out: spare_47_nand2_1_0
   groups drawn from: spare_31 (6), spare_35 (3), spare_39 (7), spare_43 (1), spare_44 (6), spare_45 (2),
     spare_47 (6), spare_50 (5), spare_53 (2)
   left by kind: a21oi_1 59 of 60, and2_1 60 of 60, buf_4 106 of 120, diode_2 60 of 60, dlygate4sd3_1 60 of 60,
     inv_1 116 of 120, nand2_1 112 of 119, nand3_1 57 of 60, nand4_1 60 of 60, nor2_1 114 of 120,
     o21ai_1 59 of 60, sdfrtp_1 58 of 60
   grant-and-hold chain wire: 1098 um over 7 nets
   PASS grant-and-hold chain: 1098 um of wire within a budget of 1815 um

The split kinds (``o21a``, ``or3``, ``nand2b``) become the groups' kinds, as
on the base. The replaced gates (``_29799_``, ``_24500_``, ``_22516_``) stay
in place with their outputs open and their inputs on ``spare_31_lo``, 11 to
20 um away. Both wait-count bits take core_clk spare flops of chain 4, which
keep their clock leaf and chain; their resets join the nearest core
reset-tree leaf. With every spare flop moved onto the detector clock's tree
(``make compact-eco-mapper-clock-bad``) the mapper stops:
``spares of kind sdfrtp_1 on core_clk ran out``. With a start slack of
-0.2 ns (``make compact-eco-mapping-bad``, ``tests/cases/eco_reads_low_slack.rpt``)
the budget falls to 1,046 um and the check fails on the same mapping.

Reach of every used spare (``build/compact_eco/reads/mapping.txt``): the
farthest pin that it joins and the longest net on it, by half perimeter.
The longest leg, 726 um, is the net that replaces ``net3719``'s loads,
spread over the band as the compact's repair left them; a spare buffer now
drives five of them from beside them.

======================  =========  ==============  ================================================
spare                   kind       farthest pin    longest net joined, um
======================  =========  ==============  ================================================
spare_31_buf_4_0        buf_4      22              23 (eco_net_1459)
spare_31_inv_1_0        inv_1      41              56 (eco_net_1461)
spare_31_inv_1_1        inv_1      30              33 (_00732_)
spare_31_nand2_1_0      nand2_1    115             149 (u_pkt_decoder.item_valid)
spare_31_nand2_1_1      nand2_1    126             126 (eco_net_eco_gate_1942_n0)
spare_31_nand3_1_0      nand3_1    111             111 (eco_net_1463)
spare_35_buf_4_0        buf_4      126             126 (eco_net_eco_gate_1942_n0)
spare_35_nand2_1_0      nand2_1    369             375 (eco_net_584)
spare_35_nor2_1_0       nor2_1     249             249 (eco_net_586)
spare_39_a21oi_1_0      a21oi_1    130             249 (eco_net_586)
spare_39_buf_4_0        buf_4      130             249 (eco_net_586)
spare_39_buf_4_1        buf_4      111             111 (eco_net_1463)
spare_39_inv_1_0        inv_1      160             160 (u_pkt_decoder.item_last)
spare_39_nand2_1_0      nand2_1    299             361 (_02779_)
spare_39_nand3_1_0      nand3_1    154             154 (_11117_)
spare_39_nor2_1_0       nor2_1     246             375 (eco_net_584)
spare_43_buf_4_1        buf_4      249             249 (eco_net_586)
spare_44_buf_4_0        buf_4      265             690 (eco_net_575)
spare_44_buf_4_1        buf_4      237             375 (eco_net_584)
spare_44_inv_1_0        inv_1      25              25 (eco_net_575_driver)
spare_44_nand2_1_1      nand2_1    166             172 (u_line_writer.wr_req)
spare_44_nor2_1_0       nor2_1     239             245 (eco_net_577)
spare_44_o21ai_1_0      o21ai_1    242             245 (eco_net_577)
spare_45_buf_4_0        buf_4      242             245 (eco_net_577)
spare_45_nand3_1_0      nand3_1    369             369 (eco_net_579)
spare_47_buf_4_0        buf_4      22              22 (eco_net_scan_chain4_33_driver)
spare_47_buf_4_1        buf_4      369             369 (eco_net_579)
spare_47_nand2_1_1      nand2_1    3               3 (eco_net_579_driver)
spare_47_nor2_1_0       nor2_1     3               3 (eco_net_591)
spare_47_nor2_1_1       nor2_1     242             375 (eco_net_584)
spare_47_sdfrtp_1_0     sdfrtp_1   22              22 (eco_net_scan_chain4_33_driver)
spare_50_buf_4_0        buf_4      22              22 (eco_net_scan_chain4_25_driver)
spare_50_buf_4_1        buf_4      369             375 (eco_net_584)
spare_50_nand2_1_0      nand2_1    247             255 (_12323_)
spare_50_nor2_1_1       nor2_1     13              13 (eco_net_582)
spare_50_sdfrtp_1_0     sdfrtp_1   22              22 (eco_net_scan_chain4_25_driver)
spare_53_buf_4_0        buf_4      507             690 (eco_net_575)
spare_53_buf_4_1        buf_4      261             261 (eco_net__00733__branch)
======================  =========  ==============  ================================================

Routing and masks
-----------------

Routing changed 72 nets, 36 of them new (``build/compact_eco/route/eco_route.txt``)::

   unchanged nets identical to the base: 39722 of 39722
   met4, via3, met5 and via4 elements compared with the base: 20384
   router DRC violations: 0
   antenna violations of the changed nets: 0
   wiring faults of the router's check: 0
   nets whose pins the wiring leaves apart: 0
   new wire (um): li1 0.0 met1 1143.6 met2 2072.9 met3 1800.0 met4 0.0 met5 0.0

New wire by region (``make compact-eco-wire``, segments of the changed nets
that the compact lacks): none in the north channel at the even grid macro's
north-east corner (x 750 to 930 um, y 1,292 to 1,346 um) and none at the
north-west archive turn (x 0 to 186 um, y 1,232 to 1,346 um); the change
lies in the band between x 867 and 1,553 um (review CE-4). The mask
comparison (``make compact-eco-masks``)::

   cell placements: 196055 in the base, 0 added, 0 removed or moved
   via placements: 382 added, 94 removed
     mcon       CHANGED: 0 wire and 98 via polygons differ (2.75 um2), 99 via placements
     met1       CHANGED: 148 wire and 324 via polygons differ (228.20 um2), 344 via placements
     via        CHANGED: 0 wire and 245 via polygons differ (5.51 um2), 245 via placements
     met2       CHANGED: 181 wire and 311 via polygons differ (384.71 um2), 377 via placements
     via2       CHANGED: 0 wire and 132 via polygons differ (5.28 um2), 132 via placements
     met3       CHANGED: 65 wire and 144 via polygons differ (608.71 um2), 132 via placements
   changed masks: mcon, met1, via, met2, via2, met3

With met1 alone allowed (``make compact-eco-masks-bad``) the comparison
fails. The cell count (``make compact-eco-count``) reads 0 added, removed,
moved and resized against a limit of 150.

Sign-off
--------

``signoff run signoff/sdl_compact_eco.toml --record -j 10``
(``signoff-compact-eco-1.6``)::

   PASS  electrical   19 of 19 items passed, 65 s
   PASS  slack        42 of 42 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  frozen       9 of 9 items passed, 124 s
   PASS  lvs          11 of 11 items passed, 444 s
   PASS  drc          3 of 3 items passed, 810 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sdl-compact-eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ==============================================
figure                              sdl-compact-eco
==================================  ==============================================
setup, worst at ss                  +0.385 ns, ``u_line_writer.padding_q`` to
                                    ``u_line_writer.wr_data[22]``
hold, worst at ff                   +0.132 ns, ``arc_in[83]`` to
                                    ``u_archive_pipe.stage1_q[83]``; the new
                                    flops +0.355 ns
recovery at ss, core reset          +6.90 ns, to ``u_archive_pipe.arc_out[28]``
recovery at ss, detector reset      +11.90 ns, to ``u_in_fifo.wr_bin_q[3]``
removal at ff, core reset           +0.566 ns, to ``u_line_writer.wr_req``
removal at ff, detector reset       +0.152 ns, to ``u_core_clear_sync.q``
grant-and-hold path at ss (flow)    +0.85 ns, ``u_det_clear_sync.q`` to
                                    ``u_line_writer.wr_data[22]``
review E-3's path at ss (flow)      +4.19 ns, ``u_gather.issue_valid`` to
                                    ``u_in_fifo.rd_gray_q[3]``
cells added, moved, resized         0, 0, 0 (limit 150); 72 nets rerouted
rate                                0.992 pixel per cycle (at least 0.85)
power (estimate)                    118.60 mW
IR drop (estimate)                  0.054%
clock, core_clk at ss               insertion 2.449 ns, register skew 0.146
                                    ns, SRAM clock pins within 0.062 ns of the
                                    register mean (all met; the compact's tree)
==================================  ==============================================

The worst setup path at ss starts at the writer's padding register, goes
through the base's inverter ``_22515_``, the branch buffer beside it
(``spare_53_buf_4_1``), ``spare_39_nand2_1_0`` and its buffer, the far
buffer ``spare_43_buf_4_1``, ``spare_44``'s nor2 and nand2 and buffer,
``spare_39``'s nor2, a21oi and buffer, ``spare_31``'s nand3, inv, nand2 and
buffer, then the base's issue logic into ``u_line_writer.wr_data[22]``.
The spare stages take 4.35 ns (3.61 to 7.96 ns). The first whole sign-off,
before the far buffers, read +0.481 ns on that path and failed electrical
(below). The clock figures are ``make compact-eco-check-clocks`` on the
routed ECO copy. Own checks on the routed copy: equivalence to the patched
RTL (``make compact-eco-equiv-route``), scan shift through all eight chains
(``make compact-eco-scan-shift``), archive stages, pins against
``flow/pins_compact.txt`` (``make compact-eco-pins-check``) and views
(``make compact-eco-views``: GDS, LEF with the compact's outline and pins,
Liberty at three corners, netlist, SPEF, SDC, and the spare list with the
column ``eco_used``, 38 spares marked) all pass. The input FIFO at peak
burst is the ECO revision's bench (``eco_peak``), run by the sign-off on
the patched RTL, to which the routed netlist is proved equal.

During the second whole sign-off the ECO copy was rebuilt once from the
same inputs (a rule chain set off by the base ECO's rebuild); the release
run signs off all five builds again from a clean checkout.

.. figure:: route_compact_eco.png
   :width: 100%

   Routed compact ECO (``make compact-eco-picture``): spare groups in cyan,
   the groups that the change draws from in magenta.

Failed runs
-----------

====  ==========================================================  ===========================================
run   fault                                                       fix
====  ==========================================================  ===========================================
1     three new nets took 170 um vertical legs onto met4 beside   guides from a global route with met4's
      ``net3719``'s held met4 riser, 82 spacing violations        capacity taken away; a layer range on the
      against the obstructions; the splice refused them           new nets (probe) left them on met4
2     a met3 minimum-area violation at ``net3719``'s held via3    a via2 under a held via3 stays with its
      pad, whose via2 had been cut, and a met1 short at           pad; kept met1 within a pitch of a pin that
      ``spare_47_nand2_1_0``'s B pin against the group's tie      left its net is cut, and tie nets that lose
      trunk                                                       pins are laid again
3     the short stayed at the same place, with the tie net laid   ``spare_47_nand2_1_0`` left out
      again, with wires off the tracks (probe) and with the       (``flow/eco_spares_excluded_compact.txt``):
      gate's inputs swapped (probe): both input pins lie under    both its input pins lie under other nets'
      other nets' met2 between full met1 tracks, and the one      met2
      free track over them also ties ``spare_47_inv_1_1``
4     the extractor refused the layout: ``net3719``'s held met4   a held piece whose joins were all cut keeps
      riser reached no pin, since all six of its loads had moved  the base elements of the shortest way back
      to the new net                                              to the live wiring
5     whole sign-off: electrical failed, 11 pins over the 0.75    far clusters of loads and far branches of
      ns slew limit (``_00733_``, an inv_1 driving a 245 um       drive-1 base nets take spare buffers
      branch, 0.878 ns; the new net of ``net3719``'s loads, a     (``--far-buffers``); setup at ss fell from
      buf_4 driving seven loads over 726 um, 0.779 ns)            +0.481 to +0.385 ns
====  ==========================================================  ===========================================

Weaknesses
----------

- The wire budget counts the chain from the four grant-and-hold source
  registers that the plan names; the worst path of the routed copy starts
  at the writer's padding register, which that list does not hold. The
  budget is a sum of half perimeters calibrated on one base run, and its
  bad input only fails below a start of about -0.1 ns.
- The exclusion of ``spare_47_nand2_1_0`` comes from a routing run, not from
  a rule; a spare whose pins are boxed in by held wiring is found only by
  routing.
- The far-buffer rule adds up to two buffer stages on the patch's paths;
  it is the compact's setting only, and its thresholds (100 um, 200 um,
  three loads) are the mapper's reach figures, not derived from slew.
- The compact's spare reach still holds on the final placement only (its
  spare rule is unchanged).
