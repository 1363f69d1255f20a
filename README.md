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
the same outline, SRAM places, power grid and pins, laid out anew.

![routed layout of the base revision](runs/route_1_3.png)

![routed layout of the 100 MHz grade](runs/route_g100_1_3.png)

Both revisions and the grade are routed to GDS, and each has had a whole
sign-off run that ends **SIGNOFF PASS**: the base with 29 checks, the ECO
revision and the grade with 30 (their frozen-layout checks and goals
included). The ECO revision is proved equal to the patched RTL, sustains
0.992 pixel per cycle and added 30 cells to the base layout. The base and
the ECO revision meet every target, the plan's clock targets included.
The design is **not signed off** as a whole, because the 100 MHz grade
misses the plan's clock insertion target by 0.050 ns.

## Targets and results

Figures come from the layouts of release 1.3 (commit `5adc4ab` for the
base and the grade, `4e32c2e` for the ECO stage on that base). Each row
names the run (see `runs/`): `signoff-base-1.3`, `signoff-eco-1.3` and
`signoff-100-1.3` are the whole sign-off runs, recorded in
`runs/signoff.csv` and `runs/signoff_rework.rst`; release 1.3 reproduced
all three from a clean checkout (`runs/release.rst`). Release 1.1's and
1.2's figures stay in their records. Every figure that passes through an
SRAM rests on the macros' typical-only Liberty and is an estimate, and so
are power and IR drop. The grade's limits are those of the base at its own
clocks: 10.0 and 12.5 ns, the crossings and reset inputs bounded at
10.0 ns.

| target | limit | base | ECO | 100 MHz grade | run |
|---|---|---|---|---|---|
| core clock, setup at every corner and mode | 11.111 ns (90 MHz) at ss; grade 10.0 ns | +1.192 ns worst slack | +0.720 ns worst slack | +0.867 ns worst slack | sign-off `slack` |
| hold at every corner and mode, ff included | >= 0, and +0.05 ns after the clock trim (plan) | +0.125 ns | +0.126 ns | +0.102 ns | sign-off `slack` |
| uncertainty, derates, port budgets | 330 / 50 ps, 5% (10% on SRAMs), the specification's budgets | met | met | met | sign-off `sdc`, `constrained` |
| reset recovery / removal | met at ss / ff | +6.64 ns / +0.145 ns | +6.63 ns / +0.145 ns | +6.00 ns / +0.155 ns | sign-off `slack`, `runs/signoff_rework.rst` |
| sustained rate | >= 0.80 (base, grade), >= 0.85 (ECO) pixel per cycle | 0.8707 | 0.992 | 0.8707, bench at the grade's clock ratio | testbench `workload`, line gap 176 det_clk cycles |
| ECO cell budget | at most 150 cells added or moved | | 30 added, 0 moved, 1 removed | | `make eco-count`, sign-off `frozen` |
| input FIFO at peak burst (ECO) | the specification's bound, 13 of 16 entries | | 6 entries as the write side counts | | ECO testbench `eco_peak`, `workload` |
| pins | every pin as in release 1.1's routed layout | equal to the pin table; LEF pins equal to the DEF's | 0 changes against the base; LEF pins equal to the base's | 0 changes against the base; LEF pins equal to the base's | `make g100-pins-check`, sign-off `frozen`, `make views-eco`, `make views-g100` |
| size | about 36,000 cells (estimate); planned 28,000, ceiling 56,000 | 27,487 cells at synthesis, 48 phases | 27,496 at synthesis | 28,467 at synthesis | sign-off `size` |
| utilization | 44% within one point at global placement | 44.94% at global placement, 45.31% final | 45.32% final | 44.96% at global placement, 45.54% final | floorplan check, sign-off `placement` |
| outline | about 2.2:1, long side east-west | die 3,413.2 x 1,564.0 um (5,338,245 um2) | the same | the same | floorplan, sign-off `goals`, `frozen` |
| layers | signals met1 to met4, grid met4 and met5 | met; met5 blocked in the abstract only under the straps (15.4%) | the same | the same | sign-off `routing`, `make views-check` |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.052% (estimate) | 0.052% (estimate) | 0.055% (estimate) | sign-off `ir` |
| power, workload at tt | (no limit) | 118.92 mW (estimate) | 118.71 mW (estimate) | 128.04 mW (estimate; det_clk at 72 MHz in that run) | sign-off `power` |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off `drc`, `lvs`, `antenna` |
| clock insertion, core_clk (plan) | <= 2.5 ns at ss | 2.499 ns | 2.499 ns | 2.550 ns (open) | `make check-clocks`, `make g100-check-clocks` |
| register skew, core_clk (plan) | <= 0.25 ns | 0.178 ns | 0.176 ns | 0.226 ns | `make check-clocks`, `make g100-check-clocks` |
| SRAM clock pins (plan) | within 0.3 ns of the register mean | met (0.084 ns at most) | met (0.081 ns at most) | met (0.111 ns at most) | `make check-clocks`, `make g100-check-clocks` |
| function, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | sign-off `bench`, `coverage`, `mutants` |
| equivalence | netlists equal to the RTL | proved (synthesized, placed, routed) | proved against the patched RTL (synthesized, routed) | proved (synthesized, placed, routed) | sign-off `equiv`, `rtl`; `make equiv-route`, `make eco-equiv-route`, `make g100-equiv-route` |
| review finding E-3 | the new one-cycle path meets timing | | 4.38 ns of slack at ss (the flow's) | | `build/eco/route/reports/eco_path.rpt`, `runs/signoff_rework.rst` |

The grade's power run drives det_clk at the testbench's 13.888 ns, not at
12.5 ns, so its detector-side activity is that of 72 MHz
(`doc/integration.rst`).

The requirement's size of about 36,000 cells is out of reach inside the
allowed 16 to 48 coefficient phases. The phase count is 48, the nearest,
and the planned size is re-based on the measured count, 28,000 cells, with
the locked ceiling at twice that (`runs/trial_synthesis.rst`).

## Status

RTL freeze: commit `8293a0e`; the ECO's RTL change is `eco/rtl.patch`;
the grade uses the base RTL unchanged. The current release is 1.3, commit
`cf331a0`. From a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` rebuilt the base, the ECO revision and the grade, ended SIGNOFF PASS on
each with the release bars, reproduced every figure of `runs/signoff.csv`,
and ran the own checks on all three (`runs/release.rst`). The README's
figures are those of that run. Release 1.3 lays all three builds out again
with the same RTL, constraints, outline, SRAM places, power grid and pins:
the base and the ECO revision now take the planned reset tree, the routed
clock trim and a hold repair after it, which brought their core clock
within the plan's targets, and the grade takes the hold repair. Release
1.2 (`a91df7b`) and release 1.1 (`8cff7ac`) keep their own records.

Closed:

- Specification with the ECO revision, interface, review tables (first
  review, second reading, reviews of the ECO change, the 100 MHz grade and
  the clock and reset rework) and integration notes
  (`doc/`).
- RTL, reference model, generated cases and the self-checking testbench for
  both revisions, with checks bound into the arbiter and writer for the ECO;
  coverage and mutants on both. The one surviving control mutant is shown to
  be unobservable (`runs/mutant_control.rst`).
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan,
  placement with the coefficient bytes held beside their gates, a planned
  reset tree, an inverter clock tree evened out on its routes, a hold
  repair after that, routing, antenna repair, fill, GDS, and the ECO stage
  on the routed base database.
- The plan's core clock targets on the base and the ECO revision: insertion
  2.499 ns and register skew 0.178 and 0.176 ns at ss against 2.5 and
  0.25 ns (`runs/clock_tree.rst`).
- Hand-off views of all three builds (GDS, LEF, Liberty at three corners,
  each written in a session of its own, netlist, SPEF, SDC), every LEF with
  release 1.1's pins, with met5 free outside the block's straps and no
  clock uncertainty in the timing views (`doc/integration.rst`).
- Testbench runs from random start states, seeds 1 to 8: every case of
  both revisions passes, after the archive check during the initial reset
  was moved past the first clock edge, where the simulator had not yet
  applied a reset that was low from time zero (`runs/random_start.rst`).
- The 100 MHz grade of the base: its own mode files and timing views,
  pins taken from the base's routed layout, synthesis at 10.0 ns without
  an RTL change, placement within the utilization budget, a planned reset
  tree, a trimmed clock tree, and hand-off views whose LEF equals the
  base's pin by pin (`runs/g100_layout.rst`, `runs/signoff_rework.rst`,
  `doc/integration.rst`).
- The project's own checks on all three builds: floorplan and scan targets,
  scan shift through every chain, the four-state run, the archive stages,
  the ECO cell count, equivalence of the routed netlists, the pins and the views,
  each seen to fail on a bad input (`scripts/signoff_checks.sh`).

Open (`signoff/pending`):

- `g100_clock_insertion`: on the grade, core_clk insertion 2.550 ns against
  2.5 ns; skew (0.226 ns) and the SRAM clock pins meet their targets. The
  latest registers are the archive outputs at the north-east corner, behind
  one inverter that drives 1.8 mm. The tree builder's tree with a routed
  trim, a scripted inverter tree, leaves lifted by one stage, a sizing probe
  and repeaters on the long tree segments are recorded in
  `runs/g100_layout.rst` and `runs/clock_tree.rst`.

Known weaknesses:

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
- The base's and the ECO's clock insertion meets the plan's 2.5 ns by 1 ps,
  so any change to the layout needs the clock check again; `make signoff`
  runs it on all three builds.
- The ECO configuration's frozen exceptions name the base cells that the
  patch removes by their instance names in one base layout. A new base
  layout renames them, and the frozen check then fails until the names are
  taken from the new patch report (`build/eco/route/reports/patch.txt`).

## Using it

Needed tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also
says which tool runs each step), OpenROAD and KLayout (pictures and the GDS
merge), ImageMagick for the pictures, Python 3 and GNU make, with the sky130A
PDK at `$PDK_ROOT` and the flow scripts' platform at `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: cases against the model, sign-off's lock, design, bench, coverage and mutants, synthesis, equivalence, layout through placement, the floorplan check, early sign-off and the own checks, for the base and, through global placement, the 100 MHz grade |
| `make signoff` | the base, the ECO revision and the 100 MHz grade from the sources to GDS, the whole sign-off run of each and the own checks on all three (about 70 minutes) |
| `make synth`, `make place`, `make gds`, `make views` | single stages of the base (`PHASES=16`, `32` or `48` for synthesis) |
| `make eco-src`, `make eco-synth`, `make eco-layout`, `make eco-gds`, `make views-eco` | the ECO revision: the patched copy of the sources, its synthesis, the ECO stage on the routed base database, its GDS and views |
| `make g100-synth`, `make g100-place`, `make g100-gds`, `make views-g100` | the 100 MHz grade: synthesis at 10.0 ns, layout in the base's frame, GDS and views (results under `build/g100`) |
| `make g100-check-clocks`, `make g100-pins-check`, `make g100-equiv-route` | the grade's clock targets, the routed base's pins against the committed pin table (release 1.1's), and the grade's routed netlist's equivalence |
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
(hand-off views of both revisions and the grade, and what the chip changes
to use the grade), and `runs/` (the run table and records).
