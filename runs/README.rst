Runs
====

One row a run that reached a stage, newest last. WNS, TNS and hold are at
the stage named, in ``func``; setup at ss_100C_1v60, hold at ff_n40C_1v95.
Figures that rest on the SRAMs' typical-only models are estimates. Each run
that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``synth-32-trial``
     - (working tree)
     - synthesis, 16/32/48 phases
     - -1.05 (estimate)
     -
     -
     -
     -
     - 2,186,335
     - ``trial_synthesis.rst``
   * - ``place-32-flush``
     - (working tree)
     - placement
     - +0.22 (slack)
     - 0
     - +0.005
     - 1,381 tracks over 115%
     -
     -
     - ``place_channels.rst``
   * - ``place-32-40um``
     - (working tree)
     - placement
     - +0.62 (slack)
     - 0
     - +0.006
     - 298 tracks over 115%
     -
     -
     - ``place_channels.rst``
   * - ``synth-48``
     - ``a0039f3``
     - synthesis, 48 phases
     - -0.95 (estimate)
     - -7.32
     -
     -
     -
     - 2,204,014
     - ``trial_synthesis.rst``
   * - ``place-48``
     - ``a0039f3``
     - placement, early sign-off
     - +0.70 (slack)
     - 0
     - +0.005
     - trial route routable
     -
     - 2,284,601
     - this table
   * - ``route-48``
     - ``eca8f0c``
     - GDS, clock targets
     - +0.890 (slack)
     - 0
     - +0.102
     - 0
     - 0
     - 2,307,069
     - ``route_first.rst``
   * - ``signoff-base``
     - ``eca8f0c``
     - whole sign-off, PASS
     - +0.965 (slack)
     - 0
     - +0.106
     - 0
     - 0
     - 2,307,069
     - ``signoff_base.rst``
   * - ``route-clock-a``
     - (working tree)
     - GDS, clock targets
     - +0.750 (slack)
     - 0
     - +0.107
     - 0
     - 0
     -
     - ``clock_tree.rst``
   * - ``cts-clock-b``
     - (working tree)
     - clock tree (estimate)
     -
     -
     -
     -
     -
     -
     - ``clock_tree.rst``
   * - ``route-clock-c``
     - (working tree)
     - GDS, clock targets
     - +0.950 (slack)
     - 0
     - +0.077
     - 0
     - 0
     -
     - ``clock_tree.rst``
   * - ``route-base``
     - ``1449b64``
     - GDS, clock targets
     - +0.829 (slack)
     - 0
     - +0.085
     - 0
     - 0
     -
     - ``clock_tree.rst``
   * - ``signoff-base-final``
     - ``1449b64``
     - whole sign-off, PASS
     - +0.851 (slack)
     - 0
     - +0.094
     - 0
     - 0
     - 2,326,339
     - ``signoff_closed.rst``
   * - ``eco-layout``
     - ``7297c12``
     - ECO stage, GDS
     - +0.711 (slack)
     - 0
     - +0.085
     - 0
     - 0
     -
     - ``eco_layout.rst``
   * - ``signoff-eco``
     - ``7297c12``
     - whole sign-off, PASS
     - +0.727 (slack)
     - 0
     - +0.077
     - 0
     - 0
     - 2,326,499
     - ``signoff_eco.rst``
   * - ``release-1.0``
     - ``0cc44f6``
     - clean checkout, both revisions, release bars, PASS
     - +0.851 / +0.727 (slack)
     - 0
     - +0.094 / +0.077
     - 0
     - 0
     - 2,326,339 / 2,326,499
     - ``release.rst``
   * - ``release-1.1``
     - ``8cff7ac``
     - clean checkout, both revisions, release bars, PASS
     - +0.851 / +0.727 (slack)
     - 0
     - +0.094 / +0.077
     - 0
     - 0
     - 2,326,339 / 2,326,499
     - ``release.rst``
   * - ``synth-g100``
     - ``c7f8249``
     - synthesis at 10.0 ns, 48 phases
     - -1.23 (estimate)
     -
     -
     -
     -
     - 2,207,031
     - ``g100_layout.rst``
   * - ``place-g100-first``
     - ``c7f8249``
     - placement, clock tree, GDS
     - +0.48 (slack, ideal clocks)
     - 0
     -
     -
     -
     -
     - ``g100_layout.rst``
   * - ``place-g100``
     - ``49c5cb3``
     - placement at 44.96%, early sign-off
     - +0.371 (slack)
     - 0
     -
     -
     -
     -
     - ``g100_layout.rst``
   * - ``route-g100``
     - ``49c5cb3``
     - GDS, trimmed clock tree, clock targets
     - +0.779 (slack)
     - 0
     - +0.057
     - 0
     - 0
     -
     - ``g100_layout.rst``
   * - ``signoff-100``
     - ``171af13``
     - whole sign-off of the 100 MHz grade, PASS
     - +0.867 (slack)
     - 0
     - +0.047
     - 0
     - 0
     - 2,329,412
     - ``signoff_g100.rst``
   * - ``release-1.2``
     - ``a91df7b``
     - clean checkout, base, ECO and 100 MHz grade, release bars, PASS
     - +0.851 / +0.727 / +0.867 (slack)
     - 0
     - +0.094 / +0.077 / +0.047
     - 0
     - 0
     - 2,326,339 / 2,326,499 / 2,329,412
     - ``release.rst``
   * - ``route-1.3``
     - ``5adc4ab``
     - GDS, base with the grade's recipe, trim and hold repair, clock targets met
     - +1.180 (slack)
     - 0
     - +0.130
     - 0
     - 0
     -
     - ``clock_tree.rst``
   * - ``route-1.3-a``, ``-b``, ``-c``
     - (working tree)
     - GDS, three tree attempts on the base, clock targets missed or no gain
     - +0.854 / +1.102 / +1.071 (slack)
     - 0
     - +0.110 / +0.109 / +0.119
     - 0 (two earlier variants overflowed 2 and 1 tracks)
     - 0
     -
     - ``clock_tree.rst``
   * - ``signoff-base-1.3``
     - ``5adc4ab``
     - whole sign-off of the reworked base, PASS
     - +1.192 (slack)
     - 0
     - +0.125
     - 0
     - 0
     - 2,317,820
     - ``signoff_rework.rst``
   * - ``signoff-eco-1.3-first``
     - ``5adc4ab``
     - whole sign-off of the ECO on the reworked base, FAIL (electrical: 4 pins over the slew limit)
     - +1.192 (slack)
     - 0
     - +0.125
     - 0
     - 0
     - 2,317,983
     - ``signoff_rework.rst``
   * - ``signoff-eco-1.3-second``
     - ``5d1267f``
     - whole sign-off of the ECO with a second slew repair, PASS (its chains cut, found later)
     - +0.742 (slack)
     - 0
     - +0.126
     - 0
     - 0
     - 2,318,013
     - ``signoff_rework.rst``
   * - ``signoff-100-1.3``
     - ``5adc4ab``
     - whole sign-off of the reworked 100 MHz grade, PASS
     - +0.867 (slack)
     - 0
     - +0.102
     - 0
     - 0
     - 2,329,743
     - ``signoff_rework.rst``
   * - ``release-1.3-first``
     - ``e376d5f``
     - clean checkout, three sign-off runs PASS, own checks FAIL (ECO scan shift: chain 3 cut)
     - +1.192 / +0.742 / +0.867 (slack)
     - 0
     - +0.125 / +0.126 / +0.102
     - 0
     - 0
     -
     - ``signoff_rework.rst``, ``release.rst``
   * - ``signoff-eco-1.3``
     - ``4e32c2e``
     - whole sign-off of the ECO, scan pins left on their nets, PASS
     - +0.720 (slack)
     - 0
     - +0.126
     - 0
     - 0
     - 2,318,013
     - ``signoff_rework.rst``
   * - ``release-1.3``
     - ``cf331a0``
     - clean checkout, base, ECO and 100 MHz grade, release bars, PASS; own checks 33 passed, 1 open
     - +1.192 / +0.720 / +0.867 (slack)
     - 0
     - +0.125 / +0.126 / +0.102
     - 0
     - 0
     - 2,317,820 / 2,318,013 / 2,329,743
     - ``release.rst``
   * - ``place-1.4-area``
     - (working tree)
     - placement, area recovery steps for the spares (synthesis effort, repair rounds, placer options)
     - +0.298 to +0.609 (placement, ideal clocks)
     - 0
     -
     -
     -
     - 44.837% to 44.982% at global placement
     - ``spares.rst``
   * - ``route-1.4-a`` to ``-g``
     - (working tree)
     - GDS, spare base, seven clock tree variants (placement, root cell, leaf size), insertion 2.593 to 3.268 ns
     - +0.80 to +0.87 (slack)
     - 0
     - +0.10 to +0.14
     - 0
     - 0
     -
     - ``clock_tree.rst``
   * - ``eco-1.4-1`` to ``-5``
     - (working tree)
     - metal-only ECO on the spare base: held layers moved, scratch-only violations, setup -1.382 and -0.004
     - -1.382 / -0.004 (flow)
     -
     -
     - 0
     - 0 to 79
     -
     - ``spares.rst``
   * - ``signoff-base-1.4``
     - ``e5c64cd``
     - whole sign-off of the base with spare cells, PASS
     - +0.864 (slack)
     - 0
     - +0.129
     - 0
     - 0
     - 2,328,706
     - ``spares.rst``
   * - ``signoff-eco-1.4``
     - ``03f9618``
     - whole sign-off of the metal-only ECO, PASS (0 cells added or moved, 64 nets rerouted)
     - +0.693 (slack)
     - 0
     - +0.129
     - 0
     - 0
     - 2,328,706
     - ``spares.rst``
   * - ``release-1.4``
     - ``87c3fe3``
     - clean checkout, base, metal-only ECO and 100 MHz grade, release bars, PASS; own checks 34 passed, 3 open
     - +0.864 / +0.693 / +0.867 (slack)
     - 0
     - +0.129 / +0.129 / +0.102
     - 0
     - 0
     - 2,328,706 / 2,328,706 / 2,329,743
     - ``release.rst``
   * - ``place-compact-a`` to ``-g``
     - (working tree)
     - placement and placed global route of the compact: spare groups beyond the band, lattices of 105 to 60 um, a fifth reset tree level, the first pass's repair rounds
     - +0.134 to +0.536 (placement, ideal clocks)
     - 0
     -
     - 0 tracks (a, e, g)
     -
     - 59.65% to 59.85% at global placement
     - ``compact.rst``
   * - ``route-compact-1``
     - (working tree)
     - GDS, compact on placement e with the base's settings; insertion 2.864 ns
     - +0.843 (flow)
     - 0
     - +0.147
     - 0
     - 0
     -
     - ``compact.rst``
   * - ``signoff-compact-1``
     - (working tree)
     - whole sign-off of ``route-compact-1``, FAIL on slew at the reset tree's level-3 inputs (0.96 ns against 0.75 ns)
     - +0.899 (slack)
     - 0
     - +0.115
     - 0
     - 0
     - 2,330,157
     - ``compact.rst``
   * - ``route-compact-c1`` to ``-c10``
     - (working tree)
     - GDS or global route, ten clock tree variants on placements e, f and g (trim, trunk repeaters, leaf size and diameter); insertion 2.449 to 3.320 ns, two with one track of overflow
     - +0.25 to +0.92 (flow)
     - 0
     - +0.12 to +0.15
     - 0 or 1
     - 0
     -
     - ``compact.rst``
   * - ``signoff-compact-1.5``
     - ``4c5f2fc``
     - whole sign-off of the compact derivative, PASS; clock targets met (2.449 ns, 0.146 ns)
     - +0.910 (slack)
     - 0
     - +0.132
     - 0
     - 0
     - 2,331,679
     - ``compact.rst``
   * - ``release-1.5``
     - ``bfe89ff``
     - clean checkout, base, metal-only ECO, 100 MHz grade and compact derivative, release bars, PASS; own checks 46 passed, 3 open
     - +0.864 / +0.693 / +0.867 / +0.910 (slack)
     - 0
     - +0.129 / +0.129 / +0.102 / +0.132
     - 0
     - 0
     - 2,328,706 / 2,328,706 / 2,329,743 / 2,331,679
     - ``release.rst``
   * - ``route-compact-eco-1``
     - (working tree)
     - metal-only ECO routing on the compact; three new nets on met4, refused by the splice
     - -
     - -
     - -
     - -
     - 82 (router)
     - -
     - ``compact_eco.rst``
   * - ``route-compact-eco-2`` to ``-3``
     - (working tree)
     - the same with guides, met4 closed; a met3 minimum area and a met1 short at a spare input, then the short alone
     - -
     - -
     - -
     - -
     - 2, then 1 (router)
     - -
     - ``compact_eco.rst``
   * - ``route-compact-eco-4``
     - (working tree)
     - the same with the spare left out; router DRC 0, extraction refused a held met4 riser that reached no pin
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``compact_eco.rst``
   * - ``signoff-compact-eco-1``
     - ``13d1347``
     - whole sign-off of the fifth routing, FAIL on slew (11 pins, 0.878 ns against 0.75 ns)
     - +0.481 (slack)
     - 0
     - +0.132
     - 0
     - 0
     - 2,331,680
     - ``compact_eco.rst``
   * - ``signoff-compact-eco-1.6``
     - ``1f5ad42``
     - whole sign-off of the compact ECO with far buffers, PASS; 0 cells added or moved, six masks changed
     - +0.385 (slack)
     - 0
     - +0.132
     - 0
     - 0
     - 2,331,680
     - ``compact_eco.rst``
   * - ``release-1.6``
     - ``780819a`` (checks again at ``68ef37d``)
     - clean checkout, base, metal-only ECO, 100 MHz grade, compact derivative and its metal-only ECO, release bars, PASS; own checks 59 passed, 3 open, 1 failed (a reject rule's missing folder), then 60 passed, 3 open at ``68ef37d``
     - +0.864 / +0.693 / +0.867 / +0.910 / +0.385 (slack)
     - 0
     - +0.129 / +0.129 / +0.102 / +0.132 / +0.132
     - 0
     - 0
     - 2,328,706 / 2,328,706 / 2,329,743 / 2,331,679 / 2,331,680
     - ``release.rst``
   * - ``route-eco-metal-1`` to ``-8``
     - (working tree)
     - metal-only ECO on the mended base, eight runs: router minimum area, then -1.24, met4 legs, -0.70, -0.36 (no extraction), -2.25, -2.10 (sign-off -1.85), and a 29-gate patch that extraction refused
     - -0.36 at best (flow)
     - -
     - -
     - -
     - -
     - -
     - ``input_side.rst``
   * - ``signoff-base-mend``
     - ``3e3a0d7``
     - whole sign-off of the base laid out with the input-side mends, PASS
     - +1.283 (slack)
     - 0
     - +0.109
     - 0
     - 0
     - 2,316,753
     - ``input_side.rst``
   * - ``signoff-eco-mend``
     - ``3e3a0d7``
     - whole sign-off of the ECO revision in the placement form on it, PASS; 32 cells added, 9 removed
     - +0.996 (slack)
     - 0
     - +0.109
     - 0
     - 0
     - 2,316,910
     - ``input_side.rst``
   * - ``signoff-compact-mend``
     - ``3e3a0d7``
     - whole sign-off of the compact laid out with the mends, PASS; floorplan check open on its spare rules
     - +1.287 (slack)
     - 0
     - +0.105
     - 0
     - 0
     - 2,327,310
     - ``input_side.rst``
   * - ``signoff-compact-eco-mend``
     - ``3e3a0d7``
     - whole sign-off of its ECO revision in the placement form, PASS; 41 cells added, 9 removed
     - +1.055 (slack)
     - 0
     - +0.105
     - 0
     - 0
     - 2,327,526
     - ``input_side.rst``
   * - ``signoff-100-mend``
     - ``3e3a0d7``
     - whole sign-off of the 100 MHz grade laid out with the mends, PASS
     - +0.653 (slack)
     - 0
     - +0.101
     - 0
     - 0
     - 2,317,221
     - ``input_side.rst``
   * - ``place-compact-36``
     - ``8b5ccd1``
     - placement of the compact with its spare groups and chains after the second pass and its spare flops held; spare rules met (61.3 um)
     - +0.188 (flow)
     - 0
     - +0.005
     - -
     - -
     - -
     - ``short_rows_clocks.rst``
   * - ``route-compact-36a``
     - (working tree)
     - global route with the base's route settings, stopped on 2 tracks of overflow in the north-west archive column
     - +1.114 (flow)
     - 0
     - +0.101
     - 2
     - -
     - -
     - ``short_rows_clocks.rst``
   * - ``route-compact-36b``
     - (working tree)
     - final, met2 adjustment 0.10, routed trim by skew; insertion 2.641 ns
     - +0.942 (flow)
     - 0
     - +0.124
     - 0
     - 0
     - -
     - ``short_rows_clocks.rst``
   * - ``route-compact-36c``
     - (working tree)
     - final without the trim; insertion 2.496 ns, skew 0.250 ns
     - +0.967 (flow)
     - 0
     - +0.124
     - 0
     - 0
     - -
     - ``short_rows_clocks.rst``
   * - ``signoff-compact-36-try1``
     - ``8b5ccd1``
     - whole sign-off of 36c, stopped: FAIL antenna (met4 at an SRAM clock pin, ratio 1,515 against 400) and slew (0.779 ns at a routed hold buffer's load)
     - (not kept)
     - -
     - -
     - 0
     - -
     - -
     - ``short_rows_clocks.rst``
   * - ``signoff-compact-36-try2``
     - (working tree)
     - the same with a slew repair after the routed hold repair and diodes at the 14 SRAM clock pins: slew met, antenna FAIL as before; the diodes were taken out
     - (not kept)
     - -
     - -
     - 0
     - -
     - -
     - ``short_rows_clocks.rst``
   * - ``signoff-compact-36-try3``
     - ``2689c85``
     - SRAM clock nets on met1 to met3 (2.491 ns, 0.244 ns), stopped: FAIL slew at reset tree level-2 inputs (0.834 ns)
     - (not kept)
     - -
     - -
     - 0
     - -
     - -
     - ``short_rows_clocks.rst``
   * - ``route-compact-36``
     - ``db5843f``
     - final, reset tree nets between buffers on met3 and met4; insertion 2.487 ns, skew 0.242 ns
     - +1.117 (flow)
     - 0
     - +0.126
     - 0
     - 0
     - -
     - ``short_rows_clocks.rst``
   * - ``signoff-compact-36``
     - ``db5843f``
     - whole sign-off of the compact, PASS
     - +1.203 (slack)
     - 0
     - +0.105
     - 0
     - 0
     - 2,319,693
     - ``short_rows_clocks.rst``
   * - ``signoff-compact-eco-36``
     - ``db5843f``
     - whole sign-off of its ECO revision in the placement form, PASS; 32 cells added, 9 removed
     - +1.129 (slack)
     - 0
     - +0.105
     - 0
     - 0
     - 2,319,857
     - ``short_rows_clocks.rst``
   * - ``route-g100-36a``
     - (working tree)
     - the grade's placement with a clkinv_16 root, laid out with the 90 MHz constraints by mistake; insertion 2.654 ns, skew 0.259 ns, not kept and no figure of the grade
     - +1.760 (flow)
     - 0
     - +0.144
     - 0
     - 0
     - -
     - ``short_rows_clocks.rst``
   * - ``route-base-bal``
     - ``7d4e265``
     - final, routed balance in place of the trim; insertion 2.409 ns, skew 0.191 ns
     - +1.240 (flow)
     - 0
     - +0.129
     - 0
     - 0
     - -
     - ``clock_balance.rst``
   * - ``signoff-base-bal``
     - ``7d4e265``
     - whole sign-off of the base, PASS
     - +1.320 (slack)
     - 0
     - +0.136
     - 0
     - 0
     - 2,316,345
     - ``clock_balance.rst``
   * - ``route-eco-bal``
     - ``7d4e265``
     - the ECO revision laid on it in the placement form, 32 added, 9 removed; insertion 2.409 ns, skew 0.191 ns
     - +0.857 (flow)
     - 0
     - +0.138
     - 0
     - 0
     - -
     - ``clock_balance.rst``
   * - ``signoff-eco-bal``
     - ``7d4e265``
     - whole sign-off of the ECO revision, PASS
     - +1.049 (slack)
     - 0
     - +0.136
     - 0
     - 0
     - 2,316,502
     - ``clock_balance.rst``
   * - ``route-g100-bal-split``
     - (working tree)
     - the grade with gate leaves split to 16 after the tree; insertion 2.566 ns, skew 0.222 ns, not kept
     - +0.659 (flow)
     - 0
     - +0.136
     - 0
     - 0
     - -
     - ``clock_balance.rst``
   * - ``route-g100-bal``
     - ``7d4e265``
     - final, the grade with the base's root and routed balance; insertion 2.575 ns (missed), skew 0.237 ns
     - +0.610 (flow)
     - 0
     - +0.107
     - 0
     - 0
     - -
     - ``clock_balance.rst``
   * - ``signoff-100-bal``
     - ``7d4e265``
     - whole sign-off of the grade, PASS
     - +0.642 (slack)
     - 0
     - +0.108
     - 0
     - 0
     - 2,330,404
     - ``clock_balance.rst``
   * - ``route-g100-gate-leaves``
     - (working tree)
     - the grade's inverter tree, gate leaves on met2 to met4; insertion 2.562 ns, skew 0.220 ns, not kept alone
     - +0.603 (flow)
     - 0
     - +0.138
     - 0
     - 0
     - -
     - ``grade_tree.rst``
   * - ``route-g100-no-hold``
     - (working tree)
     - the same without the hold repair on the routes; insertion 2.562 ns, so that repair is not what the check adds to the balance's reading
     - +0.603 (flow)
     - 0
     - +0.093
     - 0
     - 0
     - -
     - ``grade_tree.rst``
   * - ``route-g100-tree-ndr``
     - (working tree)
     - the inverter tree with the tree builder's spacing rule on every tree net short of the registers; insertion 2.556 ns, skew 0.259 ns (missed)
     - +0.607 (flow)
     - 0
     - +0.135
     - 0
     - 0
     - -
     - ``grade_tree.rst``
   * - ``route-g100-buf-8-16``
     - (working tree)
     - tree cells clkinv_8/16 and clkbuf_8/16, gate leaves on met2 to met4; insertion 2.319 ns, skew 0.252 ns (missed), early buffer leaves that the balance cannot slow
     - +0.793 (flow)
     - 0
     - +0.145
     - 0
     - 0
     - -
     - ``grade_tree.rst``
   * - ``route-g100-tree``
     - ``2caa79b``
     - final, the grade's tree with clkinv_4/8/16 and clkbuf_8/16, gate leaves on met2 to met4; insertion 2.348 ns, skew 0.234 ns
     - +0.799 (flow)
     - 0
     - +0.146
     - 0
     - 0
     - -
     - ``grade_tree.rst``
   * - ``signoff-100-tree``
     - ``2caa79b``
     - whole sign-off of the grade, PASS
     - +0.845 (slack)
     - 0
     - +0.143
     - 0
     - 0
     - 2,317,129
     - ``grade_tree.rst``

Area is the cell area with the seven SRAMs (1,897,944 um2): from synthesis,
or the placed cell area (386,657 um2 with taps and repair buffers at
placement, 409,125 um2 at the first sign-off and 428,395 um2 at the final
one) plus the SRAMs. ``place-48`` is the design's current placement: 44.86%
utilization at global placement, 44.92% legalized, a 3,375 x 1,534 um core.
Its one setup miss before the scan ports got their functional budget was an
SCD check from ``scan_in`` at 10 ns, now 5 ns (+0.70 ns after). The early
sign-off on its DEF passes lock, sdc, constrained, exceptions and taps.

The ``-g100`` and ``-100`` rows are the 100 MHz grade (core_clk 10.0 ns);
their slack is at that period. The grade's synthesis gives 28,467 cells
(28,460 in sign-off's own synthesis); ``place-g100`` and ``route-g100`` are
the layout that ``signoff-100`` signed off, rebuilt unchanged at
``171af13``.

The ``-1.3`` rows are the layouts of release 1.3: the base laid out again
with the grade's placement recipe, reset tree, routed trim and hold repair,
the ECO on that base, and the grade with the same finishing. Attempts a to
c on the base's tree are described in ``clock_tree.rst``.

The ``-1.4`` rows are the base with spare cells and the ECO revision laid
on it by wiring alone; the grade keeps release 1.3's layout.

The ``-compact`` rows are the compact derivative: the base's netlist in an
outline of 75% of the base's area. Placements a to g and the clock tree
variants are described in ``compact.rst``. The ``-compact-eco`` rows are
the ECO revision laid on the routed compact by wiring alone; its
routing runs stop before sign-off, so they give router violations only.
The ``-mend`` rows are the five builds laid out again with the input-side
mends, both ECO revisions in the placement form. The ``-36`` rows are the compact laid out again
for its spare rules and clock targets, its ECO revision on it, and a tree
tried on the grade. The ``-bal`` rows are the base, its ECO revision and
the grade with the routed clock balance in place of the trim.
