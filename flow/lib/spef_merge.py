"""Merge two SPEF files of one design: every net of the first (extracted)
file except those listed, and the listed nets from the second (estimated)
file, their capacitances and resistances converted to the first file's
units. The ECO stage uses it so that the nets its repair has split or made
are timed on placement estimates while every other net keeps its
extracted wire.

    python3 spef_merge.py EXTRACTED ESTIMATED NET_LIST OUT

NET_LIST holds one net name a line, as the database names it. A listed net
that the estimated file lacks is left out of both and counted in the line
that the script prints; a file with no D_NET section is an error.
"""
import re
import sys

INDEX = re.compile(r"\*(\d+)")


def plain(name):
    """A name without the escapes that a writer may put before brackets and dots."""
    return name.replace("\\", "")


UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "F": 1.0,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def units(header, path):
    """(capacitance, resistance) unit of a file, in farads and ohms"""
    found = {}
    for line in header:
        parts = line.split()
        if len(parts) == 3 and parts[0] in ("*C_UNIT", "*R_UNIT"):
            found[parts[0]] = float(parts[1]) * UNITS[parts[2].upper()]
    if len(found) != 2:
        raise SystemExit(f"spef_merge: no *C_UNIT or *R_UNIT in {path}")
    return found["*C_UNIT"], found["*R_UNIT"]


def scaled(block, cap, res):
    """A D_NET block with its capacitances and resistances scaled by the factors."""
    out, section = [], None
    for line in block:
        parts = line.split()
        if line.startswith("*D_NET"):
            parts[2] = f"{float(parts[2]) * cap:.6g}"
            line = " ".join(parts)
        elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
            section = line.split()[0]
        elif parts and not line.startswith("*") and section in ("*CAP", "*RES"):
            parts[-1] = f"{float(parts[-1]) * (cap if section == '*CAP' else res):.6g}"
            line = " ".join(parts)
        out.append(line)
    return out


def read(path):
    """(header lines, name map {index: name}, lines between the map and the
    first net, [(net name, block lines)], trailer lines)"""
    with open(path) as stream:
        lines = stream.read().split("\n")
    header, names, middle, nets, trailer = [], {}, [], [], []
    at = 0
    while at < len(lines) and not lines[at].startswith("*NAME_MAP") and not lines[at].startswith("*D_NET") \
            and not lines[at].startswith("*PORTS"):
        header.append(lines[at])
        at += 1
    if at < len(lines) and lines[at].startswith("*NAME_MAP"):
        at += 1
        while at < len(lines):
            found = re.match(r"^\*(\d+)\s+(\S+)\s*$", lines[at])
            if found:
                names[found.group(1)] = found.group(2)
            elif lines[at].strip():
                break
            at += 1
    while at < len(lines) and not lines[at].startswith("*D_NET"):
        middle.append(lines[at])
        at += 1
    if at == len(lines):
        raise SystemExit(f"spef_merge: no D_NET section in {path}")
    while at < len(lines):
        if lines[at].startswith("*D_NET"):
            block = []
            while at < len(lines):
                block.append(lines[at])
                at += 1
                if block[-1].startswith("*END"):
                    break
            else:
                raise SystemExit(f"spef_merge: a D_NET without *END in {path}")
            token = block[0].split()[1]
            name = names.get(token[1:], token) if INDEX.fullmatch(token) else token
            nets.append((name, block))
        else:
            trailer.append(lines[at])
            at += 1
    return header, names, middle, nets, trailer


def main(extracted, estimated, listed, out):
    with open(listed) as stream:
        wanted = {plain(line.strip()) for line in stream if line.strip()}
    header, names, middle, nets, trailer = read(extracted)
    other_header, other_names, _, other_nets, _ = read(estimated)
    (cap, res), (other_cap, other_res) = units(header, extracted), units(other_header, estimated)
    index_of = {name: index for index, name in names.items()}
    top = max((int(index) for index in names), default=0)
    renumber = {}
    for index, name in other_names.items():
        if name in index_of:
            renumber[index] = index_of[name]
        else:
            top += 1
            renumber[index] = str(top)
            names[str(top)] = name
            index_of[name] = str(top)
    kept = [block for name, block in nets if plain(name) not in wanted]
    found = {}
    for name, block in other_nets:
        if plain(name) in wanted:
            block = scaled(block, other_cap / cap, other_res / res)
            found[plain(name)] = [INDEX.sub(lambda match: "*" + renumber.get(match.group(1), match.group(1)), line)
                                  if other_names else line for line in block]
    missing = sorted(wanted - set(found))
    with open(out, "w") as stream:
        stream.write("\n".join(header) + "\n")
        if names:
            stream.write("*NAME_MAP\n")
            stream.write("".join(f"*{index} {name}\n" for index, name in sorted(names.items(), key=lambda item: int(item[0]))))
            stream.write("\n")
        stream.write("\n".join(middle) + "\n")
        for block in kept + list(found.values()):
            stream.write("\n".join(block) + "\n")
        stream.write("\n".join(trailer))
    print(f"spef_merge: {len(kept)} extracted nets and {len(found)} estimated nets written to {out}; "
          f"{len(missing)} listed nets in neither" + (f", such as {missing[0]}" if missing else ""))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
