#!/usr/bin/env python3
"""Clock control gates as boxes"""

import argparse
import re
import shutil
import sys
from pathlib import Path

OPEN_CLOCK = "equiv_open_clock"


def instance_span(text, box, instance, name):
    pattern = re.compile(re.escape(box) + r"\s+" + re.escape("\\" + instance) + r"\s")
    found = pattern.search(text)
    if not found:
        sys.exit(f"FAIL: {name}: no {box} named {instance}")
    return found.start(), text.index(";", found.end())


def output_net(text, box, instance, name):
    start, end = instance_span(text, box, instance, name)
    pin = re.search(r"\.GCLK\(\s*([^()]*?)\s*\)", text[start:end])
    if not pin:
        sys.exit(f"FAIL: {name}: {instance} has no GCLK pin")
    return pin.group(1), start + pin.start(), start + pin.end()


def convert(text, args, name):
    if text.count("\nendmodule") != 1:
        sys.exit(f"FAIL: {name}: one flat module expected")

    # Same box for each gate
    for instance in args.instance:
        pattern = re.compile(r"\b" + re.escape(args.cell) + r"(\s+" + re.escape("\\" + instance) + r"\s)")
        text, count = pattern.subn(args.box + r"\1", text)
        if count != 1:
            sys.exit(f"FAIL: {name}: {count} instances of {args.cell} named {instance}, 1 expected")

    # Drive each merged clock from the first gate and leave its own gate open
    first, _, _ = output_net(text, args.box, args.merge_into, name)
    if not first:
        sys.exit(f"FAIL: {name}: {args.merge_into} drives no net")
    wires = []
    assigns = []
    for number, instance in enumerate(args.merge):
        net, start, end = output_net(text, args.box, instance, name)
        open_net = f"{OPEN_CLOCK}_{number}"
        text = text[:start] + f".GCLK({open_net})" + text[end:]
        wires.append(f"  wire {open_net};\n")
        if net:
            assigns.append(f"  assign {net} = {first} ;\n")

    # Declare the open nets ahead of their use
    header = text.index(");", text.index("module ")) + 2
    text = text[:header] + "\n" + "".join(wires) + text[header:]
    return text.replace("\nendmodule", "\n" + "".join(assigns) + "endmodule", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--box", required=True)
    parser.add_argument("--instance", action="append", required=True, help="gate to box")
    parser.add_argument("--merge-into", required=True, help="boxed gate whose clock the others take")
    parser.add_argument("--merge", action="append", default=[], help="boxed gate whose clock is merged")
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
                (args.target / path.name).write_text(convert(path.read_text(), args, path.name))
                netlists += 1
            elif path.is_file():
                shutil.copyfile(path, args.target / path.name)
        if netlists == 0:
            sys.exit(f"FAIL: {args.source} holds no netlist")
        where = f"{netlists} stages"
    else:
        args.target.write_text(convert(args.source.read_text(), args, args.source.name))
        where = args.target.name
    print(f"Boxed {len(args.instance)} clock gates and merged {len(args.merge)} clocks in {where}")


if __name__ == "__main__":
    main()
