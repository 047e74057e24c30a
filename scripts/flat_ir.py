import argparse
import math
import os
import subprocess
import sys

import klayout.lay as lay

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TILE_MASTER = "dispatch_tile"


class InputError(Exception):
    pass


def read_map(path, rail):
    """Rows of a drop map written by analyze_power_grid -voltage_file, as (instance, x, y, volts)."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    rows = []
    with open(path, newline="") as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if number == 1:
                if line.split(",") != HEADER:
                    raise InputError(f"{path}:1: header is not {','.join(HEADER)}")
                continue
            fields = line.rsplit(",", 5)
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, not 6")
            instance, terminal, _, x, y, volts = fields
            if terminal != rail:
                raise InputError(f"{path}:{number}: terminal {terminal}, not {rail}")
            try:
                values = (float(x), float(y), float(volts))
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in '{line}'")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: not a finite number in '{line}'")
            rows.append((instance,) + values)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def read_tiles(database):
    """Tile copies in the top database as name -> (orientation, x0, y0, x1, y1) in um."""
    if not os.path.isfile(database):
        raise InputError(f"{database}: missing")
    script = f"""
        read_db {database}
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        foreach inst [$block getInsts] {{
          if {{[[$inst getMaster] getName] ne "{TILE_MASTER}"}} continue
          set box [$inst getBBox]
          puts "TILE [$inst getName] [$inst getOrient] [expr {{[$box xMin] / double($dbu)}}] [expr {{[$box yMin] / double($dbu)}}] [expr {{[$box xMax] / double($dbu)}}] [expr {{[$box yMax] / double($dbu)}}]"
        }}
    """
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"],
                            input=script, capture_output=True, text=True)
    tiles = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] != ["TILE"]:
            continue
        if len(fields) != 7 or fields[2] not in ("R0", "MX"):
            raise InputError(f"{database}: tile copy not understood: {line}")
        tiles[fields[1]] = (fields[2],) + tuple(float(value) for value in fields[3:])
    if result.returncode != 0 or not tiles:
        raise InputError(f"{database}: no tile copies read (openroad status {result.returncode})")
    return tiles


def drop(rail, supply, volts):
    return supply - volts if rail == "VDD" else volts


def place(tile, x, y):
    orientation, x0, y0, x1, y1 = tile
    if orientation == "R0":
        return x0 + x, y0 + y
    return x0 + x, y1 - y


def percent(volts, supply):
    return 100 * volts / supply


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1; magenta over the limit."""
    if fraction > 1.0:
        return 0xFFFF00FF
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb)]
            return 0xFF000000 | (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0xFFDC281E


def picture(path, points, tiles, limit, width_um, height_um, scale):
    """A map of the flat drop at scale pixels a um, a bar of the scale (0 to the limit, ticks
    every fifth of it) on the right, and the tile outlines in white."""
    map_width = math.ceil(width_um * scale)
    height = math.ceil(height_um * scale)
    bar = 40
    width = map_width + bar
    worst = [[-1.0] * map_width for _ in range(height)]
    for x, y, value in points:
        column = min(map_width - 1, max(0, int(x * scale)))
        row = min(height - 1, max(0, height - 1 - int(y * scale)))
        if value > worst[row][column]:
            worst[row][column] = value

    # Pins are sparse at this scale, so each empty pixel takes the worst of its
    # neighbours, a few rounds over.
    for _ in range(3):
        grown = [line[:] for line in worst]
        for row in range(height):
            for column in range(map_width):
                if worst[row][column] >= 0:
                    continue
                best = -1.0
                for near_row in (row - 1, row, row + 1):
                    for near_column in (column - 1, column, column + 1):
                        if 0 <= near_row < height and 0 <= near_column < map_width:
                            best = max(best, worst[near_row][near_column])
                grown[row][column] = best
        worst = grown

    buffer = lay.PixelBuffer(width, height)
    buffer.fill(0xFF303030)
    for row in range(height):
        for column in range(map_width):
            if worst[row][column] >= 0:
                buffer.set_pixel(column, row, colour(worst[row][column] / limit))

    for _, x0, y0, x1, y1 in tiles.values():
        left = int(x0 * scale)
        right = min(map_width - 1, int(x1 * scale))
        top = max(0, height - 1 - int(y1 * scale))
        bottom = min(height - 1, height - 1 - int(y0 * scale))
        for column in range(left, right + 1):
            buffer.set_pixel(column, top, 0xFFFFFFFF)
            buffer.set_pixel(column, bottom, 0xFFFFFFFF)
        for row in range(top, bottom + 1):
            buffer.set_pixel(left, row, 0xFFFFFFFF)
            buffer.set_pixel(right, row, 0xFFFFFFFF)

    for row in range(height):
        fraction = (height - 1 - row) / (height - 1)
        for column in range(map_width + 10, width - 10):
            buffer.set_pixel(column, row, colour(fraction))
    for tick in range(6):
        row = min(height - 1, round((height - 1) * (1 - tick / 5)))
        for column in range(map_width + 4, width - 4):
            buffer.set_pixel(column, row, 0xFFFFFFFF)
    buffer.write_png(path)


def main():
    parser = argparse.ArgumentParser(description="flat static drop: the top's drop at each tile's pins added to the tile's own map")
    parser.add_argument("--top-map", required=True, help="the top's drop map, with {rail} for the rail name")
    parser.add_argument("--tile-map", required=True, help="the tile's drop map, with {rail} for the rail name")
    parser.add_argument("--database", required=True, help="the top database that the top's map was made from")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of both analyses, in volts")
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--out", required=True, help="folder for the pictures and the report")
    parser.add_argument("--scale", type=float, default=2.0, help="picture pixels a um")
    args = parser.parse_args()

    limit = args.supply * args.limit_pct / 100
    os.makedirs(args.out, exist_ok=True)
    failed = False
    try:
        tiles = read_tiles(args.database)
        maps = {}
        for rail in args.rails.split(","):
            top_map = args.top_map.format(rail=rail)
            maps[rail] = (read_map(top_map, rail), read_map(args.tile_map.format(rail=rail), rail))
            # a map older than the database may be of another floorplan
            if os.path.getmtime(top_map) < os.path.getmtime(args.database):
                raise InputError(f"{top_map}: older than {args.database}, so it may be of another layout")
    except InputError as error:
        print(f"FLAT_IR FAIL input {error}")
        return 1

    report = []
    for rail, (top_rows, tile_rows) in maps.items():
        # the top's own cells, and the node of each tile copy in the top's map
        points = []
        pins = {name: [] for name in tiles}
        worst = (-1.0, "", 0.0, 0.0)
        for instance, x, y, volts in top_rows:
            value = drop(rail, args.supply, volts)
            if instance in pins:
                pins[instance].append((x, y, value))
                continue
            points.append((x, y, value))
            worst = max(worst, (value, instance, x, y))
        top_cells_worst = worst[0]

        tile_own = [(instance, x, y, drop(rail, args.supply, volts)) for instance, x, y, volts in tile_rows]
        tile_worst = max(value for _, _, _, value in tile_own)
        width = max(x1 for _, _, _, x1, _ in tiles.values())
        height = max(y1 for _, _, _, _, y1 in tiles.values())
        rail_failed = False

        _, x0, y0, x1, y1 = next(iter(tiles.values()))
        outside = [(instance, x, y) for instance, x, y, _ in tile_own if not (0 <= x <= x1 - x0 and 0 <= y <= y1 - y0)]
        if outside:
            print(f"FLAT_IR FAIL {rail}: the tile's map has {outside[0]} outside the tile's {x1 - x0} x {y1 - y0} um")
            rail_failed = True

        # Each point of a copy's map takes the top's drop at the nearest of that copy's nodes.
        # analyze_power_grid reports one node for each instance, so that drop is the same
        # over the whole copy.
        lines = []
        for name in sorted(tiles):
            tile = tiles[name]
            nodes = pins[name]
            if not nodes:
                print(f"FLAT_IR FAIL {rail}: the top's map has no node of {name}")
                rail_failed = True
                continue
            _, x0, y0, x1, y1 = tile
            outside = [(x, y) for x, y, _ in nodes if not (x0 <= x <= x1 and y0 <= y <= y1)]
            if outside:
                print(f"FLAT_IR FAIL {rail}: {name}'s node at {outside[0]} lies outside its placement {tile[1:]},"
                      " so the top's map and the placement are of different layouts")
                rail_failed = True
                continue
            copy_worst = (-1.0, "")
            for instance, x, y, own in tile_own:
                top_x, top_y = place(tile, x, y)
                nearest = min(nodes, key=lambda node: (node[0] - top_x) ** 2 + (node[1] - top_y) ** 2)
                value = nearest[2] + own
                points.append((top_x, top_y, value))
                copy_worst = max(copy_worst, (value, instance))
                if value > worst[0]:
                    worst = (value, f"{name}/{instance}", top_x, top_y)
            top_at_pins = max(node[2] for node in nodes)
            lines.append((name, top_at_pins, copy_worst[0], copy_worst[1]))

        print(f"{rail}: top cells {1000 * top_cells_worst:.2f} mV ({percent(top_cells_worst, args.supply):.2f}%),"
              f" tile's own map {1000 * tile_worst:.2f} mV ({percent(tile_worst, args.supply):.2f}%)")
        print(f"{'tile':10} {'top at pins':>16} {'flat worst':>16}")
        for name, top_at_pins, value, _ in lines:
            print(f"{name:10} {1000 * top_at_pins:10.2f} mV {percent(top_at_pins, args.supply):4.2f}% {1000 * value:10.2f} mV {percent(value, args.supply):4.2f}%")
            report.append(f"{rail},{name},{top_at_pins:.6f},{value:.6f}")

        value, where, x, y = worst
        rail_failed = rail_failed or value > limit
        verdict = "FAIL" if rail_failed else "PASS"
        print(f"FLAT_IR {verdict} {rail}: worst {1000 * value:.2f} mV ({percent(value, args.supply):.2f}%) at {where} ({x:.2f}, {y:.2f}),"
              f" limit {1000 * limit:.2f} mV ({args.limit_pct}%)")
        failed = failed or rail_failed

        image = os.path.join(args.out, f"flat_ir.{rail}.png")
        picture(image, points, tiles, limit, width, height, args.scale)
        print(f"{rail}: picture {image}, scale 0 to {1000 * limit:.2f} mV with a tick every {200 * limit:.2f} mV, magenta over the limit")

    with open(os.path.join(args.out, "flat_ir.csv"), "w") as stream:
        stream.write("rail,tile,top_drop_at_pins_v,flat_worst_v\n")
        stream.write("\n".join(report) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
