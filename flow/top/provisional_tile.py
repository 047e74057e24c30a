#!/usr/bin/env python3
# Stands in for the tile flow's LEF and Liberty until they exist. Every pin is taken as
# registered at the boundary with a balanced clock, as the tile interface promises, so the
# arcs are those of a single flip-flop.

import argparse
import json
import re

PIN_BAND = 0.4

# clock-to-output, setup and hold in ns by corner
ARCS = {
    "slow": (0.090, 0.030, 0.010),
    "typical": (0.055, 0.020, 0.008),
    "fast": (0.040, 0.015, 0.008),
}


def read_ports(path, top):
    module = json.load(open(path))["modules"][top]
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        for bit in range(width):
            label = name if width == 1 else f"{name}[{bit + offset}]"
            ports.append((label, name, port["direction"], width))
    return ports


# The tool's abstract escapes the bus brackets in pin names, blocks the implant layers past the
# west edge and covers the pins on M3 and M5. The pins are unescaped, and M1 to M6 are blocked
# inside the outline only, with M3 and M5 left open over the pin band.
def clean_abstract(source, target):
    text = open(source).read()
    text = text.replace("\\[", "[").replace("\\]", "]")
    width, height = (float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    obstruction = ["  OBS"]
    for layer in ("M1", "M2", "M4", "M6"):
        obstruction += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:.3f} {height:.3f} ;"]
    for layer in ("M3", "M5"):
        obstruction += [f"    LAYER {layer} ;", f"      RECT 0 {PIN_BAND:.3f} {width:.3f} {height:.3f} ;"]
    obstruction.append("  END")
    text = re.sub(r"\n  OBS\n.*?\n  END\n", "\n" + "\n".join(obstruction) + "\n", text, flags=re.S)
    text = text.replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  SYMMETRY X Y ;")
    open(target, "w").write(text)
    return width, height


def write_lib(path, corner, ports, width, height):
    clock_to_output, setup, hold = ARCS[corner]
    out = [
        f"library (dispatch_tile_provisional_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ns" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1uA" ;',
        '  leakage_power_unit : "1uW" ;',
        "  capacitive_load_unit (1, pf) ;",
        '  pulling_resistance_unit : "1kohm" ;',
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 20 ;",
        "  slew_lower_threshold_pct_fall : 20 ;",
        "  slew_upper_threshold_pct_rise : 80 ;",
        "  slew_upper_threshold_pct_fall : 80 ;",
        "  default_max_transition : 0.320 ;",
        "  cell (dispatch_tile) {",
        f"    area : {width * height:.3f} ;",
        "    dont_use : true ;",
        "    dont_touch : true ;",
        "    interface_timing : true ;",
    ]
    seen = set()
    for _, name, direction, bus_width in ports:
        if name in seen:
            continue
        seen.add(name)
        if bus_width > 1:
            out += [f"    bus ({name}) {{", f"      bus_type : bus_{bus_width} ;"]
        else:
            out += [f"    pin ({name}) {{"]
        out.append(f"      direction : {direction} ;")
        if name == "clk":
            out += ["      clock : true ;", "      capacitance : 0.004 ;"]
        elif direction == "input":
            out.append("      capacitance : 0.0008 ;")
            for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                out += [
                    "      timing () {",
                    '        related_pin : "clk" ;',
                    f"        timing_type : {kind} ;",
                    f'        rise_constraint (scalar) {{ values ("{value:.3f}") ; }}',
                    f'        fall_constraint (scalar) {{ values ("{value:.3f}") ; }}',
                    "      }",
                ]
        else:
            out += [
                "      max_capacitance : 0.080 ;",
                "      timing () {",
                '        related_pin : "clk" ;',
                "        timing_type : rising_edge ;",
                f'        cell_rise (scalar) {{ values ("{clock_to_output:.3f}") ; }}',
                f'        cell_fall (scalar) {{ values ("{clock_to_output:.3f}") ; }}',
                '        rise_transition (scalar) { values ("0.020") ; }',
                '        fall_transition (scalar) { values ("0.020") ; }',
                "      }",
            ]
        out.append("    }")
    out += ["  }", "}", ""]

    # bus types go ahead of the cell
    widths = sorted({p[3] for p in ports if p[3] > 1})
    types = []
    for bus_width in widths:
        types += [
            f"  type (bus_{bus_width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {bus_width} ;",
            f"    bit_from : {bus_width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    cell_start = out.index("  cell (dispatch_tile) {")
    out[cell_start:cell_start] = types
    open(path, "w").write("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ports", help="yosys JSON of the tile's ports")
    parser.add_argument("abstract", help="abstract LEF of the floorplanned tile")
    parser.add_argument("out", help="output folder")
    args = parser.parse_args()

    ports = read_ports(args.ports, "dispatch_tile")
    width, height = clean_abstract(args.abstract, f"{args.out}/dispatch_tile_provisional.lef")
    for corner in ARCS:
        write_lib(f"{args.out}/dispatch_tile_provisional_{corner}.lib", corner, ports, width, height)
    print(f"provisional tile: {len(ports)} pins, {width:.2f} x {height:.2f} um")


if __name__ == "__main__":
    main()
