#!/usr/bin/env python3
"""Spare cell and revision cell check of a placed or routed layout."""

import argparse
import csv
import re
import sys

SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")
REVISION = re.compile(r"^u_reg_file\.u_metal_revision\.gen_bit\[(\d+)\]\.u_tie_(high|low)$")
TIE_MASTERS = ("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R")
REVISION_BITS = 8
# Logic levels searched from a revision bit to the read data register
REVISION_DEPTH = 12
# Longest distance from a logic cell to the centre of its nearest cluster, and the
# spares' share of standard cell area, from the plan's spare cell section
DISTANCE_MAX_UM = 20.0
SHARE_MIN_PCT = 1.0
SHARE_MAX_PCT = 2.0


def read_lef(paths):
    """Size, class and pin directions of each master."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_def(path):
    """Components with place and status, and each net's connections."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        status, x, y, orient = (place.group(1), int(place.group(2)) / units, int(place.group(3)) / units,
                                place.group(4)) if place else ("UNPLACED", None, None, None)
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2), "status": status, "x": x, "y": y, "orient": orient}
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS states {section.group(1)} and holds {len(components)}")
    nets_section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not nets_section:
        raise ValueError("no NETS section")
    nets = {}
    for statement in nets_section.group(2).split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        head = statement[match.end():].split("+", 1)[0]
        nets[match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if len(nets) != int(nets_section.group(1)):
        raise ValueError(f"NETS states {nets_section.group(1)} and holds {len(nets)}")
    return components, nets


def read_netlist_cells(path):
    """Instance names of a synthesized netlist, as the layout writes them."""
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\($", line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    if not names:
        raise ValueError(f"{path} holds no cell")
    return names


USED_HEADER = "# instance\tpin\tnet\tmeaning"


def read_used(path):
    """Pin connections of a metal change: instance, pin, net and meaning."""
    rows = []
    header = False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.rstrip("\n") == USED_HEADER:
                header = True
            if not line.strip() or line.startswith("#"):
                continue
            if not header:
                raise ValueError(f"{path}:{number}: row before the column header: {line.strip()[:120]}")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields[:3]):
                raise ValueError(f"{path}:{number}: unparsed row: {line.strip()[:120]}")
            rows.append({"instance": fields[0].replace("\\", ""), "pin": fields[1],
                         "net": fields[2].replace("\\", ""), "meaning": fields[3]})

    # Require the column header, as an empty list is valid and a truncated file must not pass for one
    if not header:
        raise ValueError(f"{path} has no column header line '{USED_HEADER}'")
    return rows


def read_plan(path):
    with open(path) as plan:
        rows = list(csv.DictReader(plan, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} lists no spare cell")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True, help="spare cell plan written by the placement stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist, whose cells the distance bound covers")
    parser.add_argument("--used", help="pin connections of a metal change, whose spare cells are in use")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    print(f"Checking the spare and revision cells of {args.def_file}")
    try:
        masters = read_lef(args.lef)
        components, nets = read_def(args.def_file)
        plan = read_plan(args.plan)
        synthesized = read_netlist_cells(args.synth)
        changes = read_used(args.used) if args.used else None
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL  {error}")
        print("Spare cells: FAIL")
        return 1

    # Connections of each instance pin
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # Listed connections of a metal change in the layout
    listed = {(row["instance"], row["pin"]): row["net"] for row in changes or []}
    if changes is not None:
        misplaced = [f"{instance}/{pin} on {pin_net.get((instance, pin), 'no net')}, {net} listed"
                     for (instance, pin), net in listed.items() if pin_net.get((instance, pin)) != net]
        check(not misplaced, f"{len(listed)} listed connections of {args.used} in the layout "
                             f"(not: {'; '.join(misplaced[:4])})")
        used_spares = sorted({instance for instance, _ in listed if SPARE.match(instance)})
        print(f"{len(used_spares)} spare cells in use by the list" + (f": {' '.join(used_spares)}" if used_spares else ""))

    # Every planned spare at its planned point, fixed, and no other spare
    spares = {name: comp for name, comp in components.items() if SPARE.match(name)}
    moved = [row["instance"] for row in plan
             if row["instance"] not in spares
             or spares[row["instance"]]["master"] != row["master"]
             or spares[row["instance"]]["status"] != "FIXED"
             or abs(spares[row["instance"]]["x"] - float(row["x_um"])) > 0.0005
             or abs(spares[row["instance"]]["y"] - float(row["y_um"])) > 0.0005]
    check(not moved, f"{len(plan)} planned spare cells in place and fixed (missing, moved or changed: {' '.join(moved[:5])})")
    unplanned = sorted(set(spares) - {row["instance"] for row in plan})
    check(not unplanned, f"no spare cell outside the plan (found: {' '.join(unplanned[:5])})")

    # Inputs tied to the cluster's own tie cell, outputs open, but for listed pins
    untied = []
    loaded = []
    unloaded = []
    idle = []
    for name, comp in sorted(spares.items()):
        cluster = SPARE.match(name).group(1)
        master = masters.get(comp["master"])
        if master is None:
            untied.append(f"{name} (no LEF)")
            continue
        for pin, info in master["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            others = [(inst, other) for inst, other in nets.get(net, []) if (inst, other) != (name, pin)]
            drivers = [inst for inst, _ in others
                       if components.get(inst, {}).get("master") in TIE_MASTERS
                       and SPARE.match(inst) and SPARE.match(inst).group(1) == cluster]
            if (name, pin) in listed:
                if info["direction"] == "INPUT" and drivers:
                    idle.append(f"{name}/{pin}")
                elif info["direction"] != "INPUT" and not others:
                    unloaded.append(f"{name}/{pin}")
                continue
            if info["direction"] == "INPUT":
                if net is None or len(drivers) != 1:
                    untied.append(f"{name}/{pin}")
            elif comp["master"] in TIE_MASTERS:
                strangers = [inst for inst, _ in others if not (SPARE.match(inst) and SPARE.match(inst).group(1) == cluster)]
                if strangers:
                    loaded.append(f"{name}/{pin} -> {strangers[0]}")
            elif others:
                loaded.append(f"{name}/{pin} -> {others[0][0]}")
    check(not untied, f"every spare input tied to its cluster's tie cell (untied: {' '.join(untied[:5])})")
    check(not loaded, f"no spare output loaded (loaded: {' '.join(loaded[:5])})")
    if changes is not None:
        check(not idle, f"every listed spare input off its cluster's tie net (still tied: {' '.join(idle[:5])})")
        check(not unloaded, f"every listed spare output loaded (open: {' '.join(unloaded[:5])})")

    # Revision cells: a fixed tie-high and tie-low pair a bit, side by side, the bit on one of them
    pairs = {}
    for name, comp in components.items():
        match = REVISION.match(name)
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = (name, comp)
    faults = []
    metal_value = 0
    for bit in range(REVISION_BITS):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"}:
            faults.append(f"bit {bit} lacks a cell")
            continue
        (high_name, high), (low_name, low) = pair["high"], pair["low"]
        high_width = masters.get(high["master"], {"size": (0.0, 0.0)})["size"][0]
        if high["status"] != "FIXED" or low["status"] != "FIXED":
            faults.append(f"bit {bit} not fixed")
        if high["y"] != low["y"] or abs(low["x"] - high["x"] - high_width) > 0.0005:
            faults.append(f"bit {bit} cells not side by side")
        used = [kind for kind, (name, comp) in (("high", pair["high"]), ("low", pair["low"]))
                if len(nets.get(pin_net.get((name, "H" if kind == "high" else "L")), [])) > 1]
        if len(used) != 1:
            faults.append(f"bit {bit} drives from {len(used)} cells")
        elif used[0] == "high":
            metal_value |= 1 << bit
    check(not faults, f"{REVISION_BITS} revision bits, each a fixed side-by-side pair driving from one cell "
                      f"({'; '.join(faults[:4])})")
    print(f"metal revision wired as 0x{metal_value:02x}")

    # A bit that the list moves drives from the cell whose net it names. Every other
    # bit stays on its tie-low cell, as the base is metal revision 0, so an empty
    # list expects 0x00.
    if changes is not None:
        listed_nets = set(listed.values())
        expected_value = 0
        moved = []
        for bit in range(REVISION_BITS):
            pair = pairs.get(bit, {})
            if "high" in pair and pin_net.get((pair["high"][0], "H")) in listed_nets:
                expected_value |= 1 << bit
                moved.append(f"bit {bit} to tie-high")
            elif "low" in pair and pin_net.get((pair["low"][0], "L")) in listed_nets:
                moved.append(f"bit {bit} to tie-low")
        check(metal_value == expected_value and not faults,
              f"metal revision 0x{metal_value:02x}, 0x{expected_value:02x} expected from the list "
              f"({', '.join(moved) or 'no bit moved'}{', with faulty revision pairs' if faults else ''})")

    # Each bit's net must reach its own bit of the read data register through logic,
    # or synthesis took the constant in and a metal change would read nothing new
    unread = []
    for bit in range(REVISION_BITS):
        pair = pairs.get(bit, {})
        start = [pin_net.get((name, "H" if kind == "high" else "L")) for kind, (name, _) in pair.items()]
        start = [net for net in start if net and len(nets.get(net, [])) > 1]
        reached = {}
        seen = {net: None for net in start}
        frontier = list(start)
        for _ in range(REVISION_DEPTH):
            following = []
            for net in frontier:
                for inst, pin in nets[net]:
                    master = masters.get(components.get(inst, {}).get("master"))
                    if master is None or master["pins"].get(pin, {}).get("direction") != "INPUT":
                        continue
                    if components[inst]["master"].startswith(("SDF", "DFF")):
                        reached.setdefault(inst, net)
                        continue
                    for other, info in master["pins"].items():
                        following_net = pin_net.get((inst, other))
                        if info["direction"] == "OUTPUT" and following_net and following_net not in seen:
                            seen[following_net] = (inst, net)
                            following.append(following_net)
            frontier = following
        register = [name for name in reached if name.startswith(f"u_reg_file.read_data_q[{bit}]")]
        if not register:
            unread.append(str(bit))
        elif changes:
            path = []
            net = reached[register[0]]
            while seen.get(net):
                path.append(seen[net][0])
                net = seen[net][1]
            spares_on_path = [inst for inst in reversed(path) if SPARE.match(inst)]
            print(f"revision bit {bit} reaches {register[0]} through {len(path)} cell{'s' if len(path) != 1 else ''}"
                  + (f", spare cells {' '.join(spares_on_path)} among them" if spares_on_path else ""))
    check(not unread, f"every revision bit reaches its read data register bit (not: {' '.join(unread)})")

    # Share of standard cell area and distance to the nearest cluster. The bound holds
    # for the synthesized logic, where a fix is made. Buffers, ties and clock cells that
    # the layout adds are measured apart. Cells over a macro are left out, as global
    # placement leaves some there until legalization.
    macro_boxes = []
    for comp in components.values():
        master = masters.get(comp["master"])
        if master and master["class"].startswith("BLOCK") and comp["x"] is not None:
            width, height = master["size"]
            macro_boxes.append((comp["x"], comp["y"], comp["x"] + width, comp["y"] + height))
    cell_area = spare_area = 0.0
    logic = []
    over_macros = 0
    centres = {}
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None or not master["class"].startswith("CORE") or master["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        width, height = master["size"]
        cell_area += width * height
        match = SPARE.match(name)
        if match:
            spare_area += width * height
            box = centres.setdefault(match.group(1), [1e9, 1e9, -1e9, -1e9])
            box[0] = min(box[0], comp["x"])
            box[1] = min(box[1], comp["y"])
            box[2] = max(box[2], comp["x"] + width)
            box[3] = max(box[3], comp["y"] + height)
        elif comp["x"] is not None:
            x, y = comp["x"] + width / 2, comp["y"] + height / 2
            if any(low_x <= x <= high_x and low_y <= y <= high_y for low_x, low_y, high_x, high_y in macro_boxes):
                over_macros += 1
            else:
                logic.append((name, x, y, name in synthesized))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"{len(centres)} clusters, {len(spares)} spare cells, {spare_area:.1f} um2 of {cell_area:.1f} um2 of cells")
    check(SHARE_MIN_PCT <= share <= SHARE_MAX_PCT,
          f"spare share {share:.2f}% of cell area, {SHARE_MIN_PCT:g}% to {SHARE_MAX_PCT:g}%")
    points = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in centres.values()]
    synthesized_logic = [cell for cell in logic if cell[3]]
    check(bool(points and synthesized_logic),
          f"{len(synthesized_logic)} synthesized and {len(logic) - len(synthesized_logic)} added cells, "
          f"{len(points)} cluster centres to measure ({over_macros} cells over macros left out)")
    if points and synthesized_logic:
        for label, cells in (("cells that the layout added", [cell for cell in logic if not cell[3]]),
                             ("synthesized cells", synthesized_logic)):
            if not cells:
                continue
            distances = sorted((min(abs(x - px) + abs(y - py) for px, py in points), name) for name, x, y, _ in cells)
            worst, worst_name = distances[-1]
            median = distances[len(distances) // 2][0]
            p99 = distances[int(0.99 * (len(distances) - 1))][0]
            print(f"distance of {label} to the nearest cluster: median {median:.1f} um, "
                  f"99th percentile {p99:.1f} um, longest {worst:.1f} um ({worst_name})")
        check(worst <= DISTANCE_MAX_UM, f"longest distance of a synthesized cell {worst:.1f} um, "
                                        f"at most {DISTANCE_MAX_UM:g} um")

    print("Spare cells: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
