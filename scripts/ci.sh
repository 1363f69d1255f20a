#!/usr/bin/env bash
# Integration checks, each a step that passes or fails on its own
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 15 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# Generated cases are those of the committed model
step cases python3 model/gen_cases.py --check

# Function: lock, bench, coverage and mutants
step function signoff run signoff/sdl.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Synthesis, then the layout through placement
step synth make synth
step equiv make equiv
step place make place
step floorplan make check-floorplan
step floorplan-rejects make check-floorplan-bad
step floorplan-spares-rejects make check-floorplan-spares-bad
step equiv-place make equiv-place
step early-place make early-place

# The ECO revision: patched copy, function, synthesis and equivalence
step eco-src make eco-src
step eco-function signoff run signoff/sdl_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/eco-function

# Short rows at the minimum gap alone, on the widest dy band, must be
# refused in both revisions
step short-rows-loose-rejects make sim-short-rows-loose-rejects
step eco-short-rows-loose-rejects make eco-sim-short-rows-loose-rejects
step eco-synth make eco-synth
step eco-equiv make eco-equiv

# The 100 MHz grade: synthesis at its clock, equivalence, placement in the
# base's outline with the base's pins, and its early sign-off
step g100-synth make g100-synth
step g100-equiv make g100-equiv
step g100-place make g100-place
step g100-floorplan make g100-floorplan-check
step g100-equiv-place make g100-equiv-place
step g100-early-place make g100-early-place

# The compact derivative: its pin table, placement of the base's netlist
# in its own outline, its floorplan rules beside their bad inputs, and its
# early sign-off
step compact-pins-table make compact-pins-table
step compact-place make compact-place
step compact-floorplan make compact-floorplan-check
step compact-floorplan-rejects make compact-floorplan-check-bad

step compact-equiv-place make compact-equiv-place
step compact-early-place make compact-early-place

# Own checks on the placed netlist and the RTL, each beside its bad input
step scan-shift make scan-shift
step scan-shift-rejects make scan-shift-bad
step xcheck make xcheck
step xcheck-rejects make xcheck-bad
step archive make check-archive
step archive-rejects make check-archive-bad

# The supply grid check on its hand-written cases, since nothing is routed here
step supply-grid-cases make check-supply-grid-cases

echo
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
