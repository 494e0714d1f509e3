#!/usr/bin/env python3
"""IR sources under the bump array."""

import argparse
import math
import re
import sys

PITCH_UM = 50.0
SQUARE_UM = 20.0
NETS = ("VDD", "VSS")
# The checkerboard puts this net on the bump at the die's centre.
CENTRE_NET = "VDD"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not die:
        raise ValueError("no rectangular DIEAREA")
    die = tuple(int(value) / units for value in die.groups())

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError("no SPECIALNETS section")
    wires = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s*\+\s*(?:SHAPE|MASK|STYLE)\s+\S+)*\s*"
                r"((?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)\s*)+)", entry):
            coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", points)
            if len(coordinates) != 2:
                continue
            (x1, y1), (x2, y2) = coordinates
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segment = (int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units, int(width) / units)
            wires.setdefault((name.group(1), layer), []).append(segment)
    return die, wires


def straps(segments):
    """Straight segments as (vertical, centreline, low end, high end)."""
    result = []
    for x1, y1, x2, y2, width in segments:
        if x1 == x2 and y1 != y2:
            result.append((True, x1, min(y1, y2), max(y1, y2)))
        elif y1 == y2 and x1 != x2:
            result.append((False, y1, min(x1, x2), max(x1, x2)))
    return result


def bump_grid(die):
    llx, lly, urx, ury = die
    centre_x = (llx + urx) / 2
    centre_y = (lly + ury) / 2
    columns = range(-math.floor((centre_x - llx) / PITCH_UM), math.floor((urx - centre_x) / PITCH_UM) + 1)
    rows = range(-math.floor((centre_y - lly) / PITCH_UM), math.floor((ury - centre_y) / PITCH_UM) + 1)
    other = NETS[1] if CENTRE_NET == NETS[0] else NETS[0]
    return [(centre_x + column * PITCH_UM, centre_y + row * PITCH_UM,
             CENTRE_NET if (column + row) % 2 == 0 else other)
            for row in rows for column in columns]


def landing_points(bump_x, bump_y, top, below):
    """Points on the top straps under the square: its edges and the crossings of the straps below."""
    half = SQUARE_UM / 2
    points = []
    for vertical, centre, low, high in top:
        across, along = (bump_x, bump_y) if vertical else (bump_y, bump_x)
        if abs(centre - across) > half or high < along - half or low > along + half:
            continue
        start = max(low, along - half)
        end = min(high, along + half)
        crossings = sorted(other_centre for other_vertical, other_centre, other_low, other_high in below
                           if other_vertical != vertical and start <= other_centre <= end
                           and other_low <= centre <= other_high)
        for position in [start] + crossings + [end]:
            points.append((centre, position) if vertical else (position, centre))
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="layout with the power grid")
    parser.add_argument("--out", required=True, help="TOML file to write")
    parser.add_argument("--layer", default="M9", help="layer the bumps land on")
    parser.add_argument("--below", default="M8", help="strap layer under it, whose crossings give the points")
    args = parser.parse_args()

    print(f"Reading the die and the {args.layer} and {args.below} straps of {args.def_file}")
    try:
        die, wires = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = []
    sources = {net: [] for net in NETS}
    bumps = bump_grid(die)
    print(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(bumps)} bumps over it")
    for bump_x, bump_y, net in bumps:
        top = straps(wires.get((net, args.layer), []))
        below = straps(wires.get((net, args.below), []))
        points = landing_points(bump_x, bump_y, top, below)
        print(f"  {net} bump at ({bump_x:.3f}, {bump_y:.3f}): {len(points)} points")
        if not points:
            failures.append(f"{net} bump at ({bump_x:.3f}, {bump_y:.3f}) has no {args.layer} strap under it")
        sources[net] += points
    for net in NETS:
        if not sources[net]:
            failures.append(f"{net} has no source")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    # Write the sources
    lines = [
        "# Bump sources for static IR",
        f"# Generated by scripts/bump_sources.py from the layout's {args.layer} and {args.below} straps; do not edit.",
        f"# Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Bumps at a {PITCH_UM:g} um pitch are centred on it,",
        f"# {CENTRE_NET} at the centre and the rails alternating, each landing on a {SQUARE_UM:g} um square.",
        f"# The points lie on the {args.layer} straps under each square, at its edges and where the same net's",
        f"# {args.below} straps cross, so the whole strap under a square is at the bump's potential.",
        "[power.sources]",
    ]
    for net in NETS:
        lines.append(f"{net} = [")
        lines += [f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in sorted(sources[net])]
        lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"Wrote {sum(len(points) for points in sources.values())} points to {args.out}")
    print("Bump sources: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
