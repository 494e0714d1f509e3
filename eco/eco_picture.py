#!/usr/bin/env python3
"""Picture of the used spare cells and the wires that metal revision 1 routed."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "eco"))
from check_spares import REVISION, SPARE, read_def, read_lef  # noqa: E402
from splice_nets import net_entries  # noqa: E402

# Layer, fill colour and frame colour of each kind, drawn in this order
KINDS = {
    "die": (1, "#ffffff", "#000000"),
    "macro": (2, "#b0b0b0", "#606060"),
    "cell": (3, "#e4ecf4", "#e4ecf4"),
    "spare": (4, "#f0a0a0", "#c06060"),
    "revision": (5, "#0050ff", "#0050ff"),
    "wire": (6, "#00a000", "#00a000"),
    "used": (7, "#e00000", "#800000"),
}
WIRE_WIDTH_UM = 0.4
MARGIN_UM = 6.0


def wire_paths(lines, units):
    """Yield the point lists of each routed segment of a DEF net entry."""
    text = " ".join(line.strip() for line in lines)
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        points = []
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part.split("RECT")[0]):
            px = last[0] if x == "*" else float(x) / units
            py = last[1] if y == "*" else float(y) / units
            last = (px, py)
            points.append(db.DPoint(px, py))
        if len(points) > 1:
            yield points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    print(f"Drawing the change in {args.def_file}")
    masters = read_lef(args.lef)
    components, _ = read_def(args.def_file)
    text = open(args.def_file).read()
    units = float(text.split("UNITS DISTANCE MICRONS", 1)[1].split(";", 1)[0])
    die = [float(v) / units for v in
           text.split("DIEAREA", 1)[1].split(";", 1)[0].replace("(", " ").replace(")", " ").split()]
    used = set()
    with open(args.connections) as handle:
        for line in handle:
            if line.startswith("spare_"):
                used.add(line.split("\t")[0])
    with open(args.touched) as handle:
        touched = [line.strip().replace("\\", "") for line in handle if line.strip()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    outline = db.DBox(die[0], die[1], die[2], die[3])
    top.shapes(layers["die"]).insert(db.DPath([outline.p1, db.DPoint(outline.left, outline.top), outline.p2,
                                               db.DPoint(outline.right, outline.bottom), outline.p1], 0.5))

    # Draw each placed instance by its kind
    view_box = db.DBox()
    counts = dict.fromkeys(KINDS, 0)
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None or comp["x"] is None:
            continue
        width, height = master["size"]
        box = db.DBox(comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        if master["class"].startswith("BLOCK"):
            kind = "macro"
        elif name in used:
            kind = "used"
            view_box += box
        elif SPARE.match(name):
            kind = "spare"
        elif REVISION.match(name):
            kind = "revision"
        elif master["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

    # Draw the wiring of every touched net
    lines, entries = net_entries(args.def_file)
    for net in touched:
        if net not in entries:
            print(f"FAIL  {net} is not in {args.def_file}")
            return 1
        for points in wire_paths(lines[slice(*entries[net])], units):
            path = db.DPath(points, WIRE_WIDTH_UM)
            top.shapes(layers["wire"]).insert(path)
            view_box += path.bbox()
            counts["wire"] += 1
    print(", ".join(f"{count} {kind}" for kind, count in counts.items() if kind != "die"))
    if counts["used"] != len(used) or counts["wire"] == 0:
        print(f"FAIL  drew {counts['used']} of {len(used)} used spares and {counts['wire']} wire segments")
        return 1

    # Render the region of the change, used spares on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for kind, (number, fill, frame) in KINDS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    region = view_box.enlarged(MARGIN_UM, MARGIN_UM)
    view.zoom_box(region)
    height = int(args.width * region.height() / region.width())
    view.save_image(args.out, args.width, height)
    print(f"Wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
