#!/bin/bash
set -uo pipefail

# a fault is a patch on a copy of the RTL, which the proof must then reject
fault=""
if [ $# -eq 2 ] && [ "$1" = "--fault" ]; then
  fault=$(realpath "$2")
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--fault PATCH]" >&2
  exit 2
fi

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

for tool in yosys patch; do
  command -v "$tool" > /dev/null || { echo "CODE_MASK FAIL $tool is not installed"; exit 1; }
done

work=build/checks_flat/code_mask
if [ -n "$fault" ]; then
  work=build/checks_flat/$(basename "$fault" .patch)
fi
rm -rf "$work"
mkdir -p "$work/src"

sources=(rtl/amdu_pkg.sv rtl/sync_ff.sv rtl/test_ctrl.sv tests/formal/code_mask_reset.sv)
for file in "${sources[@]}"; do
  mkdir -p "$work/src/$(dirname "$file")"
  cp "$file" "$work/src/$file"
done
if [ -n "$fault" ]; then
  echo "code_mask: applying $fault"
  patch -d "$work/src" -p1 --no-backup-if-mismatch < "$fault" || { echo "CODE_MASK FAIL the patch does not apply"; exit 1; }
fi

# proofs
# Both are k-induction, so a pass holds for every cycle, and the base case
# starts from a free state of every flip-flop but the wrapper's cycle count.
# any_state judges every cycle from the second on, as the written reason of
# the multicycle paths puts it. settled judges from the fifth on, once
# test_mode has been 0 at three edges and so has passed test_ctrl's
# synchronizer and its change detector.
status=0
for proof in ${CODE_MASK_PROOFS:-any_state:1 settled:4}; do
  name=${proof%%:*}
  first=${proof##*:}
  {
    echo "read_slang -G FIRST_JUDGED=$first --top code_mask_reset ${sources[*]/#/$work/src/}"
    echo "hierarchy -check -top code_mask_reset"
    echo "proc"
    echo "flatten"
    echo "opt_clean"
    echo "dffunmap"
    echo "sat -tempinduct -prove property_holds 1 -set test_mode 0 -set-init cycle 0 -maxsteps 40 -show-inputs -show-regs -show code_mask,core_reset_n,tile_reset_n,property_holds -dump_vcd $work/$name.vcd"
  } > "$work/$name.ys"
  yosys -q -l "$work/$name.log" "$work/$name.ys" > /dev/null 2>&1
  rc=$?

  if [ $rc -eq 0 ] && grep -q "Induction step proven: SUCCESS!" "$work/$name.log"; then
    steps=$(grep -c "^\*\* Trying induction with length" "$work/$name.log")
    echo "CODE_MASK PASS $name: proven by induction of length $steps"
  elif grep -q "model found for base case: FAIL!" "$work/$name.log"; then
    echo "CODE_MASK FAIL $name: counterexample (trace in $work/$name.vcd)"
    sed -n '/model found for base case: FAIL!/,$p' "$work/$name.log" | grep -E '^ +(init|[0-9]+|Time|----)'
    status=1
  else
    echo "CODE_MASK FAIL $name: not proven (yosys status $rc, log in $work/$name.log)"
    grep -m 3 -E "ERROR|Reached maximum" "$work/$name.log"
    status=1
  fi
done

exit $status
