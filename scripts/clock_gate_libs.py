#!/usr/bin/env python3
"""Cell Liberty with unconditional clock gate arcs."""

import argparse
import gzip
import os
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
WHEN = re.compile(r'^\s*when\s*:')


def braces(line):
    """Net change of group depth on one line, strings and comments aside."""
    code = re.sub(r'"(?:[^"\\]|\\.)*"', '""', line)
    code = re.sub(r'/\*.*?\*/', '', code)
    return code.count("{") - code.count("}")


def strip_gate_conditions(lines, cells):
    """Drop the when conditions of the CLK to GCLK arcs of the named cells."""
    kept = []
    removed = 0
    stack = []
    for line in lines:
        header = GROUP.match(line)
        names = [name for _, name in stack]
        in_arc = (len(stack) >= 3 and stack[-1][0] == "timing" and stack[-2] == ("pin", "GCLK")
                  and stack[-3][0] == "cell" and re.fullmatch(cells, stack[-3][1]))
        if in_arc and WHEN.match(line):
            removed += 1
            continue
        kept.append(line)
        change = braces(line)
        if header and change > 0:
            stack.append((header.group(1), header.group(2)))
            change -= 1
        for _ in range(change):
            stack.append(("", ""))
        for _ in range(-change):
            if not stack:
                raise ValueError(f"unbalanced braces near '{line.strip()}' under {'/'.join(names)}")
            stack.pop()
    if stack:
        raise ValueError(f"{len(stack)} groups never close")
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libs", nargs="+", help="the corner's Liberty files")
    parser.add_argument("--out", required=True, help="folder of the working copies")
    parser.add_argument("--list", required=True, help="file that receives the list to read")
    parser.add_argument("--cells", default=r"ICG\w+", help="clock gate cell names (regular expression)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chosen = []
    total = 0
    for path in args.libs:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                lines = stream.readlines()
        except OSError as error:
            print(f"FAIL  {path}: {error}")
            return 1
        if not any(re.match(r'\s*cell\s*\(\s*"?' + args.cells + r'"?\s*\)', line) for line in lines):
            chosen.append(path)
            continue
        try:
            kept, removed = strip_gate_conditions(lines, args.cells)
        except ValueError as error:
            print(f"FAIL  {path}: {error}")
            return 1
        if removed == 0:
            print(f"FAIL  {path} has clock gates, but no conditions on their CLK to GCLK arcs")
            return 1
        target = os.path.join(args.out, os.path.basename(path).removesuffix(".gz"))
        with open(target + ".new", "w") as stream:
            stream.writelines(kept)
        os.replace(target + ".new", target)
        print(f"{os.path.basename(target)}: {removed} clock gate conditions removed")
        chosen.append(target)
        total += removed

    if total == 0:
        print("FAIL  no clock gate cell in the libraries given")
        return 1
    with open(args.list, "w") as stream:
        stream.write("\n".join(chosen) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
