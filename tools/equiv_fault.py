#!/usr/bin/env python3
"""Netlist fault for the equivalence check"""

import argparse
import gzip
import re
import sys
from collections import deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "AO": "OA", "OA": "AO"}


def library_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", stream.read(), re.M))
    return cells


def twin_cell(gate, cells):
    """The twin of a gate with the same inputs and flavor, of any drive strength."""
    kind, inputs, flavor = gate.groups()
    stem = SWAPS[kind] + inputs + "x"
    same_size = stem + gate.string[len(gate.group(1) + gate.group(2)) + 1:]
    if same_size in cells:
        return same_size
    twins = sorted(cell for cell in cells if cell.startswith(stem) and cell.endswith(flavor))
    return twins[0] if twins else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="registers whose fan-in is searched")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("faulty", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    cells = library_cells(args.lib)

    # Index instances by name and nets by driver
    instances = {}
    driver = {}
    for match in re.finditer(r"[^;]*;", text):
        found = INSTANCE.match(match.group(0).rstrip(";"))
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (cell, pins, match.start())
        for pin in ("Y", "QN"):
            if pin in pins:
                driver[pins[pin]] = name.strip()

    # Walk back from each data pin, and take the gate with a twin that is nearest any register
    prefix = "\\" + args.prefix
    registers = sorted(name for name, (cell, pins, _) in instances.items()
                       if name.startswith(prefix) and "D" in pins and "QN" in pins)
    found = []
    for register in registers:
        queue = deque([(instances[register][1]["D"], 0)])
        seen = set()
        while queue:
            net, depth = queue.popleft()
            name = driver.get(net)
            if name is None or name in seen or depth > args.depth:
                continue
            seen.add(name)
            cell, pins, start = instances[name]
            if "QN" in pins:
                continue
            gate = re.match(r"(NAND|NOR|AND|OR|AO|OA)(\d+)x\w*?(_ASAP7_.*)", cell)
            twin = twin_cell(gate, cells) if gate else None
            if twin:
                found.append((depth, register, name, cell, twin, start))
                break
            queue.extend((net, depth + 1) for pin, net in pins.items() if pin != "Y")
    if found:
        depth, register, name, cell, twin, start = min(found)
        faulty = text[:start] + text[start:].replace(cell, twin, 1)
        args.faulty.write_text(faulty)
        print(f"Changed {name} from {cell} to {twin}, {depth + 1} gates before {register}")
        return
    sys.exit(f"FAIL: no AND, OR, NAND, NOR, AO or OA within {args.depth} gates of a register named {args.prefix}*")


if __name__ == "__main__":
    main()
