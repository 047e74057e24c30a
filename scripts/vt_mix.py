#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

SLVT_PERCENT_MAX = 25.0
FLAVOURS = {"SL": "SLVT", "R": "RVT", "L": "LVT"}
LEVEL_DATABASES = ("final.odb", "place.odb")

DUMP = r"""
if {$::env(VT_DATABASE) ne ""} {
  read_db $::env(VT_DATABASE)
} else {
  source $::env(VT_KIT)
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $::env(VT_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(VT_NETLIST)
  link_design $::env(VT_TOP)
}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}
set out [open $::env(VT_OUTPUT) w]
dict for {key count} $counts {
  puts $out "$key $count"
}
close $out
"""


def masters(database, netlist, top, lefs):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    output = script.name + ".txt"
    env = dict(os.environ, VT_DATABASE=database or "", VT_NETLIST=netlist or "", VT_TOP=top or "",
               VT_LEFS=" ".join(lefs), VT_KIT=os.path.abspath("flow/lib/kit.tcl"), VT_OUTPUT=output)
    run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script.name],
                         env=env, capture_output=True, text=True)
    os.unlink(script.name)
    if run.returncode != 0 or not os.path.exists(output):
        sys.exit(f"vt_mix: openroad failed on {database or netlist}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    counts = []
    with open(output) as stream:
        for line in stream:
            name, kind, count = line.split()
            counts.append((name, kind, int(count)))
    os.unlink(output)
    return counts


def newest_database(level):
    found = [os.path.join("build", level, name) for name in LEVEL_DATABASES]
    found = [path for path in found if os.path.exists(path)]
    if not found:
        sys.exit(f"vt_mix: no database of the {level} level ({', '.join(LEVEL_DATABASES)} under build/{level})")
    return max(found, key=os.path.getmtime)


def physical_group(name, kind):
    if kind == "CORE_WELLTAP":
        return "taps"
    if kind.startswith("ENDCAP"):
        return "end caps"
    return "decaps" if name.startswith("DECAP") else "fillers"


def listing(tally):
    return ", ".join(f"{name} {count:,}" for name, count in sorted(tally.items()))


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of one level")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--level", choices=["tile", "top"], help="the newer of its final and placed database")
    source.add_argument("--database", help="an OpenROAD database")
    source.add_argument("--netlist", help="a Verilog netlist, read with the kit's LEF")
    parser.add_argument("--top", help="top module of --netlist")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for --netlist (macros)")
    parser.add_argument("--limit-percent", type=float, default=SLVT_PERCENT_MAX)
    args = parser.parse_args()
    if args.netlist and not args.top:
        parser.error("--netlist needs --top")
    args.database = args.database and os.path.abspath(args.database)
    args.netlist = args.netlist and os.path.abspath(args.netlist)
    args.lef = [os.path.abspath(lef) for lef in args.lef]
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    database = newest_database(args.level) if args.level else args.database
    print(f"vt_mix: {database or args.netlist}")

    # cells by flavour
    # Taps, fillers, decaps and end caps are physical only and not counted.
    # Macros and hardened tiles are listed but not counted either, because
    # their cells belong to their own level.
    flavours = {flavour: 0 for flavour in FLAVOURS}
    physical, blocks, unknown = {}, {}, {}
    for name, kind, count in masters(database, args.netlist, args.top, args.lef):
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
        if kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
            group = physical_group(name, kind)
            physical[group] = physical.get(group, 0) + count
        elif kind.startswith("BLOCK"):
            blocks[name] = blocks.get(name, 0) + count
        elif match and match.group(1) in flavours:
            flavours[match.group(1)] += count
        else:
            unknown[name] = unknown.get(name, 0) + count

    total = sum(flavours.values()) + sum(unknown.values())
    for flavour, label in FLAVOURS.items():
        share = 100.0 * flavours[flavour] / max(total, 1)
        print(f"{label} {flavours[flavour]:,} ({share:.1f}%)")
    print(f"cells counted {total:,}")
    print(f"excluded as physical only: {sum(physical.values()):,} ({listing(physical) or 'none'})")
    print(f"excluded as blocks: {sum(blocks.values()):,} ({listing(blocks) or 'none'})")

    failures = 0
    if unknown:
        print(f"FAIL threshold suffix: {sum(unknown.values()):,} cells without one ({listing(unknown)})")
        failures += 1
    if total == 0:
        print("FAIL slvt share: no cells to count")
        sys.exit(1)
    share = 100.0 * flavours["SL"] / total
    ok = share <= args.limit_percent
    print(f"{'pass' if ok else 'FAIL'} slvt share: {share:.1f}%, {flavours['SL']:,} of {total:,} cells"
          f" (at most {args.limit_percent:.1f}%)")
    failures += not ok
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
