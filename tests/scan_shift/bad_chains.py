#!/usr/bin/env python3
"""Faulty copies of a scan chain definition"""

import argparse
import copy
import json
import os
import sys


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


CASES = {"swapped": swapped, "meta_end": meta_end, "short_chain": short_chain, "wrong_group": wrong_group}


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a chain definition.")
    parser.add_argument("chains", help="chain definition (JSON)")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_intermixed_args()

    with open(args.chains) as handle:
        original = json.load(handle)
    original["chains"].sort(key=lambda chain: chain["chain"])
    os.makedirs(args.out, exist_ok=True)
    for case in args.cases:
        data = copy.deepcopy(original)
        description = CASES[case](data)
        with open(os.path.join(args.out, f"{case}.json"), "w") as handle:
            json.dump(data, handle, indent=1)
        print(f"{case}: {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
