#!/usr/bin/env python3
"""Cell counts by unit from the synthesis cell usage report of a run with the hierarchy kept."""

import re
import sys


def main():
    path = sys.argv[1]
    modules = {}
    current = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            current = header.group(1)
            modules[current] = {"cells": 0, "area": 0.0, "children": []}
            continue
        if current is None:
            continue
        total = re.match(r"\s*(\d+)\s+([\d.]+) cells$", line)
        child = re.match(r"\s*(\d+)\s+-\s{3}(\S+)$", line)
        if total:
            modules[current]["cells"] = int(total.group(1))
            modules[current]["area"] = float(total.group(2))
        elif child:
            modules[current]["children"].append((child.group(2), int(child.group(1))))
    modules.pop("design hierarchy", None)

    # Own cells of each module, without the instances of its submodules
    for module in modules.values():
        module["own"] = module["cells"] - sum(count for _, count in module["children"])

    copies = {}

    def visit(name, count):
        copies[name] = copies.get(name, 0) + count
        for child, child_count in modules[name]["children"]:
            visit(child, count * child_count)

    top = sys.argv[2] if len(sys.argv) > 2 else "attr_decoder"
    visit(top, 1)

    rows = {}
    for name, count in copies.items():
        unit = re.sub(r"(\$\d+|__[0-9a-f]+)$", "", name)
        previous = rows.get(unit, (0, 0, 0.0))
        rows[unit] = (previous[0] + count, previous[1] + count * modules[name]["own"],
                      previous[2] + count * modules[name]["area"])

    print(f"{'unit':<18} {'copies':>6} {'cells':>8} {'area um2':>10}")
    for unit, (count, cells, area) in sorted(rows.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<18} {count:>6} {cells:>8} {area:>10.1f}")
    print(f"{'total':<18} {'':>6} {sum(r[1] for r in rows.values()):>8} {sum(r[2] for r in rows.values()):>10.1f}")


if __name__ == "__main__":
    main()
