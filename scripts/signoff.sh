#!/bin/bash
# Every level from its RTL to GDS, the sign-off command on each, and the
# project's own checks. Each step runs even if an earlier one failed.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# layouts
step tile-views make tile-views
step top-place make top-place
step top-final make top-final

# the sign-off command
step tile-signoff signoff run signoff/dispatch_tile.toml
step top-signoff signoff run signoff/dispatch_top.toml

# the project's own checks, each with its planted fault
step lanes make check-lanes
step status-crossing make check-status-crossing
step status-crossing-fault make check-status-crossing-fault
step bench-faults make check-bench-faults
step four-state make check-four-state
step four-state-faults make check-four-state-fault
step vt-tile make check-vt-tile
step vt-top make check-vt-top
step vt-fault make check-vt-fault
step scan-tile make check-scan-tile
step scan-top make check-scan-top
step r8 make check-r8
step r9 make check-r9
step code-mask make check-code-mask
step code-mask-any-state make check-code-mask-any-state
step code-mask-fault make check-code-mask-fault
step flat-timing make check-flat-timing
step flat-timing-fault make check-flat-timing-fault
step flat-ir make check-flat-ir
step flat-ir-fault make check-flat-ir-fault
step floorplan-tile python3 scripts/check_floorplan.py --level tile --database build/tile/place.odb
step floorplan-top make top-ci

echo "signoff: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
