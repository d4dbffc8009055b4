#!/usr/bin/env python3
# Congestion map from routing guides

"""Usage: congestion_map.py GUIDES DEF OUTPUT.png [LAYER ...]

Draws the global route's demand over its capacity for each layer (default M5 and M6), one panel a
layer, with the macros outlined, and prints the figures over the macro block."""

import re
import struct
import sys
import zlib

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
ADJUSTMENT = 0.25


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    step = int(re.search(r"GCELLGRID X \d+ DO \d+ STEP (\d+)", text).group(1))
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text):
        macros.append((int(x), int(y)))
    straps = []
    for layer, width, x1, y1, x2, y2 in re.findall(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text):
        y2 = y1 if y2 == "*" else y2
        x2 = x1 if x2 == "*" else x2
        straps.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    return units, die, step, macros, straps


def read_guides(path):
    rects = []
    for line in open(path):
        parts = line.split()
        if len(parts) == 5 and parts[4].startswith("M"):
            rects.append((parts[4], *[int(v) for v in parts[:4]]))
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


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    guides, def_path, output = sys.argv[1:4]
    layers = sys.argv[4:] or ["M5", "M6"]
    units, die, step, macros, straps = read_def(def_path)
    columns = (die[2] - die[0] + step - 1) // step
    rows = (die[3] - die[1] + step - 1) // step

    # Count the wires that run through each gcell
    # A guide that spans one gcell along the layer's direction holds a via, not a wire, and counts
    # nothing; a longer one counts once on each gcell that it spans.
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in layers}
    for layer, x1, y1, x2, y2 in read_guides(guides):
        if layer not in demand:
            continue
        along = (x2 - x1) if layer in HORIZONTAL else (y2 - y1)
        if along <= step:
            continue
        grid = demand[layer]
        for row in range(y1 // step, min(rows, (y2 - 1) // step + 1)):
            for column in range(x1 // step, min(columns, (x2 - 1) // step + 1)):
                grid[row][column] += 1

    # Take the supply straps off each gcell's tracks
    capacity = {}
    for layer in layers:
        tracks = step / (PITCH[layer] * units)
        grid = [[tracks] * columns for _ in range(rows)]
        for strap_layer, width, x1, y1, x2, y2 in straps:
            if strap_layer != layer:
                continue
            lost = (width + 2 * PITCH[layer] * units / 2) / (PITCH[layer] * units)
            if layer in HORIZONTAL:
                row = y1 // step
                for column in range(min(x1, x2) // step, min(columns, max(x1, x2) // step + 1)):
                    grid[row][column] -= lost
            else:
                column = x1 // step
                for row in range(min(y1, y2) // step, min(rows, max(y1, y2) // step + 1)):
                    grid[row][column] -= lost
        capacity[layer] = [[max(0.5, value) * (1 - ADJUSTMENT) for value in line] for line in grid]

    # Figures over the macro block
    macro_width = int(16.72 * units)
    macro_height = int(84.0 * units)
    if macros:
        left = min(x for x, y in macros) // step
        right = (max(x for x, y in macros) + macro_width) // step
        bottom = min(y for x, y in macros) // step
        top = (max(y for x, y in macros) + macro_height) // step
        for layer in layers:
            ratios = [demand[layer][row][column] / capacity[layer][row][column]
                      for row in range(bottom, top) for column in range(left, right)]
            over = sum(1 for ratio in ratios if ratio > 1.0)
            print(f"congestion_map: {layer} over the macro block: mean {100 * sum(ratios) / len(ratios):.0f}%, "
                  f"max {100 * max(ratios):.0f}%, {over} of {len(ratios)} gcells over 100%")
    for layer in layers:
        ratios = [demand[layer][row][column] / capacity[layer][row][column] for row in range(rows) for column in range(columns)]
        print(f"congestion_map: {layer} over the die: mean {100 * sum(ratios) / len(ratios):.0f}%, "
              f"max {100 * max(ratios):.0f}%, {sum(1 for r in ratios if r > 1.0)} of {len(ratios)} gcells over 100%")

    # Draw one panel a layer, north up, macros outlined in white
    scale = 3
    gap = 12
    width = len(layers) * columns * scale + (len(layers) - 1) * gap
    height = rows * scale
    pixels = [(255, 255, 255)] * (width * height)
    for index, layer in enumerate(layers):
        offset = index * (columns * scale + gap)
        for row in range(rows):
            for column in range(columns):
                shade = colour(demand[layer][row][column] / capacity[layer][row][column])
                for dy in range(scale):
                    y = height - 1 - (row * scale + dy)
                    for dx in range(scale):
                        pixels[y * width + offset + column * scale + dx] = shade
        for x, y in macros:
            x1, x2 = offset + x * scale // step, offset + (x + macro_width) * scale // step
            y1, y2 = height - 1 - y * scale // step, height - 1 - (y + macro_height) * scale // step
            for px in range(x1, min(x2, offset + columns * scale)):
                pixels[y1 * width + px] = pixels[max(0, y2) * width + px] = (255, 255, 255)
            for py in range(max(0, y2), y1 + 1):
                pixels[py * width + x1] = pixels[py * width + min(x2, offset + columns * scale - 1)] = (255, 255, 255)
    write_png(output, width, height, pixels)
    print(f"congestion_map: {', '.join(layers)} drawn to {output}")


if __name__ == "__main__":
    main()
