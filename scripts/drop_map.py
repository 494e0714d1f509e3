#!/usr/bin/env python3
"""Static drop report and map"""

import argparse
import csv
import os
import re
import sys
import tomllib

import numpy
import klayout.db as db
import klayout.lay as lay

RAILS = ("VDD", "VSS")
BIN_UM = 2.0
LEVELS = 10
COLORS = (0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026)
PICTURE_WIDTH = 900

# The voltage files give microvolts
CSV_ROUNDING = 0.5e-6


class Failure(Exception):
    pass


def read_log(path):
    """Return the supply and worst drop that the solver printed, in volts."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\d+)\.(\d+)e([-+]\d+)\s*V", text, re.M)
        if not match:
            raise Failure(f"{path} has no '{label}' line")
        whole, fraction, exponent = match.groups()
        figures[key] = float(f"{whole}.{fraction}e{exponent}")

        # Half a unit of the last digit printed
        figures[f"{key}_rounding"] = 0.5 * 10 ** (int(exponent) - len(fraction))
    return figures


def read_voltages(path, rail, supply):
    """Return the x, y, drop and instance of each cell supply pin."""
    rows = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                if row["Terminal"] != rail:
                    raise Failure(f"{path}: terminal {row['Terminal']} of {row['Instance']} is not on {rail}")
                voltage = float(row["Voltage"])
                drop = supply - voltage if rail == "VDD" else voltage
                rows.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    except (OSError, KeyError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if not rows:
        raise Failure(f"{path} has no voltages")
    return rows


def read_die(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
    try:
        return (x0 / units, y0 / units, x1 / units, y1 / units)
    except NameError:
        raise Failure(f"{path} has no die area or units")


def draw_map(rows, worst, sources, die, title, path):
    """Draw the largest drop in each bin, with the sources and the worst pin."""
    x0, y0, x1, y1 = die
    columns = int(numpy.ceil((x1 - x0) / BIN_UM))
    lines = int(numpy.ceil((y1 - y0) / BIN_UM))
    drops = numpy.full((columns, lines), -1.0)
    for x, y, drop, _ in rows:
        column = min(columns - 1, int((x - x0) / BIN_UM))
        line = min(lines - 1, int((y - y0) / BIN_UM))
        drops[column, line] = max(drops[column, line], drop)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop_map")
    scale = max(worst[2], 1e-9)
    for level in range(LEVELS):
        region = db.Region()
        low = level * scale / LEVELS
        high = (level + 1) * scale / LEVELS
        for column, line in zip(*numpy.nonzero((drops >= low) & ((drops < high) | (level == LEVELS - 1)) & (drops >= 0))):
            region.insert(db.DBox(x0 + column * BIN_UM, y0 + line * BIN_UM,
                                  x0 + (column + 1) * BIN_UM, y0 + (line + 1) * BIN_UM).to_itype(layout.dbu))
        top.shapes(layout.layer(level + 1, 0)).insert(region.merged())

    # Add the outline, sources, worst pin, legend and labels
    marks = layout.layer(100, 0)
    top.shapes(marks).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                       db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))
    for x, y in sources:
        top.shapes(marks).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
    wx, wy = worst[0], worst[1]
    top.shapes(marks).insert(db.DPath([db.DPoint(wx - 4, wy), db.DPoint(wx + 4, wy)], 0.5))
    top.shapes(marks).insert(db.DPath([db.DPoint(wx, wy - 4), db.DPoint(wx, wy + 4)], 0.5))
    top.shapes(marks).insert(db.DText(f"worst {worst[2] * 1000:.2f} mV", db.DTrans(db.DVector(wx + 5, wy + 2))))
    top.shapes(marks).insert(db.DText(title, db.DTrans(db.DVector(x0, y1 + 6))))
    legend_x = x1 + 8
    step = (y1 - y0) / LEVELS
    for level in range(LEVELS):
        box = db.DBox(legend_x, y0 + level * step, legend_x + 8, y0 + (level + 1) * step)
        top.shapes(layout.layer(level + 1, 0)).insert(box)
    for level in range(LEVELS + 1):
        top.shapes(marks).insert(db.DText(f"{level * scale / LEVELS * 1000:.2f} mV",
                                          db.DTrans(db.DVector(legend_x + 10, y0 + level * step - 1))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for level, color in enumerate(COLORS):
        layer = lay.LayerPropertiesNode()
        layer.source = f"{level + 1}/0@1"
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 0
        view.insert_layer(view.end_layers(), layer)
    layer = lay.LayerPropertiesNode()
    layer.source = "100/0@1"
    layer.fill_color = 0x000000
    layer.frame_color = 0x000000
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)
    view.zoom_box(db.DBox(x0 - 5, y0 - 5, x1 + 45, y1 + 12))
    height = int(PICTURE_WIDTH * (y1 - y0 + 17) / (x1 - x0 + 50))
    view.save_image(path, PICTURE_WIDTH, height)


def main():
    parser = argparse.ArgumentParser(description="Report the worst static drop of each rail and draw its map.")
    parser.add_argument("--ir", required=True, help="sign-off's IR folder of one workload")
    parser.add_argument("--workload", required=True, help="name of the workload")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that sign-off analysed")
    parser.add_argument("--sources", required=True, help="sign-off's IR sources (TOML)")
    parser.add_argument("--out", required=True, help="report folder")
    args = parser.parse_args()

    lines = [f"Static drop, {args.workload}", "",
             f"Taken from sign-off's IR run in {os.path.relpath(args.ir)}.", "",
             f"  {'rail':<5} {'drop_mV':>8} {'percent':>8} {'x_um':>8} {'y_um':>8}  cell"]
    try:
        die = read_die(args.def_path)
        with open(args.sources, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        supply = None
        for rail in RAILS:
            print(f"Reading the {rail} drop of {args.workload}")
            figures = read_log(os.path.join(args.ir, f"{rail}.log"))
            if rail == "VDD":
                supply = figures["supply"]
            rows = read_voltages(os.path.join(args.ir, f"{rail}.voltage.csv"), rail, supply)
            worst = max(rows, key=lambda row: row[2])

            # The pins' worst must be the solver's worst, to the digits that both print
            if abs(worst[2] - figures["worst"]) > figures["worst_rounding"] + CSV_ROUNDING:
                raise Failure(f"{rail}: the worst pin drops {worst[2] * 1000:.3f} mV, "
                              f"the solver's worst is {figures['worst'] * 1000:.3f} mV")
            percent = 100 * worst[2] / supply
            lines.append(f"  {rail:<5} {worst[2] * 1000:>8.2f} {percent:>8.2f} {worst[0]:>8.2f} {worst[1]:>8.2f}  {worst[3]}")
            print(f"  worst {worst[2] * 1000:.2f} mV ({percent:.2f}%) at {worst[3]} ({worst[0]:.2f}, {worst[1]:.2f})")
            picture = os.path.join(args.out, f"{args.workload}_{rail}.png")
            points = [(x, y) for layer, x, y in sources.get(rail, [])]
            if not points:
                raise Failure(f"{args.sources} has no {rail} sources")
            draw_map(rows, worst, points, die,
                     f"{rail} drop, {args.workload}, {supply:.2f} V, {len(points)} sources", picture)
            print(f"  drew {picture}")
    except (Failure, OSError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    lines += ["", f"Maps: {args.workload}_VDD.png and {args.workload}_VSS.png, with the largest drop in each "
                  f"{BIN_UM:g} um square,", "the IR sources as black squares and the worst pin as a cross. "
                  "The areas without cell pins are the macros.", ""]
    path = os.path.join(args.out, f"{args.workload}_ir.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"Wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
