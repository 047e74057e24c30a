#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

ROOT = netlist_sim.ROOT


def port_declarations(module):
    lines = []
    connections = []
    for base, direction, high, _bits in netlist_sim.vector_ports(module):
        width = f"[{high}:0] " if high is not None else ""
        if direction == "input":
            lines.append(f"  logic {width}{base} = '0;")
        else:
            lines.append(f"  wire {width}{base};")
        connections.append(f"    .{base}({base})")
    return "\n".join(lines), ",\n".join(connections)


def write_testbench(path, module, args, cycles, chains):
    declarations, connections = port_declarations(module)
    scan_in = args.scan_in.split("[")[0]
    scan_out = args.scan_out.split("[")[0]
    shift_clock = args.clock[0].split("=")[0]
    clocks = []
    for item in args.clock:
        name, period = item.split("=")
        half = float(period) / 2
        offset = 0.0 if float(period) == 10.0 else 3.37
        clocks.append(f"  initial begin\n    #({offset + half});\n    forever begin\n      {name} = !{name};\n"
                      f"      #({half});\n    end\n  end\n")
    if args.setup:
        setup = f"  `include \"{os.path.abspath(args.setup)}\"\n"
    else:
        sets = "".join(f"    {item.split('=')[0]} = {item.split('=')[1]};\n" for item in args.set)
        mask = f"    {args.mask} = masked;\n" if args.mask else ""
        setup = ("  task automatic scan_setup(input bit masked);\n" + sets + mask
                 + f"    {args.test_mode} = 1;\n    {args.scan_en} = 1;\n"
                 + f"    repeat (4) @(negedge {shift_clock});\n  endtask\n")
    text = f"""`timescale 1ns / 1ps

module scan_shift_tb;

{declarations}

  {args.top} dut (
{connections}
  );

{"".join(clocks)}
{setup}
  logic [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer dump;
  integer cycle;
  bit masked;

  initial begin
    $readmemb("patterns.mem", pattern);
    if (!$value$plusargs("masked=%d", masked))
      masked = 0;
    dump = $fopen(masked ? "shift_masked.txt" : "shift_open.txt", "w");
    scan_setup(masked);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge {shift_clock});
      {scan_in} = pattern[cycle];
      #(4.0);
      $fwrite(dump, "%b\\n", {scan_out});
    end
    $fclose(dump);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)


def check(chains, patterns, lines, masked, masked_chains):
    failures = []
    count = len(chains)
    for chain in chains:
        index = chain["chain"]
        length = chain["length"]
        seen = [line[count - 1 - index] for line in lines]
        if masked and index in masked_chains:
            wrong = [t for t, bit in enumerate(seen) if bit != "0"]
            if wrong:
                failures.append(f"chain {index}: scan_out reads {seen[wrong[0]]} in shift cycle {wrong[0]} "
                                f"with the mask on ({len(wrong)} of {len(seen)} cycles not 0)")
            continue
        expected = [str(patterns[t - length][index] ^ chain["parity"]) for t in range(length, len(seen))]
        got = seen[length:]
        wrong = [t for t, (a, b) in enumerate(zip(expected, got)) if a != b]
        if not wrong:
            continue
        note = ""
        for delay in range(1, len(seen)):
            for parity in (0, 1):
                trial = [str(patterns[t - delay][index] ^ parity) for t in range(delay, len(seen))]
                if trial == seen[delay:] and len(trial) >= 32:
                    note = f"; the output follows the input {delay} cycles later with parity {parity}"
                    break
            if note:
                break
        failures.append(f"chain {index}: {len(wrong)} of {len(got)} bits wrong after {length} shifts, "
                        f"first in shift cycle {length + wrong[0]}{note}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS, the shift clock first")
    parser.add_argument("--scan-in", default="scan_in[{}]")
    parser.add_argument("--scan-out", default="scan_out[{}]")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--mask", default="", help="mask port, driven by the default setup")
    parser.add_argument("--masked", default="", help="chains that must read 0 with the mask on, as 0,2,4")
    parser.add_argument("--setup", default="", help="file with the task scan_setup(masked)")
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE for the default setup")
    parser.add_argument("--fault", default="", help="fault file: the netlist copy with its faults is tested")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="register pattern that no chain may hold and no scan flip-flop may drive, "
                        "as u_test_ctrl.*")
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--fast", action="store_true",
                        help="behavioral flip-flops and latches in place of the kit's, for long runs")
    parser.add_argument("--full", action="store_true",
                        help="simulate the whole netlist, not only the logic that can reach a chain in shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.netlist:
        if not os.path.isfile(path):
            print(f"FAIL netlist: {path} does not exist")
            return 1
    masked_chains = {int(item) for item in args.masked.split(",") if item != ""}

    design = netlist_sim.Design(args.netlist)
    netlists = args.netlist
    if args.fault:
        good = netlist_sim.trace_chains(design, args.top, args.scan_in, args.scan_out, args.chains)
        netlists = netlist_sim.apply_faults(args.fault, good, args.netlist, args.out)
        design = netlist_sim.Design(netlists)

    try:
        chains = netlist_sim.trace_chains(design, args.top, args.scan_in, args.scan_out, args.chains)
    except netlist_sim.ChainError as error:
        print(f"FAIL trace: {error}")
        return 1
    every = netlist_sim.scan_flops(design, args.top)
    on_chains = sum(chain["length"] for chain in chains)
    for chain in chains:
        masks = ", ".join(f"{mask['gate']} from {mask['source']}" for mask in chain["masks"]) or "none"
        print(f"chain {chain['chain']}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flip-flops, "
              f"{len(chain['latches'])} lockup latches, parity {chain['parity']}, mask {masks}")
    print(f"scan flip-flops: {len(every)}, on chains: {on_chains}")
    failures = []
    if on_chains != len(every):
        failures.append(f"trace: {len(every) - on_chains} scan flip-flops are on no chain")
    for index in masked_chains:
        if not chains[index]["masks"]:
            failures.append(f"trace: chain {index} should leave through a mask gate and has none")
    for chain in chains:
        found = [stage["name"] for stage in chain["stages"]
                 if any(netlist_sim.glob_match(netlist_sim.register_of(stage["name"])[0], pattern)
                        for pattern in args.unscanned)]
        if found:
            failures.append(f"trace: chain {chain['chain']} holds {len(found)} flip-flops that must not be "
                            f"scanned, as {found[0]}")
    matched, found = netlist_sim.scanned_sources(design, args.top, args.unscanned)
    for pattern, count in matched.items():
        print(f"unscanned: {count} flip-flops of {pattern}")
        if count == 0:
            failures.append(f"unscanned: no flip-flop matches {pattern}")
    failures.extend(f"unscanned: {text}" for text in found)
    with open(os.path.join(args.out, "chains.json"), "w") as stream:
        json.dump(chains, stream)

    # A fault in the structure ends the run here, since the top's shift takes half an hour.
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"SCAN SHIFT FAIL: {len(failures)} failures")
        return 1

    _, sources = netlist_sim.prepare(netlists, args.top, os.path.join(args.out, "sim"), cone=not args.full,
                                     fast=args.fast)
    cycles = max(chain["length"] for chain in chains) + args.margin
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(args.chains)] for _ in range(cycles)]
    with open(os.path.join(args.out, "patterns.mem"), "w") as stream:
        for row in patterns:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")
    testbench = os.path.join(args.out, "scan_shift_tb.sv")
    write_testbench(testbench, design.modules[args.top], args, cycles, args.chains)
    binary = os.path.join(args.out, "scan_shift.vvp")
    netlist_sim.compile_icarus(sources, [testbench], "scan_shift_tb", binary, os.path.join(args.out, "compile.log"))

    cases = [0, 1] if masked_chains else [0]
    runs = []
    for masked in cases:
        log = open(os.path.join(args.out, f"run_{'masked' if masked else 'open'}.log"), "w")
        runs.append((masked, log, subprocess.Popen(["vvp", "-n", os.path.abspath(binary), f"+masked={masked}"],
                                                   cwd=args.out, stdout=log, stderr=subprocess.STDOUT)))
    for masked, log, process in runs:
        process.wait()
        log.close()
        name = "masked" if masked else "open"
        with open(log.name) as stream:
            if "SHIFT DONE" not in stream.read():
                failures.append(f"simulation {name}: did not finish (log {log.name})")
                continue
        with open(os.path.join(args.out, f"shift_{name}.txt")) as stream:
            lines = [line.strip() for line in stream if line.strip()]
        found = check(chains, patterns, lines, masked, masked_chains)
        failures.extend(f"{item} ({name})" for item in found)
        if not found:
            print(f"shift with the mask {'on' if masked else 'off'}: {cycles} cycles, every chain as expected")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL: {len(failures)} failures")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
