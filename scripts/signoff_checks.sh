#!/usr/bin/env bash
# The project's own checks on the routed design, beside the sign-off run
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-checks

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/signoff-checks/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL, last lines of build/signoff-checks/$name.log:"
    tail -n 12 "build/signoff-checks/$name.log" | sed 's/^/   | /'
  fi
}

# The sign-off verdict itself
step verdict python3 -c "
import json, sys
report = json.load(open('build/signoff/sdl-base/report.json'))
print(report['verdict'])
sys.exit(0 if report['verdict'] == 'PASS' else 1)"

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
step floorplan make check-floorplan
step floorplan-rejects make check-floorplan-bad
step views make views views-check
step views-rejects make views-check-bad

echo
echo "signoff checks: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
