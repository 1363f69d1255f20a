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
read before it takes its bank's read-write port.

![routed layout of the base revision](runs/route.png)

Both revisions are routed to GDS, and each has had a whole sign-off run
that ends **SIGNOFF PASS**, also under the release bars: the base with 29
checks, the ECO revision with 30 (its frozen-layout check and goals
included). The ECO revision is proved equal to the patched RTL, sustains
0.992 pixel per cycle and added 21 cells to the base layout. The design is **not signed off** as a whole,
because the project's own clock-target check still misses two of the plan's
targets for the core clock on both revisions.

## Targets and results

Figures come from the layouts of commits `1449b64` (base) and `7297c12`
(ECO stage on that base); later commits changed neither layout. Each row
names the run (see `runs/`): `signoff-base-final` and `signoff-eco` are the
whole sign-off runs, recorded in `runs/signoff.csv` and reproduced from a
clean checkout at releases 1.0 and 1.1 (`runs/release.rst`). Every figure that passes
through an SRAM rests on the macros' typical-only Liberty and is an
estimate, and so are power and IR drop.

| target | limit | base | ECO | run |
|---|---|---|---|---|
| core clock, setup at every corner and mode | 11.111 ns (90 MHz) at ss | +0.851 ns worst slack | +0.727 ns worst slack | sign-off `slack` |
| hold at every corner and mode, ff included | >= 0 | +0.094 ns | +0.077 ns | sign-off `slack` |
| uncertainty, derates, port budgets | 330 / 50 ps, 5% (10% on SRAMs), the specification's budgets | met | met | sign-off `sdc`, `constrained` |
| sustained rate | >= 0.80 (base), >= 0.85 (ECO) pixel per cycle | 0.8707 | 0.992 | testbench `workload`, line gap 176 det_clk cycles |
| ECO cell budget | at most 150 cells added or moved | | 21 added, 0 moved, 1 removed | `make eco-count`, sign-off `frozen` |
| input FIFO at peak burst (ECO) | the specification's bound, 13 of 16 entries | | 6 entries as the write side counts | ECO testbench `eco_peak`, `workload` |
| size | about 36,000 cells (estimate); planned 28,000, ceiling 56,000 | 27,487 cells at synthesis, 48 phases | 27,496 at synthesis | sign-off `size` |
| utilization | 44% within one point at global placement | 44.93% at global placement, 45.48% final | 45.48% final | floorplan check, sign-off `placement` |
| outline | about 2.2:1, long side east-west | die 3,413.2 x 1,564.0 um (5,338,245 um2) | the same | floorplan, sign-off `goals` |
| layers | signals met1 to met4, grid met4 and met5 | met; met5 blocked in the abstract only under the straps (15.4%) | the same | sign-off `routing`, `make views-check` |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.052% (estimate) | 0.052% (estimate) | sign-off `ir` |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | sign-off `drc`, `lvs`, `antenna` |
| clock insertion, core_clk (plan) | <= 2.5 ns at ss | 2.946 ns (open) | 2.947 ns (open) | `make check-clocks` |
| register skew, core_clk (plan) | <= 0.25 ns | 0.290 ns (open) | 0.291 ns (open) | `make check-clocks` |
| SRAM clock pins (plan) | within 0.3 ns of the register mean | met (0.20 ns at most) | met | `make check-clocks` |
| function, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | pass; 99.4%, 98.7%; 30 of 30, 19 of 20 | sign-off `bench`, `coverage`, `mutants` |
| equivalence | netlists equal to the RTL | proved (synthesized, placed, routed) | proved against the patched RTL (synthesized, routed) | sign-off `equiv`, `rtl`; `make equiv-route`, `make eco-equiv-route` |
| review finding E-3 | the new one-cycle path meets timing | | 3.37 ns of slack at ss | `runs/eco_layout.rst` |

The requirement's size of about 36,000 cells is out of reach inside the
allowed 16 to 48 coefficient phases. The phase count is 48, the nearest,
and the planned size is re-based on the measured count, 28,000 cells, with
the locked ceiling at twice that (`runs/trial_synthesis.rst`).

## Status

RTL freeze: commit `8293a0e`; the ECO's RTL change is `eco/rtl.patch`.
The current release is 1.1, commit `8cff7ac`. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` rebuilt both revisions, ended
SIGNOFF PASS on each with the release bars, reproduced every figure of
`runs/signoff.csv`, and the own checks gave 22 passed, 2 open (the clock
targets) and 0 failed (`runs/release.rst`). The README's figures are those
of that run. Release 1.1 differs from release 1.0 (`0cc44f6`) in the
testbench, its cases and their entry in the ECO configuration, with the
same RTL, constraints, flow and layouts.

Closed:

- Specification with the ECO revision, interface, review tables (first
  review, second reading, review of the ECO change) and integration notes
  (`doc/`).
- RTL, reference model, generated cases and the self-checking testbench for
  both revisions, with checks bound into the arbiter and writer for the ECO;
  coverage and mutants on both. The one surviving control mutant is shown to
  be unobservable (`runs/mutant_control.rst`).
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan,
  placement with the coefficient bytes held beside their gates, an inverter
  clock tree, routing, antenna repair, fill, GDS, and the ECO stage on the
  routed base database.
- Hand-off views of both revisions (GDS, LEF, Liberty at three corners,
  netlist, SPEF, SDC), with met5 free outside the block's straps and no
  clock uncertainty in the timing views (`doc/integration.rst`).
- Testbench runs from random start states, seeds 1 to 8: every case of
  both revisions passes, after the archive check during the initial reset
  was moved past the first clock edge, where the simulator had not yet
  applied a reset that was low from time zero (`runs/random_start.rst`).
- The project's own checks on both revisions: floorplan and scan targets,
  scan shift through every chain, the four-state run, the archive stages,
  the ECO cell count, equivalence of both routed netlists and the views,
  each seen to fail on a bad input (`scripts/signoff_checks.sh`).

Open (`signoff/pending`):

- `clock_insertion`, `clock_skew`: core_clk insertion 2.946 ns against the
  plan's 2.5 ns and register skew 0.290 ns against 0.25 ns, on both
  revisions. Three structural attempts and a skew trim are recorded in
  `runs/clock_tree.rst`: a buffer tree needs seven stages of 0.4 to 0.5 ns on
  this outline, the inverter tree brought insertion from 3.65 to 2.95 ns,
  and the clock gates add about 0.48 ns to the coefficient bytes.

Known weaknesses of the tests:

- Review findings E-1 and E-2 each have a case that fails at the ports
  without the fix, but both cases rest on the present RTL's cycle timing.
  They count the events they need, so a change that moves them fails rather
  than passing untested (`runs/eco_bench.rst`).
- The checks bound into the ECO's arbiter, writer and coordinate generator
  run on the RTL only; the netlists run twelve of the seventeen ECO cases at
  the ports.

## Using it

Needed tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also
says which tool runs each step), OpenROAD and KLayout (pictures and the GDS
merge), ImageMagick for the pictures, Python 3 and GNU make, with the sky130A
PDK at `$PDK_ROOT` and the flow scripts' platform at `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: cases against the model, sign-off's lock, design, bench, coverage and mutants, synthesis, equivalence, layout through placement, the floorplan check, early sign-off and the own checks |
| `make signoff` | both revisions from the sources to GDS, the whole sign-off run of each and the own checks on both (about two and a half hours) |
| `make synth`, `make place`, `make gds`, `make views` | single stages of the base (`PHASES=16`, `32` or `48` for synthesis) |
| `make eco-src`, `make eco-synth`, `make eco-layout`, `make eco-gds`, `make views-eco` | the ECO revision: the patched copy of the sources, its synthesis, the ECO stage on the routed base database, its GDS and views |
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
(hand-off views of both revisions), and `runs/` (the run table and records).
