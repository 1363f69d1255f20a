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

![placed layout](runs/place.png)

The design is **not signed off**. It has reached placement; clock trees,
routing, GDS and the sign-off run are the next work (see Status).

## Targets and results

Figures come from commit `a0039f3` and the run named in each row. Timing at
placement uses ideal clocks and wires estimated from placement. SRAM timing
rests on the macros' typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60 | 11.111 ns (90 MHz) | +0.70 ns worst slack (estimate, ideal clocks) | `place-48` |
| hold at ff_n40C_1v95 | >= 0 | +0.005 ns (estimate, ideal clocks) | `place-48` |
| sustained rate, base | >= 0.80 pixel per cycle | 0.8707 (line gap 176 det_clk cycles) | testbench `workload` |
| size | about 36,000 cells (ceiling 72,000) | 27,420 cells at first synthesis, 48 phases | `synth-48` |
| utilization | 44% within one point at global placement | 44.86% at global placement, 44.92% legalized | `place-48` |
| outline | about 2.2:1, long side east-west | 3,375 x 1,534 um core (2.200:1) | `place-48` |
| pin edges, layers, scan chains | plan's floorplan and scan rules | all items pass | floorplan check |
| port budgets, uncertainty, derates | specification's limits | early sign-off passes | `place-48` early |
| equivalence | placed netlist equal to RTL | proved | `place-48` |
| function | every testbench run passes | 12 of 12 | sign-off `bench` |
| coverage | 90% lines and branches | passes | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control | sign-off `mutants` |
| static IR drop | 3% per rail | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |
| sustained rate, ECO | >= 0.85 pixel per cycle | ECO not started | |

The planned size of about 36,000 cells is out of reach inside the allowed
16 to 48 coefficient phases. The phase count is set to 48, the nearest, and
the measured figure is given above (`runs/trial_synthesis.rst`).

## Status

Closed:

- Specification, interface and review table (`doc/`).
- Whole RTL, reference model, twelve generated cases and the self-checking
  testbench; all runs pass.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan
  insertion and stitching, placement, the floorplan and scan check, and
  equivalence of the placed netlist with the RTL.

Open:

- Clock trees, routing, GDS, the whole sign-off run and the project's own
  post-layout scripts (clock targets, scan shift simulation, four-state run).
- The functional ECO (revision `eco`).
- Everything listed in `signoff/pending`.

## Using it

Needed tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also
says which tool runs each step), OpenROAD and KLayout for pictures, Python 3
and GNU make, with the sky130A PDK at `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the test command: cases up to date, sign-off's lock, design, bench, coverage and mutants, synthesis, equivalence, layout through placement, the floorplan check and early sign-off |
| `make synth` | synthesis at ss (`PHASES=16`, `32` or `48`) |
| `make place` | floorplan, power grid, scan and placement |
| `make sim CASE=workload` | one testbench run in the simulator |
| `python3 model/gen_cases.py` | regenerates the cases in `tests/cases/` |

Documents: `doc/plan.rst` (specification), `doc/interface.rst` (ports,
resets and ordering), `doc/design_review.rst` (review findings and the runs
that cover them), `runs/` (the run table and records).
