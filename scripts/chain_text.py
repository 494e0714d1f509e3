#!/usr/bin/env python3
"""Scan chain listing"""

import argparse
import json
import sys

from check_chains import BUFFERS, INVERTERS, Design, Failure, read_def, read_definition

GROUPS = 4
MAX_DEPTH = 200


def link(design, net):
    """Follow a chain link back through buffers and inverters to its source."""
    inverters = 0
    for _ in range(MAX_DEPTH):
        instance, pin = design.driver(net)
        if instance == "PIN":
            return ("port", pin), inverters
        master = design.masters[instance]
        if master.startswith(BUFFERS + INVERTERS) and pin == "Y":
            inverters += master.startswith(INVERTERS)
            net = design.net_of(instance, "A")
            continue
        if master.startswith("SDFH") and pin == "QN":
            return ("flop", instance), inverters
        raise Failure(f"net {net} is driven by {instance} ({master}/{pin})")
    raise Failure(f"no source found within {MAX_DEPTH} cells of net {net}")


def trace(chain, design):
    """Return each flop's link inverters and the polarity of the bit it holds."""
    rows = []
    expected = ("port", chain["scan_in"])
    inversions = 0
    for flop in chain["flops"]:
        source, inverters = link(design, design.net_of(flop, "SI"))
        if source != expected:
            raise Failure(f"chain {chain['chain']}: {flop} shifts from {source[1]}, {expected[1]} expected")
        inversions += inverters
        rows.append((flop, inverters, inversions % 2))

        # The scan flop drives the next link from its inverted output
        inversions += 1
        expected = ("flop", flop)
    source, inverters = link(design, design.net_of("PIN", chain["scan_out"]))
    if source != expected:
        raise Failure(f"chain {chain['chain']}: {chain['scan_out']} comes from {source[1]}, {expected[1]} expected")
    return rows, (inversions + inverters) % 2


def polarity(odd):
    return "inverted" if odd else "true"


def readable(name):
    return name.replace("\\", "")


def write_listing(chains, traces, design_name):
    lines = [
        f"Scan chains of {design_name}",
        "",
        f"{len(chains)} chains in {GROUPS} groups. In shift, group g takes test_clk edges 4n+g, counted from the",
        "first rising edge at which scan_en is sampled high. Every scan flop drives the chain from its inverted",
        "output. A flop's polarity is that of the bit it holds against the bit taken at scan_in, and the chain's",
        "polarity is that of the bit at scan_out.",
        "",
        f"{'chain':<6} {'scan_in':<12} {'scan_out':<13} {'group':<6} {'phase':<6} {'length':<7} polarity",
    ]
    for chain in chains:
        _, out_odd = traces[chain["chain"]]
        lines.append(f"{chain['chain']:<6} {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['group']:<6} "
                     f"{chain['group']:<6} {len(chain['flops']):<7} {polarity(out_odd)}")
    for chain in chains:
        rows, out_odd = traces[chain["chain"]]
        lines += [
            "",
            f"Chain {chain['chain']}: {chain['scan_in']} to {chain['scan_out']}, group {chain['group']}, "
            f"shift phase {chain['group']}, {len(rows)} flops, {polarity(out_odd)} at scan_out",
            f"{'position':<9} {'inverters':<10} {'polarity':<9} flop",
        ]
        for position, (flop, inverters, odd) in enumerate(rows):
            lines.append(f"{position:<9} {inverters:<10} {polarity(odd):<9} {readable(flop)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a scan chain definition as a readable listing.")
    parser.add_argument("--chains", required=True, help="chain definition (JSON)")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
    parser.add_argument("--out", required=True, help="listing to write")
    args = parser.parse_args()

    try:
        print(f"Reading {args.chains}")
        chains = read_definition(args.chains)
        with open(args.chains) as handle:
            design_name = json.load(handle)["design"]
        print(f"Reading {args.def_path}")
        design = Design(*read_def(args.def_path))
        print("Tracing the chains")
        traces = {}
        for chain in chains:
            traces[chain["chain"]] = trace(chain, design)
            rows, out_odd = traces[chain["chain"]]
            inverters = sum(row[1] for row in rows)
            print(f"  chain {chain['chain']:2d}: {len(rows)} flops, {inverters} link inverters, "
                  f"{polarity(out_odd)} at {chain['scan_out']}")
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(write_listing(chains, traces, design_name))
    print(f"Wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
