#!/usr/bin/env python3
"""Clock root muxes as boxes"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def box_instances(text, cell, box, instances, name):
    for instance in instances:
        escaped = re.escape("\\" + instance)
        pattern = re.compile(r"\b" + re.escape(cell) + r"(\s+" + escaped + r"\s)")
        text, count = pattern.subn(box + r"\1", text)
        if count != 1:
            sys.exit(f"FAIL: {name}: {count} instances of {cell} named {instance}, 1 expected")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--box", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    # Take a single netlist, or a folder of stages with their guides
    if args.source.is_dir():
        if args.target.exists():
            shutil.rmtree(args.target)
        args.target.mkdir(parents=True)
        netlists = 0
        for path in sorted(args.source.iterdir()):
            if path.suffix == ".v":
                text = box_instances(path.read_text(), args.cell, args.box, args.instance, path.name)
                (args.target / path.name).write_text(text)
                netlists += 1
            elif path.is_file():
                shutil.copyfile(path, args.target / path.name)
        if netlists == 0:
            sys.exit(f"FAIL: {args.source} holds no netlist")
        print(f"Boxed {len(args.instance)} clock muxes in {netlists} stages")
    else:
        text = box_instances(args.source.read_text(), args.cell, args.box, args.instance, args.source.name)
        args.target.write_text(text)
        print(f"Boxed {len(args.instance)} clock muxes in {args.target.name}")


if __name__ == "__main__":
    main()
