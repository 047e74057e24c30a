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

for tool in jq patch yosys iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "four_state: $tool is not installed"; exit 1; }
done

work=build/checks/four_state
if [ -n "$fault" ]; then
  work=build/checks/$(basename "$fault" .patch)
fi
rm -rf "$work"
mkdir -p "$work/src"

# sources, copied so that a fault can be patched in
mapfile -t files < <(jq -r '.files[]' designs/dispatch_top.json)
models=(model/fakeram7_64x256.sv model/fakeram7_256x32.sv model/fakeram_256x64.sv)
for file in "${files[@]}" "${models[@]}"; do
  mkdir -p "$work/src/$(dirname "$file")"
  cp "$file" "$work/src/$file"
done
if [ -n "$fault" ]; then
  echo "four_state: applying $fault"
  patch -d "$work/src" -p1 --no-backup-if-mismatch < "$fault"
fi

# elaboration
# Icarus stops on parts of the RTL (the scoreboard's arrays of structures),
# so yosys elaborates the design and writes it back as plain Verilog
# processes, without optimisation. Initial values are removed, so that every
# register starts unknown. The SRAMs stay black boxes for their models, and
# the clock gate for the testbench's own copy, which checks its enable.
blackboxes="--blackboxed-module clock_gate --blackboxed-module fakeram7_64x256 --blackboxed-module fakeram7_256x32 --blackboxed-module fakeram_256x64"
{
  echo "read_slang --top dispatch_top --keep-hierarchy $blackboxes ${files[*]/#/$work/src/} ${models[*]/#/$work/src/}"
  echo "setattr -unset init"
  echo "hierarchy -check -top dispatch_top"
  echo "proc"
  echo "write_verilog -noattr $work/dispatch_top_processes.v"
} > "$work/elaborate.ys"
yosys -q -l "$work/elaborate.log" "$work/elaborate.ys"

# simulation
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tb/four_state_tb.sv "$work/dispatch_top_processes.v" "${models[@]/#/$work/src/}"
vvp -n "$work/four_state.vvp" ${TCK_PHASE_NS:+"+tck_phase_ns=$TCK_PHASE_NS"} | tee "$work/four_state.log"

grep -q '^FOUR_STATE PASS' "$work/four_state.log"
