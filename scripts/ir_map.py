#!/usr/bin/env python3
"""IR drop maps of VDD and VSS at the margined peak."""

import os
import argparse
import base64
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_rows(path, columns, delimiter=","):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    reader = csv.DictReader(lines, delimiter=delimiter)
    missing = [name for name in columns if name not in (reader.fieldnames or [])]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    rows = list(reader)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, path, row):
    try:
        value = float(text)
    except (TypeError, ValueError):
        value = math.nan
    if not math.isfinite(value):
        fail(f"unreadable number {text!r} in {path}: {row}")
    return value


def read_config(path, root):
    # Collect the configuration and the files that it includes
    tables = []
    pending = [Path(path)]
    while pending:
        current = pending.pop(0)
        try:
            with open(current, "rb") as handle:
                table = tomllib.load(handle)
        except OSError as error:
            fail(f"cannot read {current}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            fail(f"{current}: {error}")
        tables.append(table)
        include = table.get("include", [])
        pending += [root / name for name in ([include] if isinstance(include, str) else include)]
    merged = {"macro_mw": {}}
    for table in tables:
        power = table.get("power", {})
        merged["macro_mw"].update(power.get("macro_mw", {}))
        for key in ("workload", "corner"):
            if key in power:
                merged[key] = power[key]
        if "ir_drop_pct" in table.get("limits", {}):
            merged["ir_drop_pct"] = table["limits"]["ir_drop_pct"]
    for key in ("workload", "ir_drop_pct"):
        if key not in merged:
            fail(f"{path} and its includes set no {key}")
    return merged


def read_power(path, macro_mw):
    # Sum the instances and add each macro's configured power, as the sign-off run does
    rows = read_rows(path, ("instance", "cell", "total_w"), delimiter="\t")
    total = 0.0
    macros = 0
    for row in rows:
        total += number(row["total_w"], path, row)
        if row["cell"] in macro_mw:
            total += float(macro_mw[row["cell"]]) / 1000.0
            macros += 1
    if macro_mw and macros == 0:
        fail(f"{path} has no instance of {', '.join(macro_mw)}")
    return total, len(rows), macros


def read_log(path):
    # Take the figures of OpenROAD's IR report
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    figures = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage")):
        found = re.search(rf"^{label}\s*:\s*(\S+)\s*[WV]\s*$", text, re.MULTILINE)
        if not found:
            fail(f"{path} has no '{label}' line")
        figures[key] = number(found.group(1), path, label)
    return figures


def read_voltages(path, rail, supply):
    rows = read_rows(path, ("Instance", "Layer", "X location", "Y location", "Voltage"))
    points = []
    for row in rows:
        x = number(row["X location"], path, row)
        y = number(row["Y location"], path, row)
        voltage = number(row["Voltage"], path, row)
        if not -1e-6 <= voltage <= supply + 1e-6:
            fail(f"voltage {voltage} V outside 0 to {supply} V in {path}: {row}")
        drop = supply - voltage if rail == "VDD" else voltage
        points.append((x, y, drop, row["Instance"], row["Layer"]))
    return points


def read_bumps(path):
    rows = read_rows(path, ("name", "net", "x_um", "y_um", "layer", "landing_x_low_um", "landing_y_low_um",
                            "landing_width_um", "landing_height_um"))
    bumps = []
    for row in rows:
        if row["net"] not in RAILS:
            fail(f"bump {row['name']} in {path} is on {row['net']}, not VDD or VSS")
        bumps.append({
            "name": row["name"],
            "net": row["net"],
            "x": number(row["x_um"], path, row),
            "y": number(row["y_um"], path, row),
            "x_low": number(row["landing_x_low_um"], path, row),
            "y_low": number(row["landing_y_low_um"], path, row),
            "width": number(row["landing_width_um"], path, row),
            "height": number(row["landing_height_um"], path, row),
        })
    return bumps


def read_outlines(path):
    rows = read_rows(path, ("kind", "name", "x_low_um", "y_low_um", "x_high_um", "y_high_um"))
    die = None
    macros = []
    for row in rows:
        box = tuple(number(row[key], path, row) for key in ("x_low_um", "y_low_um", "x_high_um", "y_high_um"))
        if box[2] <= box[0] or box[3] <= box[1]:
            fail(f"empty outline in {path}: {row}")
        if row["kind"] == "die":
            die = box
        elif row["kind"] == "macro":
            macros.append((row["name"], box))
        else:
            fail(f"unknown kind {row['kind']!r} in {path}")
    if die is None:
        fail(f"{path} has no die outline")
    if not macros:
        fail(f"{path} has no macro outline")
    return die, macros


def color(fraction):
    # Blue at no drop, through green and yellow, to red at the top of the scale
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def png_bytes(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def heat_map(points, die, scale, top):
    # Keep the worst drop that falls in each pixel, then close gaps of a few pixels between pins.
    # Wider gaps, such as the macros, stay grey.
    width = int(round((die[2] - die[0]) * scale))
    height = int(round((die[3] - die[1]) * scale))
    grid = [[None] * width for _ in range(height)]
    for x, y, drop, _, _ in points:
        column = min(width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die[1]) * scale)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    reach = max(1, int(round(scale * 1.5)))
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
    pixels = [[(200, 200, 200) if value is None else color(value / top) for value in line] for line in grid]
    return width, height, png_bytes(width, height, pixels)


def text(x, y, content, size=13, anchor="start", weight="normal", fill="black"):
    content = content.replace("&", "&amp;").replace("<", "&lt;").replace(">", "&gt;")
    return (f'<text x="{x:.1f}" y="{y:.1f}" font-family="DejaVu Sans, Arial, sans-serif" font-size="{size}" '
            f'text-anchor="{anchor}" font-weight="{weight}" fill="{fill}">{content}</text>')


def draw_rail(rail, points, figures, die, macros, bumps, args, path):
    supply = figures["supply"]
    margined = [(x, y, drop * args.margin, name, layer) for x, y, drop, name, layer in points]
    worst = max(margined, key=lambda point: point[2])
    limit = args.limit_pct / 100.0 * supply
    top = max(limit, worst[2])
    width, height, image = heat_map(margined, die, args.scale, top)

    left, title_height, bar_width, right = 60, 115, 40, 190
    bottom = 110
    canvas_width = left + width + 40 + bar_width + right
    canvas_height = title_height + height + bottom

    def to_x(x):
        return left + (x - die[0]) * args.scale

    def to_y(y):
        return title_height + (die[3] - y) * args.scale

    power_mw = figures["power"] * 1000.0
    parts = [
        f'<svg xmlns="http://www.w3.org/2000/svg" xmlns:xlink="http://www.w3.org/1999/xlink" width="{canvas_width}" height="{canvas_height}" '
        f'viewBox="0 0 {canvas_width} {canvas_height}">',
        "<!-- Generated by scripts/ir_map.py (make ir-maps) from a sign-off run's IR and power results -->",
        f'<rect width="{canvas_width}" height="{canvas_height}" fill="white"/>',
        text(left, 30, f"{rail} static IR drop at {args.margin:g} x peak power: {args.margin * power_mw:.1f} mW "
             f"({args.margin:g} x {power_mw:.1f} mW)", size=18, weight="bold"),
        text(left, 54, f"Corner {figures['corner']}, workload {figures['workload']}, supply {supply:g} V, "
             f"sign-off run {os.path.relpath(args.run)}"),
        text(left, 76, f"Drop of the sign-off run's static analysis scaled by {args.margin:g}: "
             f"static drop is linear in load current."),
        f'<image x="{left}" y="{title_height}" width="{width}" height="{height}" image-rendering="pixelated" '
        f'xlink:href="data:image/png;base64,{base64.b64encode(image).decode()}"/>',
        f'<rect x="{left}" y="{title_height}" width="{width}" height="{height}" fill="none" stroke="black" stroke-width="1.5"/>',
    ]

    # Draw the macros
    for _, box in macros:
        parts.append(f'<rect x="{to_x(box[0]):.1f}" y="{to_y(box[3]):.1f}" width="{(box[2] - box[0]) * args.scale:.1f}" '
                     f'height="{(box[3] - box[1]) * args.scale:.1f}" fill="none" stroke="black" stroke-width="1"/>')

    # Draw the rail's bump landings
    for bump in bumps:
        for stroke, stroke_width in (("white", 2.5), ("black", 1)):
            parts.append(f'<rect x="{to_x(bump["x_low"]):.1f}" y="{to_y(bump["y_low"] + bump["height"]):.1f}" '
                         f'width="{bump["width"] * args.scale:.1f}" height="{bump["height"] * args.scale:.1f}" '
                         f'fill="none" stroke="{stroke}" stroke-width="{stroke_width}"/>')
        parts.append(text(to_x(bump["x"]), to_y(bump["y"]) + 4, bump["name"], size=11, anchor="middle", weight="bold"))

    # Mark the worst point
    worst_x, worst_y = to_x(worst[0]), to_y(worst[1])
    parts.append(f'<circle cx="{worst_x:.1f}" cy="{worst_y:.1f}" r="7" fill="none" stroke="black" stroke-width="2"/>')
    parts.append(f'<circle cx="{worst_x:.1f}" cy="{worst_y:.1f}" r="9" fill="none" stroke="white" stroke-width="1.5"/>')

    # Draw the colour scale in mV and in percent of the supply
    bar_x = left + width + 40
    steps = 100
    for step in range(steps):
        rgb = color((step + 0.5) / steps)
        y = title_height + height * (1 - (step + 1) / steps)
        parts.append(f'<rect x="{bar_x}" y="{y:.2f}" width="{bar_width}" height="{height / steps + 0.5:.2f}" '
                     f'fill="rgb{rgb}"/>')
    parts.append(f'<rect x="{bar_x}" y="{title_height}" width="{bar_width}" height="{height}" fill="none" stroke="black"/>')
    parts.append(text(bar_x - 8, title_height - 16, "mV", size=12, anchor="end"))
    parts.append(text(bar_x + bar_width + 8, title_height - 16, "% of VDD", size=12))
    for tick in range(6):
        value = top * tick / 5
        y = title_height + height * (1 - tick / 5)
        parts.append(f'<line x1="{bar_x - 5}" y1="{y:.1f}" x2="{bar_x + bar_width + 5}" y2="{y:.1f}" stroke="black"/>')
        parts.append(text(bar_x - 8, y + 4, f"{1000 * value:.1f}", size=12, anchor="end"))
        parts.append(text(bar_x + bar_width + 8, y + 4, f"{100 * value / supply:.2f}%", size=12))
    for value, label in ((limit, "limit"), (worst[2], "worst")):
        y = title_height + height * (1 - value / top)
        parts.append(f'<line x1="{bar_x - 12}" y1="{y:.1f}" x2="{bar_x + bar_width + 12}" y2="{y:.1f}" '
                     f'stroke="black" stroke-width="2.5"/>')
        parts.append(text(bar_x + bar_width + 70, y + 4, label, size=12, weight="bold"))

    # Sum up under the map
    margin_mv = 1000 * (limit - worst[2])
    notes = [
        f"Worst: {1000 * worst[2]:.2f} mV ({100 * worst[2] / supply:.2f}% of VDD) at ({worst[0]:.1f}, {worst[1]:.1f}) um, "
        f"{worst[3]} on {worst[4]} (circled). Limit: {args.limit_pct:g}% of VDD = {1000 * limit:.1f} mV. "
        f"Margin: {margin_mv:.2f} mV ({100 * (limit - worst[2]) / supply:.2f}% of VDD).",
        f"{len(points):,} supply pins of {rail}. Rectangles: the {len(bumps)} {rail} bump landings. "
        f"Black outlines: {len(macros)} SRAM macros. Grey: no cell pin within 1.5 um.",
    ]
    for index, note in enumerate(notes):
        parts.append(text(left, title_height + height + 30 + 22 * index, note, size=12))
    parts.append("</svg>")
    path.write_text("\n".join(parts) + "\n")
    return worst, limit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of the sign-off run (holds ir/ and power/)")
    parser.add_argument("--config", required=True, help="sign-off configuration of the block")
    parser.add_argument("--bumps", required=True, help="bump list written by the power grid stage")
    parser.add_argument("--outlines", required=True, help="die and macro outlines written by the power grid stage")
    parser.add_argument("--out", required=True, help="folder for NET.ir_map.svg")
    parser.add_argument("--margin", type=float, default=1.25, help="factor on the workload's power")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    run = Path(args.run)
    config_path = Path(args.config)
    config = read_config(config_path, config_path.resolve().parent.parent)
    args.limit_pct = float(config["ir_drop_pct"]) * args.margin
    print(f"ir_map: limit {config['ir_drop_pct']}% at the workload's power, {args.limit_pct:g}% at {args.margin:g} times it")

    power, instances, macros_counted = read_power(run / "power" / "instances.tsv", config["macro_mw"])
    print(f"ir_map: {power * 1000:.2f} mW over {instances:,} instances, {macros_counted} macros at their configured power")
    bumps = read_bumps(args.bumps)
    die, macros = read_outlines(args.outlines)

    supply = read_log(run / "ir" / "VDD.log")["supply"]
    if supply <= 0:
        fail(f"{run / 'ir' / 'VDD.log'} gives a supply of {supply} V")

    # Read both rails before drawing either, so that a bad input leaves no map behind
    rails = {}
    for rail in RAILS:
        log = read_log(run / "ir" / f"{rail}.log")
        if abs(log["power"] - power) > 0.01 * power:
            fail(f"the IR run of {rail} used {log['power'] * 1000:.2f} mW, the power report gives {power * 1000:.2f} mW")
        rail_bumps = [bump for bump in bumps if bump["net"] == rail]
        if not rail_bumps:
            fail(f"{args.bumps} has no {rail} bump")
        rails[rail] = (read_voltages(run / "ir" / f"{rail}.voltage.csv", rail, supply), rail_bumps)
        print(f"ir_map: {rail}: {len(rails[rail][0]):,} points, {len(rail_bumps)} bumps")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    figures = {"power": power, "supply": supply, "corner": config.get("corner", "TT"), "workload": config["workload"]}
    for rail, (points, rail_bumps) in rails.items():
        path = out / f"{rail}.ir_map.svg"
        worst, limit = draw_rail(rail, points, figures, die, macros, rail_bumps, args, path)
        print(f"ir_map: {rail}: worst {1000 * worst[2]:.2f} mV ({100 * worst[2] / supply:.2f}% of VDD) "
              f"at ({worst[0]:.1f}, {worst[1]:.1f}) um at {args.margin:g} x power, "
              f"margin {1000 * (limit - worst[2]):.2f} mV to {args.limit_pct:g}%, wrote {path}")


if __name__ == "__main__":
    main()
