#!/bin/bash
set -uo pipefail

usage() {
  echo "usage: $0 (--top-netlist FILE (--top-spef FILE | --no-top-spef) | --placed-database ODB)" >&2
  echo "       [--tile-netlist FILE] [--tile-spef FILE] [--copy-spef INDEX FILE]" >&2
  echo "       [--clocks propagated|ideal] [--corners LIST] [--modes LIST] [--out DIR]" >&2
  exit 2
}

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

top_netlist=""
top_spef=""
top_spef_given=0
placed=""
tile_netlist=build/tile/final.v
tile_spef=build/tile/final.spef
declare -A copy_spef
clocks=propagated
corners="slow fast"
modes="func shift mbist"
out=build/checks_flat/timing
while [ $# -gt 0 ]; do
  case "$1" in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; top_spef_given=1; shift 2 ;;
    --no-top-spef) top_spef=""; top_spef_given=1; shift ;;
    --placed-database) placed=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --tile-spef) tile_spef=$2; shift 2 ;;
    --copy-spef) copy_spef[$2]=$3; shift 3 ;;
    --clocks) clocks=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
case "$clocks" in
  propagated|ideal) ;;
  *) usage ;;
esac
for tool in sta openroad; do
  command -v "$tool" > /dev/null || { echo "FLAT FAIL $tool is not installed"; exit 1; }
done
mkdir -p "$out"

# A placed top has no netlist or parasitics file yet, so both are written from its
# database, the parasitics estimated from placement as the top flow does.
if [ -n "$placed" ]; then
  if [ ! -s "$placed" ]; then
    echo "FLAT FAIL input missing: $placed"
    exit 1
  fi
  top_netlist=$out/top.v
  top_spef=$out/top.spef
  top_spef_given=1
  {
    echo "source flow/lib/kit.tcl"
    echo "read_db $placed"
    echo "foreach lib \$kit_libs(slow) { read_liberty \$lib }"
    echo "foreach master {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} { read_liberty \$kit_home/lib/NLDM/\$master.lib }"
    echo "read_liberty build/tile/views/dispatch_tile_slow.lib"
    echo "source \$kit_layer_rc"
    echo "source flow/top/clock.tcl"
    echo "read_sdc sdc/dispatch_top_func.sdc"
    echo "estimate_parasitics -placement -spef_file $top_spef"
    echo "write_verilog $top_netlist"
  } > "$out/estimate.tcl"
  rm -f "$top_netlist" "$top_spef"
  openroad -exit -no_init -no_splash -threads 1 "$out/estimate.tcl" > "$out/estimate.log" 2>&1
  if [ ! -s "$top_netlist" ] || [ ! -s "$top_spef" ]; then
    echo "FLAT FAIL the placed top's netlist or parasitics were not written (log in $out/estimate.log)"
    exit 1
  fi
fi
if [ -z "$top_netlist" ] || [ $top_spef_given -eq 0 ]; then
  usage
fi

# inputs
tile_spefs=()
for copy in 0 1 2 3 4 5 6 7; do
  tile_spefs+=("${copy_spef[$copy]:-$tile_spef}")
done
inputs=("$top_netlist" "$tile_netlist" "${tile_spefs[@]}")
if [ -n "$top_spef" ]; then
  inputs+=("$top_spef")
fi
for mode in $modes; do
  inputs+=("sdc/dispatch_top_$mode.sdc")
done
missing=0
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "FLAT FAIL input missing: $file"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  exit 1
fi

echo "flat timing: top $top_netlist with ${top_spef:-no top parasitics}, tile $tile_netlist, clocks $clocks"
for copy in "${!copy_spef[@]}"; do
  echo "flat timing: u_tile_$copy takes ${copy_spef[$copy]}"
done

# one session for each corner and mode
# A session held about 5 GB with ideal clocks and 14 GB with propagated ones on the
# placed top, so by default two or one of them run at once.
if [ "$clocks" = ideal ]; then
  jobs_max=${FLAT_JOBS:-2}
else
  jobs_max=${FLAT_JOBS:-1}
fi
for corner in $corners; do
  for mode in $modes; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
      wait -n
    done
    rm -f "$out/$corner.$mode".*
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_CLOCKS=$clocks FLAT_REPORT_DIR=$out \
      FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef FLAT_TILE_NETLIST=$tile_netlist \
      FLAT_TILE_SPEFS="${tile_spefs[*]}" FLAT_SDC=sdc/dispatch_top_$mode.sdc \
      sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/$corner.$mode.log" 2>&1 &
  done
done
wait

# results
status=0
printf "%-6s %-6s %12s %9s %12s %9s\n" corner mode "setup (ps)" failing "hold (ps)" failing
for corner in $corners; do
  for mode in $modes; do
    log=$out/$corner.$mode.log
    setup=$(grep "^FLAT $corner $mode setup " "$log")
    hold=$(grep "^FLAT $corner $mode hold " "$log")
    unannotated=$(grep "^FLAT $corner $mode unannotated " "$log" | awk '{print $5}')
    if [ -z "$setup" ] || [ -z "$hold" ] || [ -z "$unannotated" ]; then
      echo "FLAT FAIL $corner $mode: the session stopped (log in $log)"
      grep -m 3 "^Error" "$log"
      status=1
      continue
    fi
    printf "%-6s %-6s %12s %9s %12s %9s\n" "$corner" "$mode" \
      "$(echo "$setup" | awk '{print $5}')" "$(echo "$setup" | awk '{print $7}')" \
      "$(echo "$hold" | awk '{print $5}')" "$(echo "$hold" | awk '{print $7}')"
    for line in "$setup" "$hold"; do
      slack=$(echo "$line" | awk '{print $5}')
      if [ "$slack" = "none:" ] || awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
        echo "${line/#FLAT /FLAT FAIL }"
        status=1
      fi
    done
    # A routed top must be annotated throughout. The placed top's estimate leaves out
    # clock nets, which ideal clocks do not need.
    if [ "$unannotated" = "unknown" ] || { [ "$clocks" = propagated ] && [ "$unannotated" != 0 ]; }; then
      echo "FLAT FAIL $corner $mode: $unannotated drivers without parasitics (list in $out/$corner.$mode.annotation.rpt)"
      status=1
    elif [ "$unannotated" != 0 ]; then
      echo "flat timing: $corner $mode has $unannotated drivers without parasitics, allowed with ideal clocks"
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "FLAT PASS"
else
  echo "FLAT FAIL"
fi
exit $status
