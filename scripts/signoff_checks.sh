#!/usr/bin/env bash
# The project's own checks on the routed design, beside the sign-off run
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-checks

passed=0
failed=0
open_items=0
failures=""
open_names=""

# A failed step whose misses all stand in signoff/pending is open, not
# failed. The clock check marks a miss of insertion alone with a verdict
# line of its own; any other miss leaves a plain FAIL line and fails.
insertion_only="OPEN: core_clk insertion missed, every other target met"

pending_rows() {
  case $1 in
    clocks|eco-clocks) echo "clock_insertion" ;;
    g100-clocks) echo "g100_clock_insertion" ;;
    *) echo "" ;;
  esac
}

is_pending() {
  local rows
  rows=$(pending_rows "$1")
  [ -n "$rows" ] || return 1
  for row in $rows; do
    grep -q "^$row " signoff/pending || return 1
  done
  grep -qx "$insertion_only" "$2" && ! grep -q '^FAIL: ' "$2"
}

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/signoff-checks/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
  elif is_pending "$name" "build/signoff-checks/$name.log"; then
    open_items=$((open_items + 1))
    open_names="$open_names $name"
    echo "   OPEN (signoff/pending: $(pending_rows "$name")), last lines of build/signoff-checks/$name.log:"
    tail -n 12 "build/signoff-checks/$name.log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL, last lines of build/signoff-checks/$name.log:"
    tail -n 12 "build/signoff-checks/$name.log" | sed 's/^/   | /'
  fi
}

# The sign-off verdicts themselves
verdict() {
  python3 -c "
import json, sys
report = json.load(open('build/signoff/$1/report.json'))
print(report['verdict'])
sys.exit(0 if report['verdict'] == 'PASS' else 1)"
}
step verdict verdict sdl-base
step eco-verdict verdict sdl-eco
step g100-verdict verdict sdl-100
step compact-verdict verdict sdl-compact
step compact-eco-verdict verdict sdl-compact-eco

routed=build/route/6_final.v
step equiv-route make equiv-route
step scan-shift make scan-shift SCAN_NETLIST=$routed
step scan-shift-rejects make scan-shift-bad SCAN_NETLIST=$routed
step archive make check-archive ARCHIVE_NETLIST=$routed
step archive-rejects make check-archive-bad
step xcheck make xcheck
step xcheck-rejects make xcheck-bad
step clocks make check-clocks
step clocks-rejects make check-clocks-bad

# A skew miss fails the clocks step even while the insertion row stands
skew_miss_fails() {
  local log=build/signoff-checks/clocks-skew-miss-run.log
  if CLOCK_SKEW_MAX=0.01 CLOCK_CHECK_REPORT=build/route/reports/clocks_skew_miss.rpt make check-clocks > "$log" 2>&1; then
    echo "the clock check passed a skew limit of 0.01 ns"
    return 1
  fi
  grep -q '^FAIL: ' "$log" || { echo "no FAIL verdict in $log"; return 1; }
  if is_pending clocks "$log"; then
    echo "a skew miss was taken as open"
    return 1
  fi
  if grep -q "^clock_insertion " signoff/pending; then
    echo "a skew miss fails while the clock_insertion row stands"
  else
    echo "a skew miss fails (no clock_insertion row stands)"
  fi
}
step clocks-skew-miss skew_miss_fails
step floorplan make check-floorplan
step floorplan-rejects make check-floorplan-bad
step floorplan-spares-rejects make check-floorplan-spares-bad
# the pins of the routed base against the committed pin table
step pins make g100-pins-check
step pins-rejects make g100-pins-check-bad
step views make views views-check
step views-rejects make views-check-bad

# The ECO revision: its netlist, chains, cell budget, masks, supply grid,
# bound checks and views
eco_routed=build/eco/route/6_final.v
step eco-equiv-route make eco-equiv-route
step eco-count make eco-count
step eco-count-rejects make eco-count-bad
step eco-masks make eco-masks
step eco-masks-rejects make eco-masks-bad
step supply-grid-cases make check-supply-grid-cases
step eco-supply-grid make eco-supply-grid
step eco-supply-grid-rejects make eco-supply-grid-bad
step eco-scan-shift make eco-scan-shift
step eco-archive make check-archive ARCHIVE_NETLIST=$eco_routed DFT_DIR=build/eco/dft
step eco-xcheck make xcheck SIM_DESIGN_FILE=build/eco/design.json DFT_DIR=build/eco/dft
step eco-bench make eco-sim-all
step short-rows-loose-rejects make sim-short-rows-loose-rejects
step eco-short-rows-loose-rejects make eco-sim-short-rows-loose-rejects
step eco-clocks make check-clocks CLOCK_CHECK_DB=build/eco/route/6_final.odb \
  CLOCK_CHECK_REPORT=build/eco/route/reports/clocks.rpt
step eco-views make views-eco

# The 100 MHz grade: its netlist, chains, archive stages, floorplan, clock
# targets and views, whose pins are compared with the base's
g100_routed=build/g100/route/6_final.v
step g100-equiv-route make g100-equiv-route
step g100-scan-shift make scan-shift SCAN_NETLIST=$g100_routed DFT_DIR=build/g100/dft
step g100-archive make check-archive ARCHIVE_NETLIST=$g100_routed DFT_DIR=build/g100/dft
step g100-floorplan make g100-floorplan-check
step g100-clocks make g100-check-clocks
step g100-views make views-g100
step g100-views-rejects make views-g100-bad

# The compact derivative: its netlist, chains, archive stages, floorplan
# rules, clock targets, pins against its own table and views
compact_routed=build/compact/route/6_final.v
step compact-equiv-route make compact-equiv-route
step compact-scan-shift make scan-shift SCAN_NETLIST=$compact_routed DFT_DIR=build/compact/dft
step compact-xcheck make xcheck DFT_DIR=build/compact/dft
step compact-archive make check-archive ARCHIVE_NETLIST=$compact_routed DFT_DIR=build/compact/dft
step compact-floorplan make compact-floorplan-check
step compact-floorplan-rejects make compact-floorplan-check-bad

step compact-clocks make compact-check-clocks
step compact-pins make compact-pins-check
step compact-pins-rejects make compact-pins-check-bad
step compact-views make compact-views
step compact-views-rejects make compact-views-bad

# The compact's ECO in the placement form: its netlist against the patched
# RTL, cell budget, masks, supply grid, chains, archive stages, clock
# targets, pins against the compact's table and views; its RTL benches are
# the ECO revision's (eco-bench above)
ce_routed=build/compact_eco/route/6_final.v
step compact-eco-equiv-route make compact-eco-equiv-route
step compact-eco-count make compact-eco-count
step compact-eco-count-rejects make compact-eco-count-bad
step compact-eco-masks make compact-eco-masks
step compact-eco-masks-rejects make compact-eco-masks-bad
step compact-eco-supply-grid make compact-eco-supply-grid
step compact-eco-supply-grid-rejects make compact-eco-supply-grid-bad
step compact-eco-scan-shift make compact-eco-scan-shift
step compact-eco-archive make check-archive ARCHIVE_NETLIST=$ce_routed DFT_DIR=build/compact_eco/dft
step compact-eco-clocks make compact-eco-check-clocks
step compact-eco-pins make compact-eco-pins-check
step compact-eco-views make compact-eco-views

echo
echo "signoff checks: $passed passed, $open_items open, $failed failed"
if [ "$open_items" -ne 0 ]; then
  echo "open:$open_names"
fi
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
