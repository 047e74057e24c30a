#!/bin/bash
set -euo pipefail

# a fault is a patch on a copy of the RTL, which the run must then fail
fault=""
if [ $# -eq 2 ] && [ "$1" = "--fault" ]; then
  fault=$(realpath "$2")
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--fault PATCH]" >&2
  exit 2
fi

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

for tool in jq patch verilator; do
  command -v "$tool" > /dev/null || { echo "status_crossing: $tool is not installed"; exit 1; }
done

work=build/checks/status_crossing
if [ -n "$fault" ]; then
  work=build/checks/$(basename "$fault" .patch)
fi
rm -rf "$work"
mkdir -p "$work"

# sources, copied so that a fault can be patched in
mapfile -t files < <(jq -r '.files[], .bench.files[]' designs/dispatch_top.json)
cp --parents "${files[@]}" "$work"
if [ -n "$fault" ]; then
  echo "status_crossing: applying $fault"
  patch -d "$work" -p1 --no-backup-if-mismatch < "$fault"
fi

# The skew cases reach inside dut, so the sign-off bench leaves them out and
# only this build defines SYNCHRONIZER_SKEW.
(cd "$work" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -DSYNCHRONIZER_SKEW --top-module dispatch_tb --Mdir obj -o bench \
  -j "${THREADS:-4}" "${files[@]}" > build.log 2>&1) || { tail -20 "$work/build.log"; echo "STATUS_CROSSING FAIL: the bench does not build"; exit 1; }

# three draws of the late bits
period=$(jq -r '.clocks[0].period_ns' designs/dispatch_top.json)
seconds=$(jq -r '.bench.seconds' designs/dispatch_top.json)
failed=0
for seed in 1 2 3; do
  log=$work/seed$seed.log
  status=0
  timeout "$seconds" "$work/obj/bench" +verilator+seed+$seed +test=bist +period_ns="$period" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" \
     && grep -q 'status crossing cases:' "$log"; then
    echo "seed $seed: $(grep -m1 'status crossing cases:' "$log" | sed 's/^.*status crossing cases: //')"
  else
    grep -m 5 'BENCH FAIL' "$log" || tail -5 "$log"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "STATUS_CROSSING FAIL: $failed of 3 draws failed"
  exit 1
fi
echo "STATUS_CROSSING PASS: 3 draws"
