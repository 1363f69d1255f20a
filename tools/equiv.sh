#!/bin/sh
# Proves a netlist equal to the RTL. Usage: tools/equiv.sh SYNTH_DIR [NETLIST [WORK]]
# SYNTH_DIR holds sdl_top.v, reference.v(.boxes) and stages/ from tools/synth.tcl;
# NETLIST defaults to its sdl_top.v, WORK to SYNTH_DIR/equiv.
# EQUIV names the checker with its job flag, MACROS the folder of the SRAM
# Liberty copies; the exit code is the checker's.
set -eu

synth=$(cd "$1" && pwd -P)
netlist=$(cd "$(dirname "${2:-$1/sdl_top.v}")" && pwd -P)/$(basename "${2:-$1/sdl_top.v}")
kit=$PDK_ROOT/sky130A/libs.ref

# The checker takes no path through a link and no input in its own folder
work=${3:-$synth/equiv}
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
cp "$netlist" "$work/in/sdl_top.v"
cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/in/"
cp -r "$synth/stages" "$work/in/stages"

libs="'$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib'"
for lib in "$(cd "$MACROS" && pwd -P)"/*.lib; do
  libs="$libs, '$lib'"
done

# The two clocks are asynchronous, so the checker's glitch and crossing rules
# stay off and the crossings check covers them. Only scan_en is held.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/sdl_top.v', 'in/reference.v.boxes']
verilog_design1_top: 'sdl_top'
verilog_design2_top: 'sdl_top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'det_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 3600
report_json: report.json
log_file: equiv.log
JOB

cd "$work"
status=0
$EQUIV job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence exit code $status"
exit $status
