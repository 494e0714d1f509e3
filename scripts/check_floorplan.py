#!/usr/bin/env python3
"""Floorplan and scan targets of a placed design."""

import argparse
import re
import sys

TARGET_UTILIZATION = 53.0
# The outline is sized at 53% from the scan netlist and snapped to whole rows and
# sites, which moves utilization by under 0.5 points. Port buffers and the floorplan's
# resizing add about one point more by global placement.
UTILIZATION_TOLERANCE = 1.5
MAX_ASPECT = 1.3
NORTH_KEEPOUT_UM = 10.0
PIN_CHANNEL_UM = 9.9
PIN_LAYER = "M5"
SIGNAL_TOP_LAYER = "M7"
SUPPLY_ONLY_LAYERS = ("M8", "M9")
PLAIN_FLOPS = 2
MACRO_COUNT = 11

DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def north_order():
    names = []
    for stream, width in (("geom", 64), ("res", 48), ("out", 64)):
        names += [f"{stream}_valid", f"{stream}_ready"]
        names += [f"{stream}_data[{bit}]" for bit in range(width)]
    return names


def south_set():
    names = ["clk", "rst_n", "cfg_clk", "cfg_rst_n", "cfg_req", "cfg_write",
             "cfg_ack", "cfg_irq", "test_clk", "test_mode", "scan_en"]
    names += [f"cfg_addr[{bit}]" for bit in range(6)]
    names += [f"cfg_wdata[{bit}]" for bit in range(32)]
    names += [f"cfg_rdata[{bit}]" for bit in range(32)]
    names += [f"scan_in[{bit}]" for bit in range(16)]
    names += [f"scan_out[{bit}]" for bit in range(16)]
    return set(names)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    design["die"] = [tuple(int(v) / units for v in point)
                     for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    rows = [(int(x) / units, int(y) / units, int(count_x), int(step_x) / units, site)
            for site, x, y, count_x, step_x in
            re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    design["rows"] = rows

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((unescape(name), master, status, int(x) / units, int(y) / units, orient))
        elif entry.strip().startswith("-"):
            components.append((unescape(entry.split()[1]), entry.split()[2], "UNPLACED", 0, 0, "N"))
    design["components"] = components

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if name and not re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            pins.append((unescape(name.group(1)), layer.group(1) if layer else None,
                         int(place.group(2)) / units if place else None,
                         int(place.group(3)) / units if place else None))
    design["pins"] = pins

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", nets.group(1))) if nets else set()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special.group(1))) if special else set()
    return design


def read_setting(path, name):
    """A make variable (NAME = value) or a Tcl variable (set name value)."""
    for line in open(path):
        match = re.match(rf"\s*(?:export\s+)?{name}\s*[?:]?=\s*(\S+)", line)
        match = match or re.match(rf"\s*set\s+{name}\s+(\S+)", line)
        if match:
            return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pdn", required=True)
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    print(f"Checking {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)

    # Outline
    die = design["die"]
    check(len(die) == 2, f"outline is a rectangle ({len(die)} points)")
    (die_llx, die_lly), (die_urx, die_ury) = die[0], die[-1]
    rows = design["rows"]
    core_llx = min(row[0] for row in rows)
    core_lly = min(row[1] for row in rows)
    core_urx = max(row[0] + row[2] * row[3] for row in rows)
    core_ury = max(row[1] for row in rows) + 0.27
    width = core_urx - core_llx
    height = core_ury - core_lly
    check(width >= height, f"long edge north: core {width:.2f} x {height:.2f} um")
    check(width / height <= MAX_ASPECT, f"aspect {width / height:.3f} at most {MAX_ASPECT}")

    # Utilization: cells, taps and macros over the core
    missing = sorted({c[1] for c in design["components"] if c[1] not in sizes})
    check(not missing, f"every master has a LEF size (missing: {' '.join(missing[:5])})")
    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in design["components"] if c[1] in sizes)
    utilization = 100.0 * area / (width * height)
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}%")
    setting = read_setting(args.floorplan, "target_utilization")
    check(setting is not None and abs(float(setting) * 100 - TARGET_UTILIZATION) < 1e-6,
          f"floorplan sizes the outline at {TARGET_UTILIZATION}% (set to {setting})")

    # Macros
    macros = []
    for name, master, status, x, y, orient in design["components"]:
        if master.startswith("fakeram"):
            macro_width, macro_height = sizes[master]
            macros.append((name, DEF_ORIENT.get(orient, orient), status, x, y, x + macro_width, y + macro_height))
    check(len(macros) == MACRO_COUNT, f"{len(macros)} macros, {MACRO_COUNT} expected")
    for name, orient, status, llx, lly, urx, ury in macros:
        check(orient in ("R0", "MY"), f"{name} in R0 or MY ({orient})")
        check(status in ("FIXED", "FIRM"), f"{name} fixed ({status})")
        check(llx >= core_llx - 1e-6 and urx <= core_urx + 1e-6 and lly >= core_lly - 1e-6 and ury <= core_ury + 1e-6,
              f"{name} inside the core")
        check(core_ury - ury >= NORTH_KEEPOUT_UM - 1e-6,
              f"{name} {core_ury - ury:.2f} um from the north edge, at least {NORTH_KEEPOUT_UM}")
        # Channel in front of the pin edge: west for R0, east for MY
        if orient == "R0":
            front = llx - max([o[5] for o in macros if o[5] <= llx + 1e-6 and o[4] < ury and o[6] > lly] + [core_llx])
        else:
            front = min([o[3] for o in macros if o[3] >= urx - 1e-6 and o[4] < ury and o[6] > lly] + [core_urx]) - urx
        check(front >= PIN_CHANNEL_UM, f"{name} has {front:.2f} um in front of its pins, at least {PIN_CHANNEL_UM}")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first], macros[second]
            overlap = a[3] < b[5] - 1e-6 and b[3] < a[5] - 1e-6 and a[4] < b[6] - 1e-6 and b[4] < a[6] - 1e-6
            if overlap:
                check(False, f"{a[0]} and {b[0]} overlap")

    # Pins
    pins = {name: (layer, x, y) for name, layer, x, y in design["pins"]}
    expected_north = north_order()
    north = sorted((p for p in design["pins"] if p[3] is not None and abs(p[3] - die_ury) < 1.0), key=lambda p: p[2])
    south = [p for p in design["pins"] if p[3] is not None and abs(p[3] - die_lly) < 1.0]
    check([p[0] for p in north] == expected_north,
          f"north edge holds the {len(expected_north)} stream pins in the stream switch's order")
    check({p[0] for p in south} == south_set() and len(south) == len(south_set()),
          f"south edge holds the {len(south_set())} clock, reset, register port and test pins ({len(south)} found)")
    check(len(pins) == len(expected_north) + len(south_set()), f"{len(pins)} signal pins in all")
    wrong_layer = sorted(name for name, (layer, x, y) in pins.items() if layer != PIN_LAYER)
    check(not wrong_layer, f"every pin on {PIN_LAYER} ({' '.join(wrong_layer[:5])})")

    # Routing layers
    top = read_setting(args.config, "MAX_ROUTING_LAYER")
    check(top == SIGNAL_TOP_LAYER, f"signal routing tops out at {SIGNAL_TOP_LAYER} ({top})")
    high = sorted(design["signal_layers"] & set(SUPPLY_ONLY_LAYERS))
    check(not high, f"no signal wire on {' '.join(SUPPLY_ONLY_LAYERS)} ({' '.join(high)})")
    grid = open(args.pdn).read()
    for layer in SUPPLY_ONLY_LAYERS:
        check(re.search(rf"add_pdn_stripe .*-layer {layer}\b", grid) is not None and layer in design["supply_layers"],
              f"power straps on {layer}")

    # Scan flops
    plain = [c[0] for c in design["components"] if re.match(r"DFF", c[1])]
    scan = [c[0] for c in design["components"] if c[1].startswith("SDFH")]
    check(len(scan) > 0, f"{len(scan)} scan flops")
    check(len(plain) == PLAIN_FLOPS, f"{len(plain)} plain flops, the shift phase counter's {PLAIN_FLOPS}")

    print(f"Floorplan checks: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
