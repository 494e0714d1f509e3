#!/usr/bin/env python3
"""Scan chains of a metal revision"""

import argparse
import json
import re
import sys

SPARE_FLOP = re.compile(r"^spare_c\d+_flop$")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_connections(path):
    rows = []
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields[:3]):
            raise Failure(f"{path}:{number}: unparsed row: {line.strip()[:120]}")
        rows.append({"instance": fields[0], "pin": fields[1], "net": fields[2], "meaning": fields[3]})
    return rows


def read_def_nets(path, wanted):
    """Connections of the named nets, keyed by their unescaped names."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read the DEF {path}: {error}")
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS\b", text, re.S | re.M)
    if not section:
        raise Failure(f"{path} has no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or plain(match.group(1)) not in wanted:
            continue
        head = statement[match.end():].split("+", 1)[0]
        nets[plain(match.group(1))] = [(plain(instance), pin)
                                       for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return nets


def write_chains(data, path):
    """Write the definition in the layout as the flow writes it."""
    def quoted(name):
        return json.dumps(name)

    parts = []
    for chain in data["chains"]:
        head = (f'    {{"chain": {chain["chain"]}, "group": {chain["group"]}, '
                f'"scan_in": {quoted(chain["scan_in"])}, "scan_out": {quoted(chain["scan_out"])},\n')
        extra = "".join(f'     {quoted(key)}: {quoted(value)},\n' for key, value in chain.items()
                        if key not in ("chain", "group", "scan_in", "scan_out", "flops"))
        flops = ",\n      ".join(quoted(flop) for flop in chain["flops"])
        parts.append(f'{head}{extra}     "flops": [\n      {flops}\n    ]}}')
    with open(path, "w") as handle:
        handle.write(f'{{\n  "design": {quoted(data["design"])},\n  "chains": [\n')
        handle.write(",\n".join(parts))
        handle.write("\n  ]\n}\n")


def insert_spares(data, rows, nets):
    """Insert each used spare flop after the flop whose QN drives its SI."""
    scan_in = {}
    for row in rows:
        if SPARE_FLOP.match(row["instance"]) and row["pin"] == "SI":
            scan_in[row["instance"]] = row["net"]
    used = sorted({row["instance"] for row in rows if SPARE_FLOP.match(row["instance"])})
    for spare in used:
        if spare not in scan_in:
            raise Failure(f"the connections give {spare} no SI net")

    positions = {}
    for chain in data["chains"]:
        for position, flop in enumerate(chain["flops"]):
            positions[plain(flop)] = chain
    for spare in used:
        if spare in positions:
            raise Failure(f"{spare} is already in chain {positions[spare]['chain']}")

    # Place spares whose driver is itself a spare once that one is placed
    waiting = list(used)
    while waiting:
        placed = []
        for spare in waiting:
            net = plain(scan_in[spare])
            connections = nets.get(net)
            if connections is None:
                raise Failure(f"{spare}/SI net {net} is not in the DEF")
            if (spare, "SI") not in connections:
                raise Failure(f"net {net} does not reach {spare}/SI in the DEF")
            drivers = [instance for instance, pin in connections if pin == "QN"]
            if len(drivers) != 1:
                raise Failure(f"{spare}/SI net {net} is driven by {len(drivers)} flop outputs")
            driver = drivers[0]
            if driver in waiting:
                continue
            chain = positions.get(driver)
            if chain is None:
                raise Failure(f"{driver}, which drives {spare}/SI, is in no chain")
            index = [plain(flop) for flop in chain["flops"]].index(driver)
            chain["flops"].insert(index + 1, spare)
            positions[spare] = chain
            placed.append(spare)
            print(f"  {spare} joins chain {chain['chain']} (group {chain['group']}) at position {index + 1}, "
                  f"after {driver}; the chain now has {len(chain['flops'])} flops")
        if not placed:
            raise Failure(f"no chain position found for {' '.join(waiting)}, whose SI nets form a loop")
        waiting = [spare for spare in waiting if spare not in placed]
    return used


def main():
    parser = argparse.ArgumentParser(description="Write the chain definition of a metal revision.")
    parser.add_argument("chains", help="base chain definition (JSON)")
    parser.add_argument("--connections", required=True, help="pin connections of the change (TSV)")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the revised layout")
    parser.add_argument("--out", required=True, help="chain definition to write")
    args = parser.parse_args()

    try:
        print(f"Reading {args.chains}")
        try:
            with open(args.chains) as handle:
                data = json.load(handle)
            data["chains"].sort(key=lambda chain: int(chain["chain"]))
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Failure(f"cannot read the chain definition {args.chains}: {error}")
        print(f"Reading {args.connections}")
        rows = read_connections(args.connections)
        wanted = {plain(row["net"]) for row in rows if SPARE_FLOP.match(row["instance"]) and row["pin"] == "SI"}
        print(f"Reading {args.def_path}")
        nets = read_def_nets(args.def_path, wanted)
        print("Inserting the used spare flops")
        used = insert_spares(data, rows, nets)
        write_chains(data, args.out)
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    lengths = [len(chain["flops"]) for chain in data["chains"]]
    print(f"Wrote {args.out}: {len(used)} used spare flops, {sum(lengths)} flops in "
          f"{len(lengths)} chains of {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
