#!/usr/bin/env python3
# Congestion map from routing guides

"""Usage: congestion_map.py GUIDES DEF OUTPUT.png [LAYER ...] [--lef FILE] [--region NAME=X0,Y0,X1,Y1]
                         [--adjustment FRACTION] [--pitch LAYER=UM] [--scale PIXELS] [--followpins]
                         [--panels-per-row N]

--lef, --region and --pitch may be given more than once.

Draws the global route's demand over its capacity for each layer (default M5 and M6, any of M2 to
M7), one panel a layer, with the macros outlined, and prints the figures over the macro block and
the die.

Without --lef every fakeram component is outlined at 16.72 x 84 um. With --lef, every component whose
master is a macro of those LEF files is outlined at its own size and orientation, its obstructions
take the tracks of the gcells that they cover (a fully covered gcell is drawn grey and left out of
the figures), and the die's usage is printed as total demand over total capacity, as the router's
congestion report gives it.

Each --region (um) prints, for every layer M2 to M7, the mean and maximum demand over capacity of the
gcells whose centres lie in it, and the wires that cross its middle: a region taller than wide counts
the guides on vertical layers that run through its mid-height line, a wider one the guides on
horizontal layers through its mid-width line, each against the capacity of the gcells on that line,
and the line of gcells across the region that the most of those wires run through.

Supply stripes take their width and one pitch of tracks from the gcells that they cross, and so do
the followpins with --followpins (off by default, so that earlier runs' M2 figures stay comparable).

--adjustment is the share of every layer's tracks that the router holds back (0.25). --pitch sets a
layer's track pitch in um where the router's differs from the PITCH table. --scale is the number of
pixels on a side of one gcell (3). --panels-per-row wraps the panels into rows (all on one row)."""

import argparse
import re
import struct
import zlib

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
ADJUSTMENT = 0.25
BLOCKED = (128, 128, 128)


def read_def(path, followpins):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    step = int(re.search(r"GCELLGRID X \d+ DO \d+ STEP (\d+)", text).group(1))
    components = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        components.append((name, master, int(x), int(y), orient))
    straps = []
    shapes = "STRIPE|FOLLOWPIN" if followpins else "STRIPE"
    for layer, width, x1, y1, x2, y2 in re.findall(rf"(M\d) (\d+) \+ SHAPE (?:{shapes}) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
        y2 = y1 if y2 == "*" else y2
        x2 = x1 if x2 == "*" else x2
        straps.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    return units, die, step, components, straps


def read_lef(paths):
    """Return {macro: (width, height, {layer: [(x1, y1, x2, y2), ...]})} in um."""
    macros = {}
    for path in paths:
        name = None
        in_obstruction = False
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = [0.0, 0.0, {}]
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name][0] = float(words[1])
                macros[name][1] = float(words[3])
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                layer = words[1]
            elif in_obstruction and words[0] == "RECT" and layer is not None:
                macros[name][2].setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return {macro: tuple(values) for macro, values in macros.items()}


def place_rect(rect, width, height, orient):
    """Map a rectangle of a macro's own frame into its placed frame, per the DEF orientations."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    maps = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    points = [maps[orient](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def read_guides(path):
    rects = []
    net = None
    for line in open(path):
        parts = line.split()
        if len(parts) == 5 and parts[4].startswith("M"):
            rects.append((parts[4], *[int(v) for v in parts[:4]], net))
        elif len(parts) == 1 and parts[0] not in ("(", ")"):
            net = parts[0]
    return rects


def colour(ratio):
    stops = [(0.0, (20, 30, 120)), (0.5, (30, 160, 90)), (0.8, (240, 220, 40)), (1.0, (240, 120, 20)), (1.2, (200, 0, 0))]
    ratio = max(0.0, min(ratio, 1.2))
    for (low, c0), (high, c1) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel) for y in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("guides")
    parser.add_argument("def_path", metavar="def")
    parser.add_argument("output")
    parser.add_argument("layers", nargs="*")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--region", action="append", default=[])
    parser.add_argument("--adjustment", type=float, default=ADJUSTMENT)
    parser.add_argument("--pitch", action="append", default=[])
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--followpins", action="store_true")
    parser.add_argument("--panels-per-row", type=int, default=0)
    arguments = parser.parse_intermixed_args()
    arguments.layers = arguments.layers or ["M5", "M6"]
    for layer in arguments.layers:
        if layer not in PITCH:
            parser.error(f"layer {layer} is not one of {', '.join(PITCH)}")

    # Parse the regions and pitches
    regions = []
    for text in arguments.region:
        match = re.fullmatch(r"([^=]+)=([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", text)
        if not match:
            parser.error(f"region {text} is not NAME=X0,Y0,X1,Y1")
        x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
        if x1 <= x0 or y1 <= y0:
            parser.error(f"region {text} is empty")
        regions.append((match.group(1), x0, y0, x1, y1))
    arguments.region = regions
    pitch = dict(PITCH)
    for text in arguments.pitch:
        match = re.fullmatch(r"(M\d)=([\d.]+)", text)
        if not match or match.group(1) not in PITCH or float(match.group(2)) <= 0:
            parser.error(f"pitch {text} is not LAYER=UM for a layer M2 to M7")
        pitch[match.group(1)] = float(match.group(2))
    arguments.pitch = pitch
    return arguments


def main():
    arguments = parse_arguments()
    layers = arguments.layers
    pitch = arguments.pitch
    adjustment = arguments.adjustment
    units, die, step, components, straps = read_def(arguments.def_path, arguments.followpins)
    columns = (die[2] - die[0] + step - 1) // step
    rows = (die[3] - die[1] + step - 1) // step
    analysed = list(layers) + [layer for layer in PITCH if arguments.region and layer not in layers]
    for layer, value in pitch.items():
        if value != PITCH[layer]:
            print(f"congestion_map: {layer} pitch {value} um")
    if adjustment != ADJUSTMENT:
        print(f"congestion_map: adjustment {100 * adjustment:g}% on every layer")

    # Find the macros and their obstructions
    # Without LEF files only the fakeram components count, at the fixed size of the engine's SRAMs.
    macros = []
    obstructions = {layer: [] for layer in analysed}
    if arguments.lef:
        library = read_lef(arguments.lef)
        for name, master, x, y, orient in components:
            if master not in library:
                continue
            width, height, shapes = library[master]
            x1, y1, x2, y2 = place_rect((0.0, 0.0, width, height), width, height, orient)
            macros.append((x, y, round((x2 - x1) * units), round((y2 - y1) * units)))
            for layer, rects in shapes.items():
                if layer not in obstructions:
                    continue
                for rect in rects:
                    px1, py1, px2, py2 = place_rect(rect, width, height, orient)
                    obstructions[layer].append((x + round(px1 * units), y + round(py1 * units),
                                                x + round(px2 * units), y + round(py2 * units)))
        if not macros:
            print("congestion_map: no component of the DEF is a macro of the LEF files")
    else:
        for name, master, x, y, orient in components:
            if master.startswith("fakeram"):
                macros.append((x, y, int(16.72 * units), int(84.0 * units)))

    # Count the wires that run through each gcell
    # A guide that spans one gcell along the layer's direction holds a via, not a wire, and counts
    # nothing; a longer one counts once on each gcell that it spans.
    guides = read_guides(arguments.guides)
    guides_by_layer = {layer: [] for layer in PITCH}
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in analysed}
    for layer, x1, y1, x2, y2, net in guides:
        if layer in guides_by_layer:
            guides_by_layer[layer].append((x1, y1, x2, y2, net))
        if layer not in demand:
            continue
        along = (x2 - x1) if layer in HORIZONTAL else (y2 - y1)
        if along <= step:
            continue
        grid = demand[layer]
        for row in range(y1 // step, min(rows, (y2 - 1) // step + 1)):
            for column in range(x1 // step, min(columns, (x2 - 1) // step + 1)):
                grid[row][column] += 1

    # Take the macro obstructions off each gcell's tracks
    # The share of a gcell's area that an obstruction covers is the share of its tracks lost.
    covered = {}
    for layer in analysed:
        if not obstructions[layer]:
            continue
        grid = [[0.0] * columns for _ in range(rows)]
        for x1, y1, x2, y2 in obstructions[layer]:
            for row in range(max(0, y1 // step), min(rows, (y2 - 1) // step + 1)):
                height = min(y2, (row + 1) * step) - max(y1, row * step)
                for column in range(max(0, x1 // step), min(columns, (x2 - 1) // step + 1)):
                    width = min(x2, (column + 1) * step) - max(x1, column * step)
                    if width > 0 and height > 0:
                        grid[row][column] = min(1.0, grid[row][column] + width * height / (step * step))
        covered[layer] = grid

    # Take the supply straps off each gcell's tracks
    capacity = {}
    for layer in analysed:
        tracks = step / (pitch[layer] * units)
        if layer in covered:
            grid = [[tracks * (1 - share) for share in line] for line in covered[layer]]
        else:
            grid = [[tracks] * columns for _ in range(rows)]
        for strap_layer, width, x1, y1, x2, y2 in straps:
            if strap_layer != layer:
                continue
            lost = (width + 2 * pitch[layer] * units / 2) / (pitch[layer] * units)
            if layer in HORIZONTAL:
                row = y1 // step
                if not 0 <= row < rows:
                    continue
                for column in range(max(0, min(x1, x2) // step), min(columns, max(x1, x2) // step + 1)):
                    grid[row][column] -= lost
            else:
                column = x1 // step
                if not 0 <= column < columns:
                    continue
                for row in range(max(0, min(y1, y2) // step), min(rows, max(y1, y2) // step + 1)):
                    grid[row][column] -= lost
        capacity[layer] = [[max(0.5, value) * (1 - adjustment) for value in line] for line in grid]

    # Mark the gcells that a macro covers whole
    def open_gcell(layer, row, column):
        return layer not in covered or covered[layer][row][column] < 0.999

    # Figures over the macro block
    if macros:
        left = min(x for x, y, width, height in macros) // step
        right = max(x + width for x, y, width, height in macros) // step
        bottom = min(y for x, y, width, height in macros) // step
        top = max(y + height for x, y, width, height in macros) // step
        for layer in layers:
            ratios = [demand[layer][row][column] / capacity[layer][row][column]
                      for row in range(bottom, top) for column in range(left, right) if open_gcell(layer, row, column)]
            if not ratios:
                print(f"congestion_map: {layer} over the macro block: every gcell blocked")
                continue
            over = sum(1 for ratio in ratios if ratio > 1.0)
            print(f"congestion_map: {layer} over the macro block: mean {100 * sum(ratios) / len(ratios):.0f}%, "
                  f"max {100 * max(ratios):.0f}%, {over} of {len(ratios)} gcells over 100%")
    for layer in layers:
        ratios = [demand[layer][row][column] / capacity[layer][row][column]
                  for row in range(rows) for column in range(columns) if open_gcell(layer, row, column)]
        print(f"congestion_map: {layer} over the die: mean {100 * sum(ratios) / len(ratios):.0f}%, "
              f"max {100 * max(ratios):.0f}%, {sum(1 for r in ratios if r > 1.0)} of {len(ratios)} gcells over 100%")

    # Total the die's usage as the router reports it
    if arguments.lef:
        for layer in analysed:
            cells = [(row, column) for row in range(rows) for column in range(columns) if open_gcell(layer, row, column)]
            used = sum(demand[layer][row][column] for row, column in cells)
            total = sum(capacity[layer][row][column] for row, column in cells)
            blocked = rows * columns - len(cells)
            print(f"congestion_map: {layer} usage over the die: demand {used} of capacity {total:.0f} "
                  f"({100 * used / total:.2f}%), {blocked} of {rows * columns} gcells blocked by macros")

    # Figures over each region
    for name, x0, y0, x1, y1 in arguments.region:
        region_columns = [column for column in range(columns) if x0 * units <= (column + 0.5) * step < x1 * units]
        region_rows = [row for row in range(rows) if y0 * units <= (row + 0.5) * step < y1 * units]
        if not region_columns or not region_rows:
            print(f"congestion_map: region {name} holds no gcell centre")
            continue
        vertical = (y1 - y0) > (x1 - x0)
        crossing_layers = [layer for layer in PITCH if (layer in HORIZONTAL) != vertical]
        middle = round((y0 + y1) / 2 * units) if vertical else round((x0 + x1) / 2 * units)
        middle_cell = middle // step
        line = "mid-height" if vertical else "mid-width"
        print(f"congestion_map: region {name} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um: gcells "
              f"{region_columns[0]}..{region_columns[-1]} by {region_rows[0]}..{region_rows[-1]} "
              f"({region_columns[0] * step / units:g}..{(region_columns[-1] + 1) * step / units:g} by "
              f"{region_rows[0] * step / units:g}..{(region_rows[-1] + 1) * step / units:g} um), "
              f"wires counted on {'vertical' if vertical else 'horizontal'} layers through the {line} line "
              f"at {middle / units:g} um")
        low = region_columns[0] if vertical else region_rows[0]
        high = region_columns[-1] if vertical else region_rows[-1]
        nets = set()
        wires_total = 0
        capacity_total = 0.0
        for layer in PITCH:
            ratios = [demand[layer][row][column] / capacity[layer][row][column]
                      for row in region_rows for column in region_columns if open_gcell(layer, row, column)]
            if not ratios:
                print(f"congestion_map: region {name} {layer}: every gcell blocked")
                continue
            text = (f"congestion_map: region {name} {layer}: mean {100 * sum(ratios) / len(ratios):.0f}%, "
                    f"max {100 * max(ratios):.0f}%, {sum(1 for r in ratios if r > 1.0)} of {len(ratios)} gcells over 100%")
            if layer in crossing_layers:
                wires = 0
                for gx1, gy1, gx2, gy2, net in guides_by_layer[layer]:
                    along = (gy1, gy2) if vertical else (gx1, gx2)
                    across = (gx1, gx2) if vertical else (gy1, gy2)
                    if along[1] - along[0] <= step or not along[0] < middle < along[1]:
                        continue
                    if across[0] // step > high or (across[1] - 1) // step < low:
                        continue
                    wires += 1
                    nets.add(net)
                if vertical:
                    line_capacity = sum(capacity[layer][middle_cell][column] for column in region_columns
                                        if open_gcell(layer, middle_cell, column))
                else:
                    line_capacity = sum(capacity[layer][row][middle_cell] for row in region_rows
                                        if open_gcell(layer, row, middle_cell))
                wires_total += wires
                capacity_total += line_capacity
                text += f"; {wires} wires cross the {line} line, capacity {line_capacity:.0f}"
            print(text)
        ratio = 100 * wires_total / capacity_total if capacity_total else float("inf")
        print(f"congestion_map: region {name} total: {wires_total} wires on {', '.join(crossing_layers)} "
              f"({len(nets)} nets) cross the {line} line against a capacity of {capacity_total:.0f} tracks, {ratio:.0f}%")

        # Find the line across the region that the most wires run through
        peak = None
        for index in (region_rows if vertical else region_columns):
            cells = [(index, column) for column in region_columns] if vertical else [(row, index) for row in region_rows]
            wires = {layer: sum(demand[layer][row][column] for row, column in cells if open_gcell(layer, row, column))
                     for layer in crossing_layers}
            tracks = sum(capacity[layer][row][column] for layer in crossing_layers for row, column in cells
                         if open_gcell(layer, row, column))
            if peak is None or sum(wires.values()) > sum(peak[1].values()):
                peak = (index, wires, tracks)
        index, wires, tracks = peak
        split = ", ".join(f"{layer} {wires[layer]}" for layer in crossing_layers)
        ratio = 100 * sum(wires.values()) / tracks if tracks else float("inf")
        print(f"congestion_map: region {name} peak: {sum(wires.values())} wires ({split}) at "
              f"{'y' if vertical else 'x'} = {(index + 0.5) * step / units:g} um against a capacity of {tracks:.0f} tracks, "
              f"{ratio:.0f}%")

    # Draw one panel a layer, north up, macros outlined in white
    # Panels run left to right, then top to bottom, with --panels-per-row of them on a row.
    scale = arguments.scale
    gap = 12
    across = min(len(layers), arguments.panels_per_row or len(layers))
    down = (len(layers) + across - 1) // across
    panel_height = rows * scale
    width = across * columns * scale + (across - 1) * gap
    height = down * panel_height + (down - 1) * gap
    pixels = [(255, 255, 255)] * (width * height)
    for index, layer in enumerate(layers):
        offset = (index % across) * (columns * scale + gap)
        bottom = (index // across) * (panel_height + gap) + panel_height - 1
        ceiling = (index // across) * (panel_height + gap)
        for row in range(rows):
            for column in range(columns):
                if open_gcell(layer, row, column):
                    shade = colour(demand[layer][row][column] / capacity[layer][row][column])
                else:
                    shade = BLOCKED
                for dy in range(scale):
                    y = bottom - (row * scale + dy)
                    for dx in range(scale):
                        pixels[y * width + offset + column * scale + dx] = shade
        for x, y, macro_width, macro_height in macros:
            x1, x2 = offset + x * scale // step, offset + (x + macro_width) * scale // step
            y1, y2 = bottom - y * scale // step, bottom - (y + macro_height) * scale // step
            for px in range(x1, min(x2, offset + columns * scale)):
                pixels[y1 * width + px] = pixels[max(ceiling, y2) * width + px] = (255, 255, 255)
            for py in range(max(ceiling, y2), y1 + 1):
                pixels[py * width + x1] = pixels[py * width + min(x2, offset + columns * scale - 1)] = (255, 255, 255)
    write_png(arguments.output, width, height, pixels)
    print(f"congestion_map: {', '.join(layers)} drawn to {arguments.output}")


if __name__ == "__main__":
    main()
