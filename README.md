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
too, laid on its routed database.

![routed layout of the base revision, spare groups outlined](runs/route_input_side.png)

The RTL mends three faults of the input side: a core reset no longer
lets `det_tready` take beats that the core side drops, `det_tready` rises
at the fifth det_clk edge after the later release of either reset, and a
short row is padded in the background, so that it does not stop the
input as long as the row after it starts no earlier than after a whole
row. The base, the 100 MHz grade and the compact derivative are laid out
from it, and each ECO revision is laid on its routed database in the
placement form, which adds 32 cells beside the routed base or compact and
removes the nine gates that the patch replaces. The metal-only form of the
ECO, which release 1.6 signed off, missed timing on the new base in every
mapping tried and stays open. All five builds are routed to GDS, and each
has had a whole sign-off run that ends **SIGNOFF PASS**. The ECO revision
is proved equal to the patched RTL and sustains 0.9918 pixel per cycle.
Every build meets every clock target: the base and its ECO (insertion
2.409 ns), whose routed clock tree is balanced in place of the trim, the
grade (2.348 ns), whose tree also has clock buffers at its register
leaves, and the compact and its ECO (2.487 ns). The design is **not
signed off** as a whole: the ECO's metal-only form is open.

## Targets and results

Figures of the base and its ECO revision come from the layouts of commit
`7d4e265` (whole sign-off runs `signoff-base-bal` and `signoff-eco-bal`,
`runs/clock_balance.rst`), those of the grade from its layout of commit
`2caa79b` (whole sign-off run `signoff-100-tree`, `runs/grade_tree.rst`).
Figures of the compact and its ECO revision come from the layouts of
commit `db5843f` (whole sign-off runs `signoff-compact-36` and
`signoff-compact-eco-36`, `runs/short_rows_clocks.rst`); placed and routed
again at `7d4e265` and at `2caa79b` they come out with byte-equal DEFs, and
so do the base and its ECO revision at `2caa79b`. All are recorded
in `runs/signoff.csv`. The figures of release 1.6 and earlier stay in
their records. A clean checkout of `f1e9033` rebuilt all five layouts with
the same DEF and GDS files, and its release sign-off of each passed with
every recorded figure (`runs/release.rst`, release 1.7). Every figure that passes through an SRAM
rests on the macros' typical-only Liberty and is an estimate, and so are
power and IR drop. The grade's limits are those of the base at its own
clocks: 10.0 and 12.5 ns, the crossings and reset inputs bounded at 10.0
ns.

| target | limit | base | ECO | 100 MHz grade | compact | compact ECO | run |
|---|---|---|---|---|---|---|---|
| core clock, setup at every corner and mode | 11.111 ns (90 MHz) at ss; grade 10.0 ns | +1.320 ns worst slack | +1.049 ns worst slack | +0.845 ns worst slack | +1.203 ns worst slack | +1.129 ns worst slack | sign-off `slack` |
| hold at every corner and mode, ff included | >= 0, and +0.05 ns after the routed tree's trim or balance (plan) | +0.136 ns | +0.136 ns | +0.143 ns | +0.105 ns | +0.105 ns | sign-off `slack` |
| uncertainty, derates, port budgets | 330 / 50 ps, 5% (10% on SRAMs), the specification's budgets | met | met | met | met | met | sign-off `sdc`, `constrained` |
| reset recovery / removal | met at ss / ff | +7.01 ns / +0.187 ns | +7.01 ns / +0.187 ns | +5.47 ns / +0.182 ns | +6.82 ns / +0.145 ns | +6.81 ns / +0.145 ns | sign-off `slack` |
| sustained rate, over the lines that begin before the frame's last source beat | >= 0.80 (base, grade), >= 0.85 (ECO) pixel per cycle | 0.8643 (19 lines) | 0.9918 (19 lines) | 0.8643, bench at the grade's clock ratio | 0.8643 | 0.9918 | testbench `workload`, line gap 176 det_clk cycles, amplitudes 240 to 255 on every row |
| `det_tready` at rated input with short rows | never falls while each short row of n pixels is followed by 176 + W_in - n det_clk cycles | met (`short_rows`) | met (`short_rows`) | met | met | met | testbench `short_rows` (the widest dy band with full hysteresis, short rows of 1 to 1,023 pixels); `short_rows_loose` (minimum gap alone) is refused, 389 and 13 beats |
| reset behaviour at `det_tready` | low from the first det_clk edge of a core reset; low through the fifth edge after the later release | met | met | met | met | met | testbench `reset_core`, `reset_overlap` |
| ECO cell budget | at most 150 cells added or moved |  | 32 added, 9 removed, 0 moved |  |  | 32 added, 9 removed, 0 moved | sign-off `goals` (`eco_cells`), `frozen` |
| ECO form (plan) | a change of wiring alone on the base layers |  | placement form; met5 and the supply grid unchanged; metal-only form open |  |  | placement form; met5 and the supply grid unchanged; metal-only form open | sign-off `frozen`, `make eco-masks`, `make eco-supply-grid`, `make compact-eco-supply-grid`, `signoff/pending` |
| review finding E-3 | the new one-cycle path meets timing |  | +3.59 ns at ss (the flow's) |  |  | +3.57 ns at ss (the flow's) | `build/eco/route/reports/eco_path.rpt` |
| input FIFO at peak burst (ECO) | the specification's bound, 13 of 16 entries |  | 6 entries as the write side counts |  |  | 6 entries (the ECO revision's RTL and bench) | ECO testbench `eco_peak`, `workload` |
| pins | every pin as in release 1.1's routed layout | equal to the pin table | 0 changes against the base | equal to the base's pin table | its own table (`flow/pins_compact.txt`) | 0 changes against the compact | `make g100-pins-check`, sign-off `frozen`, `make compact-pins-check` |
| size | about 36,000 cells (estimate); planned 28,000, ceiling 56,000 | 27,189 cells at synthesis, 48 phases | 27,002 at synthesis | 28,365 at synthesis | 27,189 at synthesis (the base's netlist) | 27,002 at synthesis (the ECO's netlist) | sign-off `size` |
| utilization | 44% within one point at global placement (compact: 59.8%, fixed by its outline) | 44.98% with the spares | the base's and its cells | 44.98% at global placement | 59.78% against its own 59.8% | the compact's and its cells | floorplan checks, sign-off `placement` |
| spare cells (plan) | every control register within 120 um of a group | 33 groups, 561 cells; farthest control register 116.9 um | none used |  | 55 groups, 935 cells; farthest control register 61.3 um | none used | `make check-floorplan`, `make compact-floorplan-check` |
| outline | about 2.2:1, long side east-west; compact: 3,900,000 to 4,003,700 um2 | die 3,413.2 x 1,564.0 um | the same | the same | die 2,961.94 x 1,346.40 um | the compact's | sign-off `goals`, `frozen` |
| layers | signals met1 to met4, grid met4 and met5 | met | met | met | met | met | sign-off `routing` |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.062% (estimate) | 0.062% (estimate) | 0.055% (estimate) | 0.078% (estimate) | 0.078% (estimate) | sign-off `ir` |
| power, workload at tt | (no limit) | 119.36 mW (estimate) | 119.11 mW (estimate) | 126.63 mW (estimate; det_clk at 72 MHz in that run) | 118.15 mW (estimate) | 117.92 mW (estimate) | sign-off `power` |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off `drc`, `lvs`, `antenna` |
| clock insertion, core_clk (plan) | <= 2.5 ns at ss | 2.409 ns | 2.409 ns | 2.348 ns | 2.487 ns | 2.487 ns | `make check-clocks`, `make g100-check-clocks`, `make compact-check-clocks`, `make compact-eco-check-clocks` |
| register skew, core_clk (plan) | <= 0.25 ns | 0.191 ns | 0.191 ns | 0.234 ns | 0.242 ns | 0.241 ns | the same |
| SRAM clock pins (plan) | within 0.3 ns of the register mean | met (0.069 ns at most) | met (0.069 ns at most) | met (0.125 ns at most) | met (0.091 ns at most) | met (0.090 ns at most) | the same |
| function, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | pass; 99.4%, 98.8%; 30 of 30, 19 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | pass; 99.2%, 98.1%; 30 of 30, 19 of 20 | sign-off `bench`, `coverage`, `mutants` |
| equivalence | netlists equal to the RTL | proved (synthesized, placed, routed) | proved against the patched RTL (synthesized, routed) | proved (synthesized, routed) | proved (routed) | proved against the patched RTL (routed) | sign-off `equiv`, `rtl`; `make equiv-route`, `make eco-equiv-route` and the others' |

The grade's power run drives det_clk at the testbench's 13.888 ns, not at
12.5 ns, so its detector-side activity is that of 72 MHz
(`doc/integration.rst`).

The requirement's size of about 36,000 cells is out of reach inside the
allowed 16 to 48 coefficient phases. The phase count is 48, the nearest,
and the planned size is re-based on the measured count, 28,000 cells, with
the locked ceiling at twice that (`runs/trial_synthesis.rst`).

## Status

RTL freeze: commit `6f880bb`, the input-side mends on top of release 1.6's
RTL; the ECO's RTL change is `eco/rtl.patch`, rebased on them; the grade
and the compact derivative use the base RTL unchanged, and the compact's
ECO revision takes the ECO's patch. The last release is 1.7, the commit that
records its clean-checkout run of `f1e9033` in `runs/release.rst`: `make
signoff SIGNOFF_FLAGS=--release` with an empty HOME rebuilt the five
builds (the layouts of `7d4e265` for the base and its ECO, `2caa79b` for
the grade, `db5843f` for the compact and its ECO, byte for byte), each
ended SIGNOFF PASS, and the own checks gave 68 passed, 0 open, 0 failed,
in 141 minutes. The design is still not signed off as a whole while the
plan's metal-only ECO form stays open.

Closed:

- Specification with the ECO revision, interface, review tables and
  integration notes (`doc/`), with the reset behaviour, the short-row
  condition of the rates (derived at the widest dy band within the table
  limits) and the rate's window as the design now has them.
- RTL, reference model, generated cases and the self-checking testbench for
  both revisions, with checks bound into the arbiter and writer for the ECO;
  coverage and mutants on both. The cases `reset_core`, `reset_overlap`,
  `short_rows` and the sixth frame of `malformed` fail on release 1.6's RTL
  and pass on the mended one in both revisions (`runs/input_side.rst`);
  `short_rows` runs the stated short-row condition at the widest dy band
  in both revisions, and `short_rows_loose`, with the minimum gap alone,
  must be refused (`runs/short_rows_clocks.rst`). The
  one surviving control mutant is shown to be unobservable
  (`runs/mutant_control.rst`).
- Constraints for `func` and `shift`, synthesis, floorplan, power grid,
  scan, placement with the spare groups placed by rule, a planned reset
  tree, a clock tree balanced on its routes (inverters on the base, with
  clock buffers at the register leaves on the grade; the compact's as
  routed), a hold repair, routing, antenna repair, fill, GDS, and the ECO
  stage on the routed database, for all five builds, each ending SIGNOFF
  PASS. All clock targets are met on all five.
- Hand-off views of all five builds (GDS, LEF, Liberty at three corners,
  each written in a session of its own, netlist, SPEF, SDC), with the
  pins unchanged (`doc/integration.rst`).
- The project's own checks on all five builds: floorplan, spare and scan
  targets, scan shift through every chain, the four-state run, the archive
  stages, the ECO cell count and masks, equivalence of the routed netlists,
  the pins and the views, each seen to fail on a bad input
  (`scripts/signoff_checks.sh`); a clock miss other than insertion fails
  the clock step even while an insertion row stands. On both ECO
  revisions the supply nets' special wiring (met1 rails, via stacks, met4
  and met5 straps) is compared on every layer with the base's and is
  equal. CI routes nothing, so it runs that check on hand-written cases
  only. The last run of `scripts/signoff_checks.sh` on these layouts, with this
  commit's pending list: 68 passed, 0 open, 0 failed.
  CI from a fresh clone with an empty HOME at `f1e9033`: 35 passed, 0
  failed, 806 s.

Open (`signoff/pending`):

- `eco_metal_only`, `compact_eco_metal_only`: the ECO revision as a change
  of wiring alone. Eight runs on the mended base missed timing by 0.36 to
  2.10 ns at ss (the flow's extraction) or could not be extracted, so both
  ECO revisions are in the placement form and share no base layer with
  their base (`runs/input_side.rst`).

Known weaknesses:

- The short-row condition is run at one table and one width (W_in =
  1,024, x scale 1.0); other widths, x scale errors and rows with gaps
  inside them are not run. The first frame of `short_rows` runs short rows
  at the minimum gap on an identity table, beyond the stated condition,
  and passes.
- The compact meets its clock targets by 13 ps of insertion and 8 ps of
  skew (its ECO 13 and 9 ps); its routed tree is not balanced, and any
  change of its tree needs its own clock check.
- The routed balance (`flow/clock_balance.tcl`) has run on the base's and
  the grade's placements only. It judges its moves on the wires before
  the fill and decap cells, which add about 14 ps to the grade's latest
  register in the final extraction (`runs/grade_tree.rst`). It sizes
  inverters only, not the grade's buffer leaves, and it takes a move only
  where the earliest register comes nearer to its floor, so a tree whose
  early leaves a smaller buffer would leave over its slew limit, and a
  delay buffer would push past the floor, keeps its skew: one grade tree
  tried ended at 0.252 ns. No delay buffer was chosen on any build, so
  that branch of it has not run on a layout.
- The grade meets skew by 16 ps (0.234 ns); with its gate leaves on the
  signal layers the same tree ended at 0.280 ns, so a change of its
  placement or routing needs its own clock check.
- `reset_overlap`'s pairs land 1.04 to 2.80 det_clk cycles apart at
  fractions that follow the clocks' phase; a change of the design's stalls
  can move them. Its core reset falls before its detector reset, the
  reverse of the order in which a detector reset usually comes first.
- The bench list holds twelve runs, so `edge_y` and `offsets` (base) and
  `config` (ECO) run as extra benches: in CI and in sign-off's coverage
  and mutants, not at a release.
- The ECO patch is found by comparing simulation signatures of the routed
  base and the synthesized ECO netlist; 128-word signatures matched nets
  that fresh patterns told apart on one layout, and 512 words are used
  now. Equivalence of the routed ECO netlist is the proof.
- The checks bound into the ECO's arbiter, writer and coordinate generator
  run on the RTL only.
- The grade's testbench runs at 11.111 and 13.888 ns, the grade's clock
  ratio but not its periods, since the bench is shared with the base; the
  rate in pixels per cycle depends only on the ratio, but the power figure
  carries the bench's det_clk period.
- The spare groups' places follow the registers of one placement. The
  compact places them after its second placement pass, where its
  registers move least afterwards; the base places them after the first
  pass, and its 120 um rule holds on its final placement (116.9 um).
- The compact's route settings differ from the base's (no routed balance,
  SRAM clock nets on met1 to met3, reset tree nets between buffers on met3
  and met4, a slew repair after the routed hold repair, met2 adjustment
  0.10); the base and the grade keep them off, so these rules are proved
  on the compact alone.
- The scripts of the metal-only ECO form (mapping, splice, reads) and
  their own checks no longer run in CI or `make signoff`; they run with
  `ECO_FORM=metal` and `CE_FORM=metal`, and as released at `68ef37d`.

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
| `make eco-src`, `make eco-synth`, `make eco-layout`, `make eco-gds`, `make views-eco` | the ECO revision: the patched copy of the sources, its synthesis, the ECO stage on the routed base database (the placement form; `ECO_FORM=metal` maps the patch onto spare cells instead), its GDS and views |
| `make check-floorplan`, `make eco-masks`, `make eco-supply-grid` | the floorplan, scan and spare targets (and the spare list), the masks that the ECO revision changes, and its supply grid against the base's |
| `make g100-synth`, `make g100-place`, `make g100-gds`, `make views-g100` | the 100 MHz grade: synthesis at 10.0 ns, layout in the base's frame, GDS and views (results under `build/g100`) |
| `make g100-check-clocks`, `make g100-pins-check`, `make g100-equiv-route` | the grade's clock targets, the routed base's pins against the committed pin table (release 1.1's), and the grade's routed netlist's equivalence |
| `make compact-place`, `make compact-gds`, `make compact-views` | the compact derivative: the base's netlist placed in its own outline, routed to GDS, and its views (results under `build/compact`) |
| `make compact-floorplan-check`, `make compact-check-clocks`, `make compact-pins-check` | the compact's floorplan rules (and its spare list), clock targets, and routed pins against `flow/pins_compact.txt` |
| `make compact-pins`, `make compact-place-route-archive`, `make compact-place-route-all` | the compact's pin table written again from the base's, and global routes of the placed compact (the archive bus alone, or every net) with their congestion maps |
| `make compact-eco-gds`, `make compact-eco-views` | the compact's ECO revision in the placement form to GDS, and its views (results under `build/compact_eco`); with `CE_FORM=metal`, `make compact-eco-reads` and `make compact-eco-mapping` give the reads, the mapping and its wire budget of the metal-only form |
| `make compact-eco-masks`, `make compact-eco-supply-grid`, `make compact-eco-count`, `make compact-eco-check-clocks`, `make compact-eco-wire` | the masks that it changes, its supply grid against the compact's, its cell count, the compact's clock targets on it, and its new wire by layer and region |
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
