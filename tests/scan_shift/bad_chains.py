#!/usr/bin/env python3
"""Faulty copies of a scan chain definition"""

import argparse
import copy
import json
import os
import re
import sys

SPARE_FLOP = re.compile(r"^spare_c\d+_flop$")


def swapped(data):
    chain = data["chains"][5]
    flops = chain["flops"]
    middle = len(flops) // 2
    flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
    return f"chain 5 with flops {middle} and {middle + 1} swapped"


def meta_end(data):
    for chain in data["chains"]:
        for position, flop in enumerate(chain["flops"]):
            if "meta_q" in flop:
                chain["flops"].append(chain["flops"].pop(position))
                return f"chain {chain['chain']} ending on {flop}"
    raise SystemExit("FAIL: no synchronizer first stage in any chain")


def short_chain(data):
    flops = data["chains"][7]["flops"]
    removed = len(flops) // 10
    del flops[-removed - 1:-1]
    return f"chain 7 without {removed} of its flops"


def wrong_group(data):
    moved = data["chains"][4]["flops"].pop(0)
    data["chains"][0]["flops"].insert(0, moved)
    return f"{moved} moved from chain 4 (group 1) to chain 0 (group 0)"


def read_list(path):
    with open(path) as handle:
        lines = handle.readlines()
    rows = [line for line in lines if line.strip() and not line.startswith("#")]
    flops = sorted({line.split("\t")[0] for line in rows if SPARE_FLOP.match(line.split("\t")[0])})
    if not flops:
        raise SystemExit(f"FAIL: {path} uses no spare flop")
    return lines, flops


def used_left_out(data, used):
    _, flops = read_list(used)
    removed = []
    for chain in data["chains"]:
        kept = [flop for flop in chain["flops"] if flop not in flops]
        if len(kept) != len(chain["flops"]):
            removed.append(f"chain {chain['chain']}")
        chain["flops"] = kept
    if not removed:
        raise SystemExit(f"FAIL: no chain holds {' '.join(flops)}")
    return f"{' '.join(flops)} left out of {', '.join(removed)}"


CASES = {"swapped": swapped, "meta_end": meta_end, "short_chain": short_chain, "wrong_group": wrong_group,
         "used_left_out": used_left_out}
USED_CASES = {"used_left_out"}


def write_unlisted_flop(used, path):
    """Write a copy of the connection list without its spare flops."""
    lines, flops = read_list(used)
    with open(path, "w") as handle:
        handle.writelines(line for line in lines if line.split("\t")[0] not in flops)
    return f"the list without {' '.join(flops)}"


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a chain definition.")
    parser.add_argument("chains", help="chain definition (JSON)")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--used", help="pin connections of a metal change, for the cases of its spare flops")
    parser.add_argument("cases", nargs="*", default=sorted(set(CASES) - USED_CASES))
    args = parser.parse_intermixed_args()

    with open(args.chains) as handle:
        original = json.load(handle)
    original["chains"].sort(key=lambda chain: chain["chain"])
    os.makedirs(args.out, exist_ok=True)
    for case in args.cases:
        if case == "unlisted_flop":
            if not args.used:
                raise SystemExit("FAIL: unlisted_flop needs --used")
            description = write_unlisted_flop(args.used, os.path.join(args.out, "unlisted_flop.tsv"))
            print(f"{case}: {description}")
            continue
        data = copy.deepcopy(original)
        if case in USED_CASES:
            if not args.used:
                raise SystemExit(f"FAIL: {case} needs --used")
            description = CASES[case](data, args.used)
        else:
            description = CASES[case](data)
        with open(os.path.join(args.out, f"{case}.json"), "w") as handle:
            json.dump(data, handle, indent=1)
        print(f"{case}: {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
