#!/bin/bash
# Landing checks. Each step runs even if an earlier one failed, so that the
# summary line shows every result.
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

verdict_ok() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step top-function verdict_ok build/ci/top_function.log \
  signoff run signoff/dispatch_top.toml --only lock,design,bench,coverage,mutants -j 12
step top-lanes make check-lanes
step top-status-crossing make check-status-crossing
step top-bench-faults make check-bench-faults
step tile-function verdict_ok build/ci/tile_function.log \
  signoff run signoff/dispatch_tile.toml --only lock,design
step tile-place make tile-place
step tile-early verdict_ok build/ci/tile_early.log \
  signoff run signoff/dispatch_tile.toml --early build/tile/gplace.odb
step top-synth make top-synth
step top-early verdict_ok build/ci/top_early.log \
  signoff run signoff/dispatch_top.toml --early build/top/synth.v
step tile-floorplan python3 scripts/check_floorplan.py --level tile --database build/tile/place.odb

# the same check on a copy of the placed tile with planted faults must fail on each
planted_faults_found() {
  local log=build/ci/tile_floorplan_fault.log
  python3 scripts/check_floorplan.py --level tile --database build/tile/place.odb \
    --fault tests/cases/tile_floorplan_fault.tcl > "$log" 2>&1 && return 1
  cat "$log"
  local item
  for item in "keep-outs" "pins" "chain 0 mask"; do
    grep -q "^FAIL $item:" "$log" || { echo "planted fault not found: $item"; return 1; }
  done
}
step tile-floorplan-faults planted_faults_found

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
