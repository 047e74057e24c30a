#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

usage: check_floorplan.py --level top|tile [--database FILE] [--fault TCL]

--fault sources a Tcl file on the database before it is read, so that a
known-bad layout can be shown to fail.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from fnmatch import fnmatchcase

DUMP = r"""
source $::env(FLOW_SETUP)
read_db $::env(CHECK_DATABASE)
if {$::env(CHECK_FAULT) ne ""} {
  source $::env(CHECK_FAULT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box {rect} {
  global dbu
  return [format {[%.4f, %.4f, %.4f, %.4f]} [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}
proc quote {text} {
  return "\"[string trim [regsub -all {\s+} [string map {\\ {} \" {}} $text] { }]]\""
}
proc net_of {term} {
  set net [$term getNet]
  return [expr {$net eq "NULL" ? "null" : [quote [$net getName]]}]
}
set out [open $::env(CHECK_OUTPUT) w]
puts $out "\{\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"
set settings {}
foreach name {routing_layers_signal routing_top_layer routing_layers_clock place_density spine_height edge_band core_utilization
              sram_channel_halo scan_chain_count scan_code_patterns scan_chains} {
  if {[info exists $name]} {
    lappend settings "[quote $name]: [quote [set $name]]"
  }
}
if {[info exists scan_chains]} {
  lappend settings "\"tile_code_patterns\": [quote [lindex $scan_chains 0 3]]"
}
puts $out "\"settings\": \{[join $settings {, }]\},"
set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}
puts $out "\"rows\": \[[join $rows {, }]\],"
set insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins "[quote [[$iterm getMTerm] getName]]: [net_of $iterm]"
    }
  }
  lappend insts "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]],\
 \"type\": [quote [$master getType]], \"box\": [box [$inst getBBox]], \"orient\": [quote [$inst getOrient]],\
 \"status\": [quote [$inst getPlacementStatus]], \"pins\": \{[join $pins {, }]\}\}"
}
puts $out "\"insts\": \[[join $insts ",\n"]\],"
set ports {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes "\[[quote [[$shape getTechLayer] getName]], [box $shape]\]"
    }
  }
  lappend ports "\{\"name\": [quote [$bterm getName]], \"net\": [net_of $bterm], \"sig\": [quote [$bterm getSigType]],\
 \"shapes\": \[[join $shapes {, }]\]\}"
}
puts $out "\"ports\": \[[join $ports ",\n"]\]\}"
close $out
"""

WEST_EAST = {"M4", "M6"}
NORTH_SOUTH = {"M7"}
TOP_SIDES = [
    ("msg_in_", "west"), ("nbr_in_", "west"), ("reply_out_", "east"), ("nbr_out_", "east"),
    ("mem_", "north"), ("axil_", "south"), ("ijtag_", "south"), ("scan_", "south"),
    ("test_mode", "south"), ("core_clk", "south"), ("ctl_clk", "south"), ("tck", "south"),
    ("core_rst_n", "south"), ("ctl_rst_n", "south"), ("lock_key", "south"),
]
PIN_GRID = 0.144
SRAM_ROW = ["queue", "ucode0", "ucode1", "handler", "lock0", "lock1", "lock2", "lock3", "ucode2", "ucode3", "reply"]
CHANNEL_MAX = 10.0
PIN_EDGE_ROOM = 5.0
SPINE_UTILIZATION_MAX = 0.70
TILE_UTILIZATION = (0.55, 0.65)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def dump(database, setup, fault):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    output = script.name + ".json"
    env = dict(os.environ, FLOW_SETUP=setup, CHECK_DATABASE=database, CHECK_FAULT=fault or "", CHECK_OUTPUT=output)
    run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script.name], env=env, capture_output=True, text=True)
    os.unlink(script.name)
    if run.returncode != 0 or not os.path.exists(output):
        sys.exit(f"check_floorplan: openroad failed on {database}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    with open(output) as stream:
        data = json.load(stream)
    os.unlink(output)
    return data


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(box, die):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def top_layer(spec):
    return spec.split("-")[-1]


def cells(data):
    return [i for i in data["insts"] if i["type"].startswith("CORE") or i["type"] == "NONE"]


def chains(data, count, report):
    """Follows each chain from its scan_in port through SI, lockup and tile pins to scan_out.

    Buffers and inverters that placement put on the chain are passed through."""
    readers = {}
    for inst in data["insts"]:
        for pin, net in inst["pins"].items():
            if net and (pin in ("SI", "D", "A") or pin.startswith("scan_in[")):
                readers.setdefault(net, []).append((inst, pin))
    ports = {p["name"]: p for p in data["ports"]}

    def hop(net, end):
        found, frontier, seen = [], [net], set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net == end:
                found.append((None, "port"))
            for inst, pin in readers.get(net, []):
                master = inst["master"]
                if pin == "SI" or pin.startswith("scan_in[") or pin == "D" and master.startswith("DLL") \
                        or pin == "A" and master.startswith("NOR2") and inst["name"].endswith("_mask"):
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and "Y" in inst["pins"]:
                    frontier.append(inst["pins"]["Y"])
        return found

    lengths, seen = [], set()
    for chain in range(count):
        net = ports[f"scan_in[{chain}]"]["net"]
        end = ports[f"scan_out[{chain}]"]["net"]
        flops, tiles, reached = [], [], False
        while net is not None:
            steps = hop(net, end)
            if steps == [(None, "port")]:
                reached = True
                break
            steps = [step for step in steps if step[0] is not None]
            if len(steps) != 1:
                break
            inst, pin = steps[0]
            if pin == "SI":
                flops.append(inst["name"])
                net = inst["pins"].get("QN")
            elif pin.startswith("scan_in["):
                tiles.append(inst["name"])
                net = inst["pins"].get("scan_out" + pin[len("scan_in"):])
            elif pin == "A":
                net = inst["pins"].get("Y")
            else:
                net = inst["pins"].get("Q")
        report.check(f"chain {chain}", reached and len(tiles) <= 1,
                     f"{len(flops)} flops{' and ' + tiles[0] if tiles else ''}, "
                     f"{'reaches' if reached else 'does not reach'} scan_out[{chain}]")
        seen.update(flops)
        lengths.append((flops, tiles))
    scan = [i["name"] for i in data["insts"] if "SI" in i["pins"]]
    missing = [name for name in scan if name not in seen]
    report.check("chains cover the scan flops", not missing, f"{len(scan) - len(missing)} of {len(scan)} on a chain")
    return lengths


def check_top(data, args, report):
    die, settings = data["die"], data["settings"]
    tiles = sorted((i for i in data["insts"] if i["master"] == "dispatch_tile"), key=lambda i: i["name"])
    srams = [i for i in data["insts"] if i["type"] == "BLOCK" and i["master"] != "dispatch_tile"]
    tile_width = tiles[0]["box"][2] - tiles[0]["box"][0]
    tile_height = tiles[0]["box"][3] - tiles[0]["box"][1]
    band = float(settings["edge_band"])
    spine = (band + tile_height, band + tile_height + float(settings["spine_height"]))

    # outline and channels
    # Each column starts on the grid that the tile's pin layers' tracks share (M3 and M5).
    columns = [0.0]
    for _ in range(3):
        columns.append(math.ceil((columns[-1] + tile_width) / PIN_GRID - 1e-6) * PIN_GRID)
    height = 2 * (band + tile_height) + float(settings["spine_height"])
    report.check("die", abs(die[2] - columns[-1] - tile_width) < 0.01 and abs(die[3] - height) < 0.01,
                 f"{die[2]:.2f} x {die[3]:.2f} um for tiles of {tile_width:.2f} x {tile_height:.2f}")
    for row, (y, orient) in enumerate([(spine[1], "R0"), (band, "MX")]):
        members = sorted((t for t in tiles if abs(t["box"][1] - y) < 0.01), key=lambda t: t["box"][0])
        gaps = [b["box"][0] - a["box"][2] for a, b in zip(members, members[1:])]
        gaps += [members[0]["box"][0] - die[0], die[2] - members[-1]["box"][2]] if members else []
        report.check(f"tile row {'north' if row == 0 else 'south'}",
                     len(members) == 4 and max(gaps) <= CHANNEL_MAX and all(t["orient"] == orient for t in members),
                     f"{len(members)} tiles, {orient}, widest channel {max(gaps, default=0):.2f} um")
    for tile in tiles:
        number = int(tile["name"].rsplit("_", 1)[1])
        expected = columns[number // 2]
        report.check(f"{tile['name']} column", abs(tile["box"][0] - expected) < 0.01 and tile["status"] == "FIRM",
                     f"x {tile['box'][0]:.2f}, {tile['status']}")

    # srams: one row, data-flow order, pin edges facing their own channels
    roles = {}
    for sram in srams:
        name = sram["name"]
        if "u_queue" in name:
            roles["queue"] = sram
        elif "u_egress" in name:
            roles["reply"] = sram
        elif "u_handler_table" in name:
            roles["handler"] = sram
        elif "u_fetch_" in name:
            roles["ucode" + name.split("u_fetch_")[1][0]] = sram
        elif "g_bank[" in name:
            roles["lock" + name.split("g_bank[")[1][0]] = sram
    report.check("srams", sorted(roles) == sorted(SRAM_ROW) and len(srams) == len(SRAM_ROW),
                 f"{len(srams)} placed, roles {','.join(sorted(roles))}")
    row = [roles[r] for r in SRAM_ROW if r in roles]
    order = [s["box"][0] for s in row]
    middle = (spine[0] + spine[1]) / 2
    centred = all(abs((s["box"][1] + s["box"][3]) / 2 - middle) < 1.5 for s in row)
    report.check("sram row", order == sorted(order) and centred, "data-flow order west to east, centred in the spine")
    for copy in range(4):
        sram = roles.get(f"ucode{copy}")
        inside = sram and sram["box"][0] >= copy * tile_width - 0.01 and sram["box"][2] <= (copy + 1) * tile_width + 0.01
        report.check(f"microcode copy {copy}", bool(inside), f"in tile column {copy}")
    for index, sram in enumerate(row):
        west = sram["box"][0] + sram["box"][2] < die[2]
        orient = "R0" if west else "MY"
        if west:
            room = sram["box"][0] - (row[index - 1]["box"][2] if index else die[0])
        else:
            room = (row[index + 1]["box"][0] if index + 1 < len(row) else die[2]) - sram["box"][2]
        report.check(f"{SRAM_ROW[index]} pin edge", sram["orient"] == orient and room >= PIN_EDGE_ROOM and sram["status"] == "FIRM",
                     f"{sram['orient']}, facing {'west' if orient == 'R0' else 'east'} onto {room:.2f} um")
    gaps = [b["box"][0] - a["box"][2] for a, b in zip(row, row[1:])]
    report.check("sram channels", max(gaps, default=0) <= CHANNEL_MAX, f"widest {max(gaps, default=0):.2f} um")

    # keep-outs and utilization
    halo_x, halo_y = (float(v) for v in settings["sram_channel_halo"].split())
    keepouts = [[m["box"][0] - halo_x, m["box"][1] - halo_y, m["box"][2] + halo_x, m["box"][3] + halo_y]
                for m in tiles + srams]
    std = cells(data)
    intruders = [c["name"] for c in std if any(overlap(c["box"], k) for k in keepouts)]
    report.check("keep-outs", not intruders, f"{len(intruders)} cells inside a macro halo" + (f", first {intruders[0]}" if intruders else ""))
    outside = [c["name"] for c in std if c["box"][1] < spine[0] - 0.01 or c["box"][3] > spine[1] + 0.01]
    report.check("cells in the spine", not outside, f"{len(outside)} outside")
    free = sum(area(r) for r in data["rows"] if r[1] >= spine[0] - 0.01 and r[3] <= spine[1] + 0.01)
    used = sum(area(c["box"]) for c in std)
    report.check("spine utilization", used / free <= SPINE_UTILIZATION_MAX,
                 f"{100 * used / free:.1f}% of {free:.0f} um2 of rows (at most {100 * SPINE_UTILIZATION_MAX:.0f}%)")

    # pins
    signal = [p for p in data["ports"] if p["sig"] not in ("POWER", "GROUND")]
    for prefix, side in TOP_SIDES:
        group = [p for p in signal if p["name"].startswith(prefix)]
        wrong = [p["name"] for p in group if not p["shapes"] or side_of(p["shapes"][0][1], die) != side
                 or p["shapes"][0][0] not in (WEST_EAST if side in ("west", "east") else NORTH_SOUTH)
                 or side in ("west", "east") and not spine[0] <= p["shapes"][0][1][1] <= spine[1]]
        report.check(f"pins {prefix}*", group and not wrong, f"{len(group)} on the {side} edge" + (f", {len(wrong)} not, first {wrong[0]}" if wrong else ""))
    clock = next(p for p in signal if p["name"] == "core_clk")
    x = (clock["shapes"][0][1][0] + clock["shapes"][0][1][2]) / 2
    report.check("core_clk entry", abs(x - die[2] / 2) < 1.0, f"x {x:.2f} um")
    supply = [p for p in data["ports"] if p["sig"] in ("POWER", "GROUND")]
    layers = {s[0] for p in supply for s in p["shapes"]}
    report.check("supply pins", supply and layers == {"M9"}, f"{sum(len(p['shapes']) for p in supply)} bump shapes on {','.join(sorted(layers))}")

    # routing layers
    limits = tomllib.load(open("signoff/dispatch_top.limits.toml", "rb"))
    limit = limits.get("routing", {}).get("top_layer")
    # A top layer named apart from the global router's range is the one that signal wires end on.
    signal_top = settings.get("routing_top_layer", top_layer(settings["routing_layers_signal"]))
    report.check("routing layers", signal_top == limit
                 and top_layer(settings["routing_layers_clock"]) == limit,
                 f"signal {settings['routing_layers_signal']} ending on {signal_top}, clock {settings['routing_layers_clock']}, limit {limit}")

    # chains
    count = int(settings["scan_chain_count"])
    found = chains(data, count, report)
    patterns = settings["scan_code_patterns"].split()
    misplaced = [name for chain, (flops, _) in enumerate(found) if chain % 2
                 for name in flops if any(fnmatchcase(name, p) for p in patterns)]
    report.check("code flops on masked chains", not misplaced, f"{len(misplaced)} on an unmasked chain")
    tile_lengths = {}
    if os.path.exists(args.tile_scan):
        for line in open(args.tile_scan):
            words = line.split()
            tile_lengths[words[0]] = int(words[-1])
    if len(tile_lengths) == 2:
        totals = [len(flops) + tile_lengths[f"scan_in[{chain % 2}]"] for chain, (flops, _) in enumerate(found)]
        spread = max(totals) / max(1, min(totals))
        report.check("chain balance", spread <= 1.10, f"lengths {min(totals)} to {max(totals)} with the tile chains")
    else:
        report.check("chain balance", False, f"no tile scan report at {args.tile_scan}")


def check_tile(data, args, report):
    die, core, settings = data["die"], data["core"], data["settings"]
    report.check("die width", abs(die[2] / 100 - round(die[2] / 100)) < 1e-6, f"{die[2]:.3f} um")
    macros = [i["name"] for i in data["insts"] if i["type"] == "BLOCK"]
    report.check("logic only", not macros, f"{len(macros)} macros")
    std = cells(data)
    used = sum(area(c["box"]) for c in std)
    utilization = used / area(core)
    low, high = TILE_UTILIZATION
    report.check("utilization", low <= utilization <= high, f"{100 * utilization:.1f}% of the core ({100 * low:.0f} to {100 * high:.0f})")
    outside = [c["name"] for c in std if not (core[0] - 0.01 <= c["box"][0] and c["box"][2] <= core[2] + 0.01
                                             and core[1] - 0.01 <= c["box"][1] and c["box"][3] <= core[3] + 0.01)]
    report.check("keep-outs", not outside, f"{len(outside)} cells outside the core")
    signal = [p for p in data["ports"] if p["sig"] not in ("POWER", "GROUND")]
    wrong = [p["name"] for p in signal if not p["shapes"] or side_of(p["shapes"][0][1], die) != "south"
             or p["shapes"][0][0] not in ("M3", "M5")]
    report.check("pins", signal and not wrong, f"{len(signal)} on the south edge on M3 and M5" + (f", first stray {wrong[0]}" if wrong else ""))
    clock = next((p for p in signal if p["name"] == "clk"), None)
    x = (clock["shapes"][0][1][0] + clock["shapes"][0][1][2]) / 2 if clock and clock["shapes"] else -1
    report.check("clock pin", abs(x - die[2] / 2) < 1.0, f"x {x:.2f} um")
    supply = [p for p in data["ports"] if p["sig"] in ("POWER", "GROUND")]
    layers = {s[0] for p in supply for s in p["shapes"]}
    report.check("supply pins", layers == {"M6"}, f"on {','.join(sorted(layers)) or 'nothing'}")
    limits = tomllib.load(open("signoff/dispatch_tile.limits.toml", "rb"))
    limit = limits.get("routing", {}).get("top_layer")
    # A top layer named apart from the global router's range is the one that signal wires end on.
    signal_top = settings.get("routing_top_layer", top_layer(settings["routing_layers_signal"]))
    report.check("routing layers", signal_top == limit
                 and top_layer(settings["routing_layers_clock"]) == limit,
                 f"signal {settings['routing_layers_signal']} ending on {signal_top}, clock {settings['routing_layers_clock']}, limit {limit}")
    found = chains(data, 2, report)
    masked = found[0][0]
    patterns = settings["tile_code_patterns"].split()
    stem = lambda name: re.sub(r"(\[[0-9]+\])?\$.*$", "", name)
    unmasked = [name for name in found[1][0] if any(fnmatchcase(stem(name), p) for p in patterns)]
    report.check("code flops on chain 0", not unmasked, f"{len(masked)} flops on chain 0, {len(unmasked)} code flops on chain 1")
    # port buffers sit between the mask gate and the pins, so trace through them
    drivers = {i["pins"]["Y"]: i for i in data["insts"] if "Y" in i["pins"]}

    def through_buffers(net):
        while net in drivers and re.match(r"BUF|HB", drivers[net]["master"]):
            net = drivers[net]["pins"]["A"]
        return net

    last = next((p for p in data["ports"] if p["name"] == "scan_out[0]"), None)
    gate = drivers.get(through_buffers(last["net"])) if last else None
    mask = next((p["net"] for p in data["ports"] if p["name"] == "code_mask"), None)
    masked_by = gate and gate["master"].startswith("NOR2") and any(
        through_buffers(net) == mask for pin, net in gate["pins"].items() if pin != "Y")
    report.check("chain 0 mask", bool(masked_by), "scan_out[0] leaves through a NOR with code_mask")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--database")
    parser.add_argument("--fault", help="Tcl sourced on the database before the check")
    args = parser.parse_args()
    build = os.environ.get("BUILD", "build")
    database = args.database or f"{build}/{args.level}/place.odb"
    args.tile_scan = f"{build}/tile/reports/scan.rpt"
    if not os.path.exists(database):
        sys.exit(f"check_floorplan: {database} does not exist")
    os.environ.setdefault("BUILD", build)
    os.environ.setdefault("BUILD_DIR", f"{build}/{args.level}")
    os.environ.setdefault("THREADS", "4")
    data = dump(database, f"flow/{args.level}/setup.tcl", args.fault)
    report = Report()
    (check_top if args.level == "top" else check_tile)(data, args, report)
    print(f"check_floorplan {args.level}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
