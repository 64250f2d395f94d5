#!/usr/bin/env python3
"""IR drop map of one rail, from the sign-off run's voltage listing, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib


def read_points(path, layer):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"ir_map: {path} has no rows")
    columns = {name.lower(): name for name in rows[0]}
    needed = {}
    for key, choices in {"x": ("x location", "x"), "y": ("y location", "y"), "v": ("voltage", "v")}.items():
        found = [columns[c] for c in choices if c in columns]
        if not found:
            sys.exit(f"ir_map: {path} has no column for {key} (columns: {', '.join(rows[0])})")
        needed[key] = found[0]
    layer_column = columns.get("layer")
    points = []
    for row in rows:
        if layer and layer_column and row[layer_column] != layer:
            continue
        try:
            points.append((float(row[needed["x"]]), float(row[needed["y"]]), float(row[needed["v"]])))
        except ValueError:
            sys.exit(f"ir_map: unreadable row in {path}: {row}")
    if not points:
        sys.exit(f"ir_map: no points on layer {layer} in {path}")
    return points


def color(fraction):
    # Blue at no drop, through green and yellow, to red at the worst drop
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low) if high > low else 0.0
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the rise above 0 V")
    parser.add_argument("--layer", default="", help="only points on this layer")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    points = read_points(args.voltages, args.layer)
    drops = [(x, y, v if args.ground else args.supply - v) for x, y, v in points]
    worst = max(d for _, _, d in drops)
    x_low = min(x for x, _, _ in drops)
    y_low = min(y for _, y, _ in drops)
    width = int((max(x for x, _, _ in drops) - x_low) * args.scale) + 1
    height = int((max(y for _, y, _ in drops) - y_low) * args.scale) + 1

    # Keep the worst drop that falls in each pixel, then close gaps of a few pixels between pins.
    # Wider gaps, such as the macros, stay grey.
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = int((x - x_low) * args.scale)
        row = height - 1 - int((y - y_low) * args.scale)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    reach = max(1, int(round(args.scale * 1.5)))
    for line in grid:
        last, last_column = None, -reach - 1
        for column in range(width):
            if line[column] is not None:
                last, last_column = line[column], column
            elif column - last_column <= reach:
                line[column] = last
    for column in range(width):
        last, last_row = None, -reach - 1
        for row in range(height):
            if grid[row][column] is not None:
                last, last_row = grid[row][column], row
            elif row - last_row <= reach:
                grid[row][column] = last
    pixels = [[(200, 200, 200) if value is None else color(value / worst if worst > 0 else 0.0)
               for value in line] for line in grid]
    write_png(args.output, width, height, pixels)
    print(f"ir_map: {len(points)} points, worst drop {1000 * worst:.2f} mV "
          f"({100 * worst / args.supply:.2f}% of {args.supply} V), wrote {args.output}")


if __name__ == "__main__":
    main()
