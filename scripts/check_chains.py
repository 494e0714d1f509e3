#!/usr/bin/env python3
"""Scan chain check"""

import argparse
import json
import re
import sys
from collections import Counter

from check_spares import read_used

CHAINS = 16
GROUPS = 4
BALANCE = 0.05
GROUP_GATE = re.compile(r"^u_clock_ctrl\.u_group_gate\\?\[(\d)\\?\]\.u_gate\.u_icg$")
CFG_GATE = "u_clock_ctrl.u_cfg_gate.u_icg"
# Spare flops belong to no chain until a metal fix uses them, and their clocks are tied.
# A used spare flop, named by the fix's connection list, belongs to its chain.
SPARE_FLOP = re.compile(r"^spare_c\d+_flop$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MAX_DEPTH = 200

# Cells that a chain link may pass, repair's clock inverters among them
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


class Failure(Exception):
    pass


def read_definition(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
        chains = [{
            "chain": int(chain["chain"]),
            "group": int(chain["group"]),
            "scan_in": str(chain["scan_in"]),
            "scan_out": str(chain["scan_out"]),
            "flops": [str(flop) for flop in chain["flops"]],
        } for chain in data["chains"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the chain definition {path}: {error}")
    return sorted(chains, key=lambda chain: chain["chain"])


def def_statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        raise Failure(f"the DEF has no {section} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read the DEF {path}: {error}")

    masters = {}
    for tokens in def_statements(text, "COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 3:
            raise Failure(f"unparsed component: {' '.join(tokens)[:120]}")
        masters[tokens[1]] = tokens[2]

    inputs = set()
    for tokens in def_statements(text, "PINS"):
        if tokens[0] != "-" or "DIRECTION" not in tokens:
            raise Failure(f"unparsed pin: {' '.join(tokens)[:120]}")
        if tokens[tokens.index("DIRECTION") + 1] == "INPUT":
            inputs.add(tokens[1])

    nets = {}
    pins = {}
    for tokens in def_statements(text, "NETS"):
        if tokens[0] != "-" or len(tokens) < 2:
            raise Failure(f"unparsed net: {' '.join(tokens)[:120]}")
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise Failure(f"unparsed connection in net {name}: {' '.join(tokens[index:index + 4])}")
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance != "PIN" and instance not in masters:
                raise Failure(f"net {name} names an unknown component {instance}")
            connections.append((instance, pin))
            pins[(instance, pin)] = name
            index += 4
        nets[name] = connections
    return masters, inputs, nets, pins


class Design:
    def __init__(self, masters, inputs, nets, pins):
        self.masters = masters
        self.inputs = inputs
        self.nets = nets
        self.pins = pins

    def net_of(self, instance, pin):
        net = self.pins.get((instance, pin))
        if net is None:
            raise Failure(f"pin {instance}/{pin} is on no net")
        return net

    def driver(self, net):
        drivers = [(instance, pin) for instance, pin in self.nets[net]
                   if (pin in self.inputs if instance == "PIN" else pin in OUTPUT_PINS or pin.startswith("rd_out"))]
        if len(drivers) != 1:
            raise Failure(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def data_source(self, net):
        """Follow a net back through buffers and inverters to a port or a flop
        output. An odd number of inverters is named in the result."""
        inverted = False
        for _ in range(MAX_DEPTH):
            instance, pin = self.driver(net)
            if instance == "PIN":
                source = ("port", pin)
                break
            master = self.masters[instance]
            if master.startswith(BUFFERS + INVERTERS) and pin == "Y":
                inverted ^= master.startswith(INVERTERS)
                net = self.net_of(instance, "A")
                continue
            if master.startswith("SDFH") and pin == "QN":
                source = ("flop", instance)
            else:
                source = ("cell", f"{instance} ({master}/{pin})")
            break
        else:
            raise Failure(f"no source found within {MAX_DEPTH} cells of net {net}")
        if inverted:
            return ("inverted", f"{source[1]} through an odd number of inverters")
        return source

    def clock_group(self, flop):
        """Follow a flop's clock back through buffers and inferred clock gates."""
        net = self.net_of(flop, "CLK")
        for _ in range(MAX_DEPTH):
            instance, pin = self.driver(net)
            if instance == "PIN":
                return f"port {pin}"
            master = self.masters[instance]
            gate = GROUP_GATE.match(instance)
            if gate:
                return int(gate.group(1))
            if instance == CFG_GATE:
                return "cfg"
            if master.startswith("ICG") and pin == "GCLK":
                net = self.net_of(instance, "CLK")
                continue
            if master.startswith(("BUF", "HB")) and pin == "Y":
                net = self.net_of(instance, "A")
                continue
            return f"{instance} ({master})"
        raise Failure(f"no clock root found within {MAX_DEPTH} cells of {flop}")


def check(chains, design, used_flops=None):
    faults = []

    # Count chains and groups
    numbers = [chain["chain"] for chain in chains]
    if numbers != list(range(CHAINS)):
        faults.append(f"chains {numbers[:20]} defined, 0 to {CHAINS - 1} once each expected")
    groups = Counter(chain["group"] for chain in chains)
    if sorted(groups) != list(range(GROUPS)) or set(groups.values()) != {CHAINS // GROUPS}:
        faults.append(f"chains per group {dict(sorted(groups.items()))}, four in each of groups 0 to 3 expected")
    for chain in chains:
        index = chain["chain"]
        if chain["group"] != index // GROUPS:
            faults.append(f"chain {index} is in group {chain['group']}, bit {index} belongs to group {index // GROUPS}")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            faults.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if not chain["flops"]:
            faults.append(f"chain {index} is empty")
    if faults:
        return faults

    # Check the balance of chains and groups
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"  chain lengths {min(lengths)} to {max(lengths)}")
    if max(lengths) > (1 + BALANCE) * min(lengths):
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")
    group_sizes = [sum(len(chain["flops"]) for chain in chains if chain["group"] == group) for group in range(GROUPS)]
    mean = sum(group_sizes) / GROUPS
    print(f"  group sizes {group_sizes}")
    for group, size in enumerate(group_sizes):
        if abs(size - mean) > BALANCE * mean:
            faults.append(f"group {group} has {size} flops, more than 5% from the mean of {mean:.0f}")

    # Check that every scan flop is in exactly one chain
    placed = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in placed:
                faults.append(f"{flop} is in chains {placed[flop]} and {chain['chain']}")
            placed[flop] = chain["chain"]
            master = design.masters.get(flop)
            if master is None:
                faults.append(f"chain {chain['chain']}: {flop} is not in the DEF")
            elif not master.startswith("SDFH"):
                faults.append(f"chain {chain['chain']}: {flop} is a {master}")
    listed = used_flops is not None
    used_flops = used_flops or frozenset()
    spares = 0
    for instance, master in design.masters.items():
        if SPARE_FLOP.match(instance) and instance not in used_flops:
            spares += 1
            if instance in placed:
                faults.append(f"spare flop {instance} is in chain {placed[instance]}"
                              + (", and the list does not name it" if listed else ""))
        elif master.startswith("SDFH") and instance not in placed:
            faults.append(f"{'used spare' if instance in used_flops else 'scan'} flop {instance} is in no chain")
    for flop in sorted(used_flops - set(design.masters)):
        faults.append(f"used spare flop {flop} is not in the DEF")
    if listed:
        where = ", ".join(f"{flop} in chain {placed[flop]}" for flop in sorted(used_flops) if flop in placed)
        used_text = f"{len(used_flops)} used by the list ({where or 'in no chain'})" if used_flops else "none used by the list"
        print(f"{spares} spare flops in no chain, {used_text}")
    else:
        print(f"{spares} spare flops, in no chain")
    if faults:
        return faults

    for chain in chains:
        index = chain["chain"]
        group = chain["group"]
        flops = chain["flops"]
        chain_faults = len(faults)

        # Keep synchronizer first stages off the end
        if "meta_q" in flops[-1]:
            faults.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")

        # Check each flop's shift clock
        clocks = Counter()
        for flop in flops:
            root = design.clock_group(flop)
            clocks[root] += 1
            if root != group and not (group == 0 and root == "cfg"):
                source = f"group {root}" if isinstance(root, int) else root
                faults.append(f"chain {index}: {flop} is clocked from {source}, not group {group}")

        # Follow the stitching from scan_in to scan_out
        expected = ("port", chain["scan_in"])
        for flop in flops:
            source = design.data_source(design.net_of(flop, "SI"))
            if source != expected:
                faults.append(f"chain {index}: {flop} shifts from {source[1]}, {expected[1]} expected")
            expected = ("flop", flop)
        out_net = design.net_of("PIN", chain["scan_out"])
        source = design.data_source(out_net)
        if source != expected:
            faults.append(f"chain {index}: {chain['scan_out']} comes from {source[1]}, {expected[1]} expected")

        status = "ok" if len(faults) == chain_faults else "FAIL"
        clock_text = ", ".join(f"{count} on {'group ' + str(root) if isinstance(root, int) else root}"
                               for root, count in sorted(clocks.items(), key=str))
        print(f"  chain {index:2d}: group {group}, {len(flops)} flops ({clock_text}), {status}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check a scan chain definition against a placed or routed DEF.")
    parser.add_argument("--chains", required=True, help="chain definition (JSON)")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
    parser.add_argument("--used", help="pin connections of a metal change, whose spare flops join chains")
    args = parser.parse_args()

    try:
        used_flops = None
        if args.used:
            print(f"Reading {args.used}")
            try:
                used_flops = frozenset(row["instance"] for row in read_used(args.used) if SPARE_FLOP.match(row["instance"]))
            except (OSError, ValueError) as error:
                raise Failure(f"cannot read the connection list: {error}")
            print(f"  used spare flops: {' '.join(sorted(used_flops)) or 'none'}")
        print(f"Reading {args.chains}")
        chains = read_definition(args.chains)
        print(f"Reading {args.def_path}")
        design = Design(*read_def(args.def_path))
        print(f"  {len(design.masters)} components, {len(design.nets)} nets")
        print("Checking chains")
        faults = check(chains, design, used_flops)
    except Failure as error:
        faults = [str(error)]

    for fault in faults[:30]:
        print(f"FAIL: {fault}")
    if len(faults) > 30:
        print(f"FAIL: {len(faults) - 30} more faults")
    print(f"Scan chain check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
