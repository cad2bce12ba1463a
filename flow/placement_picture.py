#!/usr/bin/env python3
"""Placement picture of a layout DEF with macros, rows, cells, spare clusters, the sample region and pins."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

# layer, fill, frame, dither pattern (0 solid, 1 hollow)
STYLE = {
    "rows": (1, 0xdde6f0, 0xdde6f0, 0),
    "cells": (2, 0x9a9a9a, 0x9a9a9a, 0),
    "region": (3, 0x1f5fbf, 0x1f5fbf, 1),
    "macros": (4, 0x2b3a55, 0x2b3a55, 0),
    "spares": (5, 0xe8331c, 0xe8331c, 0),
    "pins": (6, 0x14a03c, 0x14a03c, 0),
    "die": (7, 0x000000, 0x000000, 1),
}

# markers in micrometres, so that single cells and pins show at the picture's scale
SPARE_MARK = 14.0
PIN_MARK = 30.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        cells.append((name, master, int(x), int(y), orient))
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split("\n    - ")[1:]:
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if placed:
            pins.append((int(placed.group(1)), int(placed.group(2))))
    return units, die, rows, cells, pins


def master_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan plan with the sample region's box")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    units, die, rows, cells, pins = read_def(args.def_file)
    sizes = master_sizes(args.lef)
    plan = open(args.plan).read()
    region = re.search(r"dbBox_create \$region " + r" ".join([r"\[ord::microns_to_dbu ([\d.]+)\]"] * 4), plan)
    if not region:
        raise SystemExit("no sample region in %s" % args.plan)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLE.items()}
    row_height = int(3.78 * units)

    for x0, y, x1 in rows:
        top.shapes(layers["rows"]).insert(db.Box(x0, y, x1, y + row_height))
    box = [int(round(float(value) * units)) for value in region.groups()]
    top.shapes(layers["region"]).insert(db.Box(*box))
    top.shapes(layers["die"]).insert(db.Box(*die))

    spares = 0
    missing = set()
    for name, master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (int(round(value * units)) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_IHPSG13"):
            top.shapes(layers["macros"]).insert(db.Box(x, y, x + width, y + height))
        elif name.startswith("spare_"):
            spares += 1
            half = int(SPARE_MARK * units / 2)
            cx, cy = x + width // 2, y + height // 2
            top.shapes(layers["spares"]).insert(db.Box(cx - half, cy - half, cx + half, cy + half))
        else:
            top.shapes(layers["cells"]).insert(db.Box(x, y, x + width, y + height))
    if missing:
        raise SystemExit("no size for " + ", ".join(sorted(missing)))

    half = int(PIN_MARK * units / 2)
    for x, y in pins:
        top.shapes(layers["pins"]).insert(db.Box(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, fill, frame, dither) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % number
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 3 if name in ("region", "die") else 1
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(args.out, args.width, height)
    print("%d cells, %d spares, %d pins, %d rows" % (len(cells), spares, len(pins), len(rows)))


if __name__ == "__main__":
    main()
