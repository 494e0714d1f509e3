#!/usr/bin/env python3
"""Picture of the placed cells with the spare clusters and revision cells marked."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import REVISION, SPARE, read_def, read_lef  # noqa: E402

# Layer, fill colour and frame colour of each kind
KINDS = {
    "die": (1, "#ffffff", "#000000"),
    "macro": (2, "#b0b0b0", "#606060"),
    "cell": (3, "#d8e4f0", "#d8e4f0"),
    "spare": (4, "#e00000", "#e00000"),
    "revision": (5, "#0050ff", "#0050ff"),
}
# Spares and revision cells are drawn this much larger than they are, so that they show
MARK_GROW_UM = 0.6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    print(f"Drawing the spare clusters of {args.def_file}")
    masters = read_lef(args.lef)
    components, _ = read_def(args.def_file)
    text = open(args.def_file).read()
    die = [float(v) for v in text.split("DIEAREA", 1)[1].split(";", 1)[0].replace("(", " ").replace(")", " ").split()]
    units = float(text.split("UNITS DISTANCE MICRONS", 1)[1].split(";", 1)[0])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    outline = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    top.shapes(layers["die"]).insert(db.DPath([outline.p1, db.DPoint(outline.left, outline.top), outline.p2,
                                               db.DPoint(outline.right, outline.bottom), outline.p1], 0.5))

    # Draw each placed instance by its kind
    counts = dict.fromkeys(KINDS, 0)
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None or comp["x"] is None:
            continue
        width, height = master["size"]
        box = db.DBox(comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        if master["class"].startswith("BLOCK"):
            kind = "macro"
        elif SPARE.match(name):
            kind = "spare"
            box = box.enlarged(MARK_GROW_UM, MARK_GROW_UM)
        elif REVISION.match(name):
            kind = "revision"
            box = box.enlarged(MARK_GROW_UM, MARK_GROW_UM)
        elif master["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    print(", ".join(f"{count} {kind}" for kind, count in counts.items() if kind != "die"))

    # Render with one colour a kind, marks on top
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
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"Wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
