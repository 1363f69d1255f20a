#!/usr/bin/env bash
# Exit 0 when a floorplan check's log fails on the spare rules alone (spare
# kinds, spare reach) and the compact_spare_rules row stands in
# signoff/pending; exit 1 otherwise, an unreadable log included
set -u
cd "$(dirname "$0")/.."
log=${1:?usage: spare_rules_only.sh LOG}
[ -r "$log" ] || { echo "spare_rules_only: no log $log"; exit 1; }
grep -q '^compact_spare_rules ' signoff/pending || exit 1
grep -q '^FAIL: ' "$log" || exit 1
grep -q -E '^FAIL spare (kinds|reach):' "$log" || exit 1
if grep -E '^FAIL ' "$log" | grep -q -v -E '^FAIL spare (kinds|reach):'; then
  exit 1
fi
exit 0
