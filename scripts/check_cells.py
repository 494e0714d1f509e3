#!/usr/bin/env python3
"""Cell targets of the final layout."""

import argparse
import re
import sys

from check_floorplan import TARGET_UTILIZATION, UTILIZATION_TOLERANCE

HOLD_AREA_MAX_PCT = 8.0
SLVT_SHARE_MAX_PCT = 28.0
# Hold repair names each buffer it adds hold1, hold2 and so on.
HOLD_NAME = re.compile(r"^hold\d+$")
# The spare and revision cells may raise the final utilization by their own share.
SPARE_NAME = re.compile(r"^(spare_c\d+_\w+|u_reg_file\.u_metal_revision\..*)$")
SLVT_SUFFIX = "_SL"


def read_lef(paths):
    """Size and class of each macro, and the site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = {"class": "CORE", "size": None}
                elif name and words[:1] == ["CLASS"] and kind == "MACRO":
                    masters[name]["class"] = " ".join(words[1:])
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
                elif name and words[:2] == ["END", name]:
                    kind = name = None
    return masters, sites


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(site, int(x) / units, int(y) / units, int(count_x), int(count_y), int(step_x) / units)
            for site, x, y, count_x, count_y, step_x in
            re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                       text, re.M)]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS states {section.group(1)} and holds {len(components)}")
    return rows, [(name.replace("\\", ""), master) for name, master in components]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    print(f"Checking the cell targets of {args.def_file}")
    try:
        masters, sites = read_lef(args.lef)
        rows, components = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  {error}")
        print("Cell targets: FAIL")
        return 1

    # Sort instances by the LEF class of their masters
    missing = sorted({master for _, master in components if not (masters.get(master) or {}).get("size")})
    check(not missing, f"every master has a LEF size (missing: {' '.join(missing[:5])})")
    check(bool(rows), f"{len(rows)} rows")
    if missing or not rows:
        print("Cell targets: FAIL")
        return 1
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "hold": 0.0, "spare": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "spacers": 0, "hold": 0, "slvt": 0, "spare": 0}
    for name, master in components:
        width, height = masters[master]["size"]
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind == "CORE SPACER":
            counts["spacers"] += 1
            continue
        else:
            group = "cells"
            if HOLD_NAME.match(name):
                counts["hold"] += 1
                area["hold"] += width * height
            if master.endswith(SLVT_SUFFIX):
                counts["slvt"] += 1
            if SPARE_NAME.match(name):
                counts["spare"] += 1
                area["spare"] += width * height
        counts[group] += 1
        area[group] += width * height
    print(f"{counts['cells']} cells ({area['cells']:.1f} um2), {counts['taps']} taps, "
          f"{counts['macros']} macros, {counts['spacers']} fill and decap cells left out")
    check(counts["cells"] > 0, "the layout has standard cells")
    if not counts["cells"]:
        print("Cell targets: FAIL")
        return 1

    # Hold buffers against cell area
    hold_pct = 100.0 * area["hold"] / area["cells"]
    check(hold_pct < HOLD_AREA_MAX_PCT,
          f"hold buffers {counts['hold']}, {area['hold']:.1f} um2, {hold_pct:.2f}% of cell area, "
          f"under {HOLD_AREA_MAX_PCT:g}%")

    # SLVT share of cells
    slvt_pct = 100.0 * counts["slvt"] / counts["cells"]
    check(slvt_pct <= SLVT_SHARE_MAX_PCT,
          f"SLVT cells {counts['slvt']}, {slvt_pct:.2f}% of cells, at most {SLVT_SHARE_MAX_PCT:g}%")

    # Cells, taps and macros over the core
    core_llx = min(row[1] for row in rows)
    core_lly = min(row[2] for row in rows)
    core_urx = max(row[1] + row[3] * row[5] for row in rows)
    core_ury = max(row[2] + row[4] * sites.get(row[0], (0, 0))[1] for row in rows)
    core_area = (core_urx - core_llx) * (core_ury - core_lly)
    check(core_area > 0, f"core {core_urx - core_llx:.3f} x {core_ury - core_lly:.3f} um from the rows")
    if core_area > 0:
        utilization = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area
        spare_share = 100.0 * area["spare"] / core_area
        check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE + spare_share,
              f"utilization {utilization:.3f}% within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}%, "
              f"plus the spare and revision cells' {spare_share:.3f}%")

    print("Cell targets: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
