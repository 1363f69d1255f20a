# crookston-sdl

crookston-sdl is the scan-distortion linearizer of one detector channel of an
SEM image computer. It takes 8-bit detector pixels on an AXI4-Stream at
72 Mpx/s, finds the source position of every output pixel from a 32 x 32
calibrated deflection grid plus a post-flyback hysteresis term, resamples a
4 x 4 neighborhood with a separable Lanczos-2 kernel, corrects the intensity
by the mapping's Jacobian and sends 8-bit pixels on toward the defect
detector. A 144-bit archive bus passes through with two register stages. The
block is built for sky130 (sky130_fd_sc_hd with seven sky130_sram_macros) at
90 MHz at ss, 1.60 V, 100 C, in two revisions: the base, and the ECO
revision, in which a line write may wait up to three cycles for a gather
read before it takes its bank's read-write port. A 100 MHz speed grade of
the base revision (core_clk 10.0 ns, det_clk 12.5 ns) is a drop-in for it:
the same outline, SRAM places, power grid and pins, laid out anew. A
compact derivative puts the base revision's netlist into 75% of the base's
die area (2,961.94 x 1,346.40 um), with its own floorplan, pins, power
grid, spare cells, clock tree and layout, and it has the ECO revision
too, laid on its routed database as a change of wiring alone.

![routed layout of the base revision, spare groups outlined](runs/route_1_4.png)

The base carries 33 groups of spare cells (outlined above), and the ECO
revision is laid on it as a change of wiring alone: it adds, moves and
removes no cell, and changes only the mcon, met1, via, met2, via2 and
met3 masks. Both revisions, the grade and the compact derivative are
routed to GDS, and each has had a whole sign-off run that ends **SIGNOFF
PASS**. The ECO revision is proved equal to the patched RTL and sustains
0.992 pixel per cycle. The compact meets every limit of its sign-off and
the plan's clock targets (insertion 2.449 ns); its utilization is the
59.8% that its outline fixes, not 44%, as the specification derives. The
compact's ECO revision adds and moves no cell, changes the same six masks,
ends SIGNOFF PASS and keeps the compact's clock figures. The design is **not signed off** as
a whole, because the core clock's insertion misses the plan's 2.5 ns
target on the base and the ECO revision (2.593 and 2.595 ns) and on the
100 MHz grade (2.550 ns).

## Targets and results

Figures come from the layouts of release 1.4 (commit `e5c64cd` for the
base, `03f9618` for the ECO stage, both at release commit `87c3fe3`), for
the grade of release 1.3 (commit `5adc4ab`), and for the compact derivative
of commit `4c5f2fc` (release 1.5, `bfe89ff`), and for the compact's ECO
revision of commit `1f5ad42` (release 1.6); the later releases rebuild the
earlier builds byte for byte. Each row names the run (see `runs/`):
`signoff-base-1.4`, `signoff-eco-1.4`, `signoff-100-1.3`,
`signoff-compact-1.5` and `signoff-compact-eco-1.6` are the whole sign-off
runs, recorded in `runs/signoff.csv`, `runs/spares.rst`,
`runs/signoff_rework.rst`, `runs/compact.rst` and `runs/compact_eco.rst`.
Release 1.3's figures for the base and the ECO revision stay in its
records. Every figure that passes through an SRAM rests on the macros'
typical-only Liberty and is an estimate, and so are power and IR drop. The
grade's limits are those of the base at its own clocks: 10.0 and 12.5 ns,
the crossings and reset inputs bounded at 10.0 ns.

| target | limit | base | ECO | 100 MHz grade | compact | compact ECO | run |
|---|---|---|---|---|---|---|---|
| core clock, setup at every corner and mode | 11.111 ns (90 MHz) at ss; grade 10.0 ns | +0.864 ns worst slack | +0.693 ns worst slack | +0.867 ns worst slack | +0.910 ns worst slack | +0.385 ns worst slack | sign-off `slack` |
| hold at every corner and mode, ff included | >= 0, and +0.05 ns after the clock trim (plan) | +0.129 ns | +0.129 ns | +0.102 ns | +0.132 ns | +0.132 ns | sign-off `slack` |
| uncertainty, derates, port budgets | 330 / 50 ps, 5% (10% on SRAMs), the specification's budgets | met | met | met | met | met | sign-off `sdc`, `constrained` |
| reset recovery / removal | met at ss / ff | +6.92 ns / +0.156 ns | +6.92 ns / +0.156 ns | +6.00 ns / +0.155 ns | +6.91 ns / +0.152 ns | +6.90 ns / +0.152 ns | sign-off `slack`, `runs/spares.rst` |
| sustained rate | >= 0.80 (base, grade), >= 0.85 (ECO) pixel per cycle | 0.8707 | 0.992 | 0.8707, bench at the grade's clock ratio | 0.8707 | 0.992 | testbench `workload`, line gap 176 det_clk cycles |
| ECO cell budget | at most 150 cells added or moved |  | 0 added, 0 moved, 0 removed; 33 spare cells used |  |  | 0 added, 0 moved, 0 removed; 38 spare cells used | `make eco-count`, sign-off `frozen`, `make compact-eco-count` |
| ECO layers (plan) | base layers, met4, via3, met5 and via4 unchanged |  | unchanged; mcon, met1, via, met2, via2, met3 changed |  |  | the compact's; mcon, met1, via, met2, via2, met3 changed | sign-off `frozen`, `make eco-masks`, `make compact-eco-masks` |
| grant-and-hold path (review M-3) | meets timing at ss |  | +0.693 ns at ss, the worst path (release 1.3: +0.720 ns) |  |  | +0.85 ns at ss (the flow's); the worst path, +0.385 ns, starts at the writer's padding register | sign-off `slack`, `runs/spares.rst`, `runs/compact_eco.rst` |
| input FIFO at peak burst (ECO) | the specification's bound, 13 of 16 entries |  | 6 entries as the write side counts |  |  | 6 entries (the ECO revision's RTL and bench) | ECO testbench `eco_peak`, `workload` |
| pins | every pin as in release 1.1's routed layout | equal to the pin table; LEF pins equal to the DEF's | 0 changes against the base; LEF pins equal to the base's | 0 changes against the base; LEF pins equal to the base's | its own table, by section from the base's (`flow/pins_compact.txt`); LEF pins equal to the table | 0 changes against the compact; LEF pins equal to its table | `make g100-pins-check`, sign-off `frozen`, `make views-eco`, `make views-g100`, `make compact-pins-check`, `make compact-views`, `make compact-eco-pins-check`, `make compact-eco-views` |
| size | about 36,000 cells (estimate); planned 28,000, ceiling 56,000 | 26,772 cells at synthesis, 48 phases | 26,887 at synthesis | 28,467 at synthesis | 26,772 at synthesis (the base's netlist) | 26,887 at synthesis (the ECO revision's netlist) | sign-off `size` |
| utilization | 44% within one point at global placement (compact: 59.8%, fixed by its outline) | 44.95% at global placement with the spares, 45.52% final | 45.52% final | 44.96% at global placement, 45.54% final | 59.82% at global placement against its own 59.8%, 60.63% final | 60.63% final | floorplan check, sign-off `placement`, `make compact-floorplan-check` |
| spare cells (plan) | every control register within 120 um of a group | 33 groups, 561 cells, 3,716 um2 (0.82%); farthest control register 109.6 um | 528 left |  | 60 groups, 1,020 cells, 6,756 um2 (1.56%); farthest control register 97.2 um | 982 left | floorplan check, `flow/spare_list.csv`, `flow/spare_list_compact.csv` |
| outline | about 2.2:1, long side east-west; compact: 3,900,000 to 4,003,700 um2 | die 3,413.2 x 1,564.0 um (5,338,245 um2) | the same | the same | die 2,961.94 x 1,346.40 um (3,987,956 um2) | the compact's | floorplan, sign-off `goals`, `frozen` |
| layers | signals met1 to met4, grid met4 and met5 | met; met5 blocked in the abstract only under the straps (15.4%) | the same | the same | met; met5 blocked in the abstract only under the straps (15.3%) | the compact's; met4 unchanged | sign-off `routing`, `make views-check` |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.056% (estimate) | 0.056% (estimate) | 0.055% (estimate) | 0.054% (estimate) | 0.054% (estimate) | sign-off `ir` |
| power, workload at tt | (no limit) | 119.73 mW (estimate) | 119.47 mW (estimate) | 128.04 mW (estimate; det_clk at 72 MHz in that run) | 118.83 mW (estimate) | 118.60 mW (estimate) | sign-off `power` |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off `drc`, `lvs`, `antenna` |
| clock insertion, core_clk (plan) | <= 2.5 ns at ss | 2.593 ns (open) | 2.595 ns (open) | 2.550 ns (open) | 2.449 ns (met) | 2.449 ns (met) | `make check-clocks`, `make g100-check-clocks`, `make compact-check-clocks`, `make compact-eco-check-clocks` |
| register skew, core_clk (plan) | <= 0.25 ns | 0.238 ns | 0.239 ns | 0.226 ns | 0.146 ns | 0.146 ns | `make check-clocks`, `make g100-check-clocks`, `make compact-check-clocks`, `make compact-eco-check-clocks` |
| SRAM clock pins (plan) | within 0.3 ns of the register mean | met | met | met (0.111 ns at most) | met (0.062 ns at most) | met (0.062 ns at most) | `make check-clocks`, `make g100-check-clocks`, `make compact-check-clocks`, `make compact-eco-check-clocks` |
| function, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | sign-off `bench`, `coverage`, `mutants` |
| equivalence | netlists equal to the RTL | proved (synthesized, placed, routed) | proved against the patched RTL (synthesized, routed) | proved (synthesized, placed, routed) | proved (routed; the synthesized netlist is the base's) | proved against the patched RTL (routed) | sign-off `equiv`, `rtl`; `make equiv-route`, `make eco-equiv-route`, `make g100-equiv-route`, `make compact-equiv-route`, `make compact-eco-equiv-route` |
| review finding E-3 | the new one-cycle path meets timing |  | +2.69 ns of slack at ss (the flow's) |  |  | +4.19 ns of slack at ss (the flow's) | `build/eco/route/reports/eco_path.rpt`, `build/compact_eco/route/reports/eco_path.rpt` |

The grade's power run drives det_clk at the testbench's 13.888 ns, not at
12.5 ns, so its detector-side activity is that of 72 MHz
(`doc/integration.rst`).

The requirement's size of about 36,000 cells is out of reach inside the
allowed 16 to 48 coefficient phases. The phase count is 48, the nearest,
and the planned size is re-based on the measured count, 28,000 cells, with
the locked ceiling at twice that (`runs/trial_synthesis.rst`).

## Status

RTL freeze: commit `8293a0e`; the ECO's RTL change is `eco/rtl.patch`;
the grade and the compact derivative use the base RTL unchanged, and the
compact's ECO revision takes the ECO's patch. The current release is 1.6,
commit `68ef37d`. From a clean checkout of `780819a`,
`make signoff SIGNOFF_FLAGS=--release` rebuilt the base, the ECO revision,
the grade, the compact derivative and its ECO revision in 102 minutes,
ended SIGNOFF PASS on each with the release bars, reproduced every figure
of `runs/signoff.csv` and the routed DEF and GDS files of the recorded
runs, and ran the own checks on all five: 59 passed, 3 open (the clock
insertion rows of the base, the ECO revision and the grade) and one failed,
the compact ECO's budget reject, whose rule wrote into a folder that the
clean clone did not have yet. `68ef37d` makes that folder first and
changes nothing that the builds read; the own checks, run again in the
same clone at it, gave 60 passed, 3 open and none failed
(`runs/release.rst`). The README's figures are those
of that run. Release 1.6 adds the compact's ECO revision; the base, the
ECO revision, the grade and the compact are rebuilt byte for byte from
release 1.5 (`bfe89ff`), which added the compact derivative. Releases
1.4 (`87c3fe3`), 1.3 (`cf331a0`), 1.2 (`a91df7b`) and 1.1 (`8cff7ac`)
keep their own records.

Closed:

- Specification with the ECO revision, interface, review tables (first
  review, second reading, reviews of the ECO change, the 100 MHz grade, the
  clock and reset rework, the spare cells with the metal-only ECO, and the
  compact derivative) and
  integration notes (`doc/`).
- RTL, reference model, generated cases and the self-checking testbench for
  both revisions, with checks bound into the arbiter and writer for the ECO;
  coverage and mutants on both. The one surviving control mutant is shown to
  be unobservable (`runs/mutant_control.rst`).
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan,
  placement with the coefficient bytes held beside their gates and the
  spare groups placed by rule, a planned reset tree, an inverter clock tree
  evened out on its routes, a hold repair after that, routing, antenna
  repair, fill, GDS, and the ECO stage on the routed base database.
- Spare cells in the base: 33 groups over the middle band, each control
  register within 109.6 um of one, the spare list for the chip in
  `flow/spare_list.csv`, utilization 44.95% at global placement with the
  spares counted (`runs/spares.rst`).
- The ECO revision as a change of wiring alone: no cell added, moved,
  resized or removed, met4 to met5 and the base layers frozen in its
  sign-off, 64 nets changed on met1 to met3 (`runs/spares.rst`).
- The compact derivative: the base's netlist in 75% of the base's die
  area, pins placed by section of each edge from the base's table, 60
  spare groups, its own floorplan check at its derived 59.8%, no overflow
  at global route, SIGNOFF PASS in its whole sign-off and all three clock
  targets met (`runs/compact.rst`).
- The compact's ECO revision as a change of wiring alone: the released
  patch on 38 of the compact's spare cells, no cell added, moved, resized
  or removed, 72 nets changed on met1 to met3, the mcon to met3 masks
  changed, the compact's clock figures kept, SIGNOFF PASS in its whole
  sign-off, and its spare list with the used spares marked
  (`runs/compact_eco.rst`).
- Hand-off views of all five builds (GDS, LEF, Liberty at three corners,
  each written in a session of its own, netlist, SPEF, SDC), every LEF of
  the 90 MHz revisions and the grade with release 1.1's pins, the
  compact's with its own table, with met5 free outside the block's straps and no
  clock uncertainty in the timing views (`doc/integration.rst`).
- Testbench runs from random start states, seeds 1 to 8: every case of
  both revisions passes (`runs/random_start.rst`).
- The 100 MHz grade of the base, unchanged since release 1.3, rebuilt to
  the same DEF and GDS (`runs/spares.rst`).
- The project's own checks on all five builds: floorplan, spare and scan
  targets, scan shift through every chain, the four-state run, the archive
  stages, the ECO cell count and masks, equivalence of the routed netlists,
  the pins and the views, each seen to fail on a bad input
  (`scripts/signoff_checks.sh`).

Open (`signoff/pending`):

- `clock_insertion`: on the base and the ECO revision, core_clk insertion
  2.593 and 2.595 ns against 2.5 ns; skew (0.238 and 0.239 ns) and the SRAM clock pins meet
  their targets. With the spares and the new netlist the tree builder's
  tree came out at 2.917 ns with release 1.3's buffer root; an inverter
  root, leaf clusters of 20 and 24, and both together were tried
  (`runs/clock_tree.rst`).
- `g100_clock_insertion`: on the grade, core_clk insertion 2.550 ns against
  2.5 ns; skew (0.226 ns) and the SRAM clock pins meet their targets
  (`runs/g100_layout.rst`, `runs/clock_tree.rst`).

The compact derivative and its ECO revision have no open item.

Known weaknesses:

- The patch's base pins lie up to 670 um apart (gather, writer,
  coordinate generator), so the spares it uses lie up to 422 um from the
  farthest pin they join, and the ECO draws on seven groups and ten of
  their buffers. Its setup slack at ss (+0.693 ns) is below the
  placement form's +0.720 ns of release 1.3 (`runs/spares.rst`).
- The ECO's routing stage holds met4 by blocking it near the changed nets;
  its first route ends with violations against those blocks, which exist
  only in its scratch session, and it counts only violations between nets.
  The whole layout is checked again afterwards (router check, sign-off
  `drc` and `antenna`).
- Review findings E-1 and E-2 each have a case that fails at the ports
  without the fix, but both cases rest on the present RTL's cycle timing.
  They count the events they need, so a change that moves them fails rather
  than passing untested (`runs/eco_bench.rst`).
- The checks bound into the ECO's arbiter, writer and coordinate generator
  run on the RTL only; the netlists run twelve of the seventeen ECO cases at
  the ports.
- The grade's testbench runs at 11.111 and 13.888 ns, the grade's clock
  ratio but not its periods, since the bench is shared with the base; the
  rate in pixels per cycle depends only on the ratio, but the power figure
  carries the bench's det_clk period.
- The spare groups' places follow the registers of one placement; a new
  base placement draws them again, and the spare list changes with it.
  In the compact the control registers move farther after the groups are
  placed (45 um at the median), so its lattice is 60 um; the 120 um rule
  holds on its final placement (97.2 um) but not by construction.
- The compact's tightest corner is the north-west one, where the archive
  bus turns from the west pins into the north channel: two clock tree
  variants left one track of overflow there. The kept layout has none.
- The compact's ECO draws on nine groups and fourteen spare buffers; its
  worst path at ss (+0.385 ns) starts at the writer's padding register,
  which the grant-and-hold chain's wire budget does not count, and passes
  4.35 ns of spare stages. One spare (`spare_47_nand2_1_0`) is left out by
  name after routing runs could not reach it, and the far-buffer rule's
  thresholds are the mapper's reach figures, not derived from slew
  (`runs/compact_eco.rst`).

## Using it

Needed tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also
says which tool runs each step), OpenROAD and KLayout (pictures and the GDS
merge), ImageMagick for the pictures, Python 3 and GNU make, with the sky130A
PDK at `$PDK_ROOT` and the flow scripts' platform at `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: cases against the model, sign-off's lock, design, bench, coverage and mutants, synthesis, equivalence, layout through placement, the floorplan check, early sign-off and the own checks, for the base and, through placement, the 100 MHz grade and the compact derivative |
| `make signoff` | the base, the ECO revision, the 100 MHz grade, the compact derivative and its ECO revision from the sources to GDS, the whole sign-off run of each and the own checks on all five (about two hours) |
| `make synth`, `make place`, `make gds`, `make views` | single stages of the base (`PHASES=16`, `32` or `48` for synthesis) |
| `make eco-src`, `make eco-synth`, `make eco-layout`, `make eco-gds`, `make views-eco` | the ECO revision: the patched copy of the sources, its synthesis, the ECO stage on the routed base database (wiring alone; `ECO_FORM=placement` lays release 1.3's form), its GDS and views |
| `make check-floorplan`, `make eco-masks` | the floorplan, scan and spare targets (and the spare list), and the masks that the ECO revision changes |
| `make g100-synth`, `make g100-place`, `make g100-gds`, `make views-g100` | the 100 MHz grade: synthesis at 10.0 ns, layout in the base's frame, GDS and views (results under `build/g100`) |
| `make g100-check-clocks`, `make g100-pins-check`, `make g100-equiv-route` | the grade's clock targets, the routed base's pins against the committed pin table (release 1.1's), and the grade's routed netlist's equivalence |
| `make compact-place`, `make compact-gds`, `make compact-views` | the compact derivative: the base's netlist placed in its own outline, routed to GDS, and its views (results under `build/compact`) |
| `make compact-floorplan-check`, `make compact-check-clocks`, `make compact-pins-check` | the compact's floorplan rules (and its spare list), clock targets, and routed pins against `flow/pins_compact.txt` |
| `make compact-pins`, `make compact-place-route-archive`, `make compact-place-route-all` | the compact's pin table written again from the base's, and global routes of the placed compact (the archive bus alone, or every net) with their congestion maps |
| `make compact-eco-reads`, `make compact-eco-mapping`, `make compact-eco-gds`, `make compact-eco-views` | the compact's ECO revision: reads on the routed compact before mapping, the mapping with its wire budget, the change of wiring alone to GDS, and its views with the spare list marked (results under `build/compact_eco`) |
| `make compact-eco-masks`, `make compact-eco-count`, `make compact-eco-check-clocks`, `make compact-eco-wire` | the masks that it changes, its cell count, the compact's clock targets on it, and its new wire by layer and region |
| `make sim CASE=workload`, `make eco-sim CASE=eco_peak` | one testbench run on either revision |
| `make clock-breakdown`, `make check-clocks` | the core clock tree stage by stage, and the plan's clock targets |
| `python3 model/gen_cases.py` | regenerates the cases in `tests/cases/` |

The ECO revision is defined by the patches in `eco/`, which `make eco-src`
applies to a copy of the committed sources; the base sources and scripts
stay as they are, so that make rebuilds the base database that the ECO
starts from.

Documents: `doc/plan.rst` (specification, with the ECO revision beside the
base), `doc/interface.rst` (ports, resets and ordering), `doc/design_review.rst`
(review findings and the runs that cover them), `doc/integration.rst`
(hand-off views of both revisions, the grade, the compact and its ECO
revision, and what the chip changes to use the grade or the compact), and `runs/` (the run table
and records).
