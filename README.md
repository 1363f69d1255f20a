# crookston-sdl

crookston-sdl is the scan-distortion linearizer of one detector channel of an
SEM image computer. It takes 8-bit detector pixels on an AXI4-Stream at
72 Mpx/s, finds the source position of every output pixel from a 32 x 32
calibrated deflection grid plus a post-flyback hysteresis term, resamples a
4 x 4 neighborhood with a separable Lanczos-2 kernel, corrects the intensity
by the mapping's Jacobian and sends 8-bit pixels on toward the defect
detector. A 144-bit archive bus passes through with two register stages. The
block is built for sky130 (sky130_fd_sc_hd with seven sky130_sram_macros) at
90 MHz at ss, 1.60 V, 100 C.

![routed layout](runs/route.png)

The base revision is routed to GDS and has had a whole sign-off run, which
ends **SIGNOFF PASS**: all 29 checks that apply pass, at every mode and
corner. The design as a whole is **not signed off**, because the project's
own clock-target script still misses two of the plan's targets. The
functional ECO (revision `eco`) has not been started.

## Targets and results

Figures come from the layout of commit `eca8f0c` (the frozen outline of later
commits reproduces it exactly) and the run named in each row (see
`runs/`). Every figure that passes through an SRAM rests on the macros'
typical-only Liberty and is an estimate, and so are power and IR drop.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at every corner and mode | 11.111 ns (90 MHz) at ss | +0.965 ns worst slack (func, ss) | sign-off `slack` |
| hold at every corner and mode, ff included | >= 0 | +0.106 ns worst slack (ff) | sign-off `slack` |
| uncertainty, derates, port budgets | 330 / 50 ps, 5% (10% on SRAMs), specification's budgets | met | sign-off `sdc`, `constrained` |
| sustained rate, base | >= 0.80 pixel per cycle | 0.8707 (line gap 176 det_clk cycles) | testbench `workload` |
| size | about 36,000 cells (ceiling 72,000) | 27,494 cells at synthesis, 48 phases | sign-off `size` |
| utilization | 44% within one point at global placement | 44.83% at global placement, 45.11% final | floorplan check, sign-off `placement` |
| outline | about 2.2:1, long side east-west | die 3,413.2 x 1,564.0 um, core 3,392.96 x 1,542.24 um (2.2:1) | floorplan |
| layers | signals met1 to met4, grid met4 and met5 | met | sign-off `routing`, floorplan check |
| static IR drop | 3% per rail, 5 mW per SRAM | 0.052% (estimate) | sign-off `ir` |
| DRC, LVS, antennas | clean | 0 DRC, LVS clean, no antenna violation | sign-off `drc`, `lvs`, `antenna` |
| clock insertion, core_clk (plan) | <= 2.5 ns at ss | 3.65 ns (open) | `make check-clocks` |
| register skew, core_clk (plan) | <= 0.25 ns | 0.33 ns (open) | `make check-clocks` |
| SRAM clock pins (plan) | within 0.3 ns of the register mean | met | `make check-clocks` |
| function, coverage, mutants | all runs pass; 90%; 26 of 30 and 14 of 20 | pass; pass; 30 of 30 and 19 of 20 | sign-off `bench`, `coverage`, `mutants` |
| equivalence | netlists equal to the RTL | proved (synthesized, placed and routed) | sign-off `equiv`, `rtl`; `make equiv-route` |
| sustained rate, ECO | >= 0.85 pixel per cycle | not started | |

The planned size of about 36,000 cells is out of reach inside the allowed
16 to 48 coefficient phases. The phase count is set to 48, the nearest, and
the measured figure is given above (`runs/trial_synthesis.rst`). The locked
cell ceiling (72,000) is twice the planned size, so the row in
`signoff/pending` keeps the synthesis count against 36,000 in view.

## Status

RTL freeze: commit `8293a0e`. Any later RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`. The outline is
frozen at the figures above.

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- RTL, reference model, twelve generated cases and the self-checking
  testbench; coverage and mutants.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan
  insertion and stitching, placement, clock trees, routing, antenna repair,
  fill, GDS and the hand-off views.
- The project's own checks: floorplan and scan targets, scan shift through
  every chain, four-state run of the control outputs, the archive bus's two
  stages, clock targets and the views, each seen to fail on a bad input.

Open (`signoff/pending`):

- `clock_insertion`, `clock_skew`: core_clk insertion 3.65 ns against the
  plan's 2.5 ns and register skew 0.33 ns against 0.25 ns
  (`runs/route_first.rst`). The next attempt keeps each coefficient clock
  gate's registers together at placement.
- `views_met5`: the abstract LEF blocks all of met5 over the block, so the
  chip cannot yet route across it on met5.
- `locked_cells`: the locked cell ceiling is twice the planned size.
- The functional ECO, revision `eco`, with its own sign-off.

## Using it

Needed tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also
says which tool runs each step), OpenROAD and KLayout (pictures and the GDS
merge), ImageMagick for the pictures, Python 3 and GNU make, with the sky130A
PDK at `$PDK_ROOT` and the flow scripts' platform at `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: cases against the model, sign-off's lock, design, bench, coverage and mutants, synthesis, equivalence, layout through placement, the floorplan check, early sign-off and the own checks |
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks on the routed design (about an hour) |
| `make synth`, `make place`, `make gds`, `make views` | single stages (`PHASES=16`, `32` or `48` for synthesis) |
| `make sim CASE=workload` | one testbench run in the simulator |
| `python3 model/gen_cases.py` | regenerates the cases in `tests/cases/` |

Documents: `doc/plan.rst` (specification), `doc/interface.rst` (ports,
resets and ordering), `doc/design_review.rst` (review findings and the runs
that cover them), `doc/integration.rst`, and `runs/` (the run table and
records).
