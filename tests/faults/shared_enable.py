#!/usr/bin/env python3
"""Scan group clock gate on another group's enable"""

import argparse
import os
import re
import sys

GATE = "\\u_clock_ctrl.u_group_gate[{}].u_gate.u_icg "
ENABLE = re.compile(r"\.ENA\(([^()]*)\)")


def enable_connection(lines, group):
    """Find the line and match of a group gate's enable pin."""
    name = GATE.format(group)
    starts = [index for index, line in enumerate(lines) if name in line and re.match(r"^\s*ICG\w+\s", line)]
    if len(starts) != 1:
        raise SystemExit(f"FAIL: {len(starts)} instances named {name.strip()}")
    for index in range(starts[0], len(lines)):
        match = ENABLE.search(lines[index])
        if match:
            return index, match
        if lines[index].rstrip().endswith(");"):
            break
    raise SystemExit(f"FAIL: {name.strip()} has no enable connection")


def main():
    parser = argparse.ArgumentParser(description="Give one scan group's clock gate the enable of another, in place.")
    parser.add_argument("netlist", help="routed netlist (Verilog)")
    parser.add_argument("--group", type=int, default=3, help="group whose gate is rewired")
    parser.add_argument("--enable-of", type=int, default=2, help="group whose enable it takes")
    args = parser.parse_args()

    # Read the netlist
    with open(args.netlist) as handle:
        lines = handle.readlines()

    # Rewire the enable pin
    _, source = enable_connection(lines, args.enable_of)
    index, target = enable_connection(lines, args.group)
    if source.group(1).strip() == target.group(1).strip():
        raise SystemExit(f"FAIL: groups {args.group} and {args.enable_of} already share an enable")
    lines[index] = lines[index][:target.start(1)] + source.group(1) + lines[index][target.end(1):]

    # Write a new file, so that a hard link to the clean build is never written through
    with open(args.netlist + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(args.netlist + ".fault", args.netlist)
    print(f"Group {args.group}'s clock gate now takes {source.group(1).strip()}, "
          f"the enable of group {args.enable_of}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
