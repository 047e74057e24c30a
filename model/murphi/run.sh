#!/bin/sh

set -u

top=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$top/model/murphi
out=$top/build/murphi
mkdir -p "$out"
failures=0

# usage: check NAME MODEL EXPECT PATTERN [CONSTANT=VALUE ...]
# EXPECT is pass or fail; a failing run must print PATTERN
check() {
    name=$1
    model=$2
    expect=$3
    pattern=$4
    shift 4

    cp "$source_dir/$model.m" "$out/$name.m"
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        sed "s/^  $constant : [0-9]*;/  $constant : $value;/" "$out/$name.m" > "$out/$name.tmp"
        mv "$out/$name.tmp" "$out/$name.m"
        if ! grep -q "^  $constant : $value;" "$out/$name.m"; then
            echo "$name: cannot set $constant"
            failures=$((failures + 1))
            return
        fi
    done

    # the message model has no clock rule, so a stuck state is a deadlock
    deadlock=off
    if [ "$model" = message ]; then
        deadlock=stuck
    fi

    if ! rumur --quiet --threads 4 --deadlock-detection $deadlock \
            --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
        echo "$name: rumur failed, see $out/$name.rumur.log"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        echo "$name: compile failed, see $out/$name.cc.log"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    "$out/$name" > "$out/$name.log" 2>&1
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -n 1 | cut -d' ' -f1)

    if grep -q 'No error found' "$out/$name.log"; then
        result=pass
    elif grep -q 'error(s) found' "$out/$name.log" && grep -q "$pattern" "$out/$name.log"; then
        result=fail
    else
        result=broken
    fi

    printf '%-24s expected %-4s got %-6s %9s states %5s s\n' "$name" "$expect" "$result" "${states:-?}" "$seconds"
    if [ "$result" != "$expect" ]; then
        failures=$((failures + 1))
    fi
}

full="HELD_AT_START=2 MESSAGES=5 LANES=3 STEP_CHOICES=8"

# message protocol
check message message pass ''
check message_fault1 message fail 'order:' FAULT=1
check message_fault2 message fail 'ownership:' FAULT=2

# dispatch pipeline at the smallest size
check pipeline pipeline pass ''
check pipeline_fault2 pipeline fail 'liveness property' FAULT=2
check pipeline_fault3 pipeline fail 'ownership:' FAULT=3
check pipeline_fault4 pipeline fail 'order:' FAULT=4
check pipeline_fault5 pipeline fail 'ownership\|grant write drops' FAULT=5

# dispatch pipeline with both ways held at the start
check pipeline_full pipeline pass '' $full
check pipeline_full_fault1 pipeline fail 'order:' FAULT=1 $full
check pipeline_full_fault2 pipeline fail 'liveness property' FAULT=2 $full
check pipeline_full_fault3 pipeline fail 'ownership:' FAULT=3 $full
check pipeline_full_fault4 pipeline fail 'order:' FAULT=4 $full
check pipeline_full_fault5 pipeline fail 'ownership\|grant write drops' FAULT=5 $full

# dispatch pipeline from empty with three lanes and five messages
check pipeline_large pipeline pass '' MESSAGES=5 LANES=3 STEP_CHOICES=8

# every reachability point must be reached
for point in 1 2 3 4 5; do
    check pipeline_reach$point pipeline fail 'reach:' REACH=$point
done
check pipeline_full_reach6 pipeline fail 'reach:' REACH=6 $full

if [ $failures -ne 0 ]; then
    echo "murphi: $failures run(s) not as expected"
    exit 1
fi
echo "murphi: all runs as expected"
