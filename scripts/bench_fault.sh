#!/bin/bash
# The top-level bench built from a copy of the sources with a fault patched
# into the RTL, and the named runs of it. It exits 0 only when every run
# passes, so a planted fault is reported when it fails (see planted_fault in
# flow/checks_misc.mk).
#   bash scripts/bench_fault.sh --fault PATCH PLUSARGS...
set -euo pipefail

if [ $# -lt 3 ] || [ "$1" != "--fault" ]; then
  echo "usage: $0 --fault PATCH PLUSARGS..." >&2
  exit 2
fi
fault=$(realpath "$2")
shift 2

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

for tool in jq patch verilator; do
  command -v "$tool" > /dev/null || { echo "bench_fault: $tool is not installed"; exit 1; }
done

work=build/checks/$(basename "$fault" .patch)
rm -rf "$work"
mkdir -p "$work"

mapfile -t files < <(jq -r '.files[], .bench.files[]' designs/dispatch_top.json)
cp --parents "${files[@]}" "$work"
echo "bench_fault: applying $fault"
patch -d "$work" -p1 --no-backup-if-mismatch < "$fault"

(cd "$work" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module dispatch_tb --Mdir obj -o bench \
  -j "${THREADS:-4}" "${files[@]}" > build.log 2>&1) || { tail -20 "$work/build.log"; echo "BENCH_FAULT ERROR: the bench does not build"; exit 3; }

period=$(jq -r '.clocks[0].period_ns' designs/dispatch_top.json)
seconds=$(jq -r '.bench.seconds' designs/dispatch_top.json)
failed=0
for plusargs in "$@"; do
  log=$work/$(echo "$plusargs" | tr -d + | tr ' =' '__').log
  status=0
  # shellcheck disable=SC2086
  timeout "$seconds" "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "$plusargs: pass"
  else
    grep 'BENCH FAIL' "$log" || tail -5 "$log"
    echo "$plusargs: FAIL (exit $status), see $log"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ]
