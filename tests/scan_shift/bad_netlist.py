#!/usr/bin/env python3
"""Netlist copy with two scan groups on one enable"""

import argparse
import re
import sys

GATE = r"\u_clock_ctrl.u_group_gate[{}].u_gate.u_icg "


def instance_span(lines, name):
    for first, line in enumerate(lines):
        if name in line and re.match(r"^\s*ICG\w+\s", line):
            for last in range(first, len(lines)):
                if lines[last].rstrip().endswith(");"):
                    return first, last
    raise SystemExit(f"FAIL: no instance {name.strip()}")


def enable_net(lines, span):
    for index in range(span[0], span[1] + 1):
        match = re.search(r"\.ENA\(([^()]*)\)", lines[index])
        if match:
            return index, match
    raise SystemExit("FAIL: no ENA connection")


def main():
    parser = argparse.ArgumentParser(description="Give group 1's clock gate the enable of group 0.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()
    _, source = enable_net(lines, instance_span(lines, GATE.format(0)))
    index, target = enable_net(lines, instance_span(lines, GATE.format(1)))
    lines[index] = lines[index][:target.start(1)] + source.group(1) + lines[index][target.end(1):]
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"group 1's clock gate now takes {source.group(1).strip()}, the enable of group 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
