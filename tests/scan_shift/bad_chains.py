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


def read_list(path, case):
    if not path:
        raise SystemExit(f"FAIL: {case} needs a list")
    with open(path) as handle:
        lines = handle.readlines()
    rows = [line for line in lines if line.strip() and not line.startswith("#")]
    flops = sorted({line.split("\t")[0] for line in rows if SPARE_FLOP.match(line.split("\t")[0])})
    return lines, rows, flops


def used_flops(used, case):
    _, _, flops = read_list(used, case)
    if not flops:
        raise SystemExit(f"FAIL: {used} uses no spare flop")
    return flops


def unused_flop(used, unused, case):
    """Take the spare flop of the unused rows, which the list must not use."""
    _, _, flops = read_list(unused, case)
    if len(flops) != 1:
        raise SystemExit(f"FAIL: {unused} names {len(flops)} spare flops, one expected")
    if flops[0] in read_list(used, case)[2]:
        raise SystemExit(f"FAIL: {used} already uses {flops[0]}")
    return flops[0]


def used_left_out(data, used, unused):
    flops = used_flops(used, "used_left_out")
    removed = []
    for chain in data["chains"]:
        kept = [flop for flop in chain["flops"] if flop not in flops]
        if len(kept) != len(chain["flops"]):
            removed.append(f"chain {chain['chain']}")
        chain["flops"] = kept
    if not removed:
        raise SystemExit(f"FAIL: no chain holds {' '.join(flops)}")
    return f"{' '.join(flops)} left out of {', '.join(removed)}"


def unlisted_flop(data, used, unused):
    flop = unused_flop(used, unused, "unlisted_flop")
    if any(flop in chain["flops"] for chain in data["chains"]):
        raise SystemExit(f"FAIL: {flop} is in a chain already")
    flops = data["chains"][0]["flops"]
    middle = len(flops) // 2
    flops.insert(middle, flop)
    return f"{flop} planted in chain 0 at position {middle}"


CASES = {"swapped": swapped, "meta_end": meta_end, "short_chain": short_chain, "wrong_group": wrong_group,
         "used_left_out": used_left_out, "unlisted_flop": unlisted_flop}
USED_CASES = {"used_left_out", "unlisted_flop"}


def list_left_out(used, unused, path):
    """Write a copy of the list without its spare flops."""
    flops = used_flops(used, "list_left_out")
    lines, _, _ = read_list(used, "list_left_out")
    with open(path, "w") as handle:
        handle.writelines(line for line in lines if line.split("\t")[0] not in flops)
    return f"the list without {' '.join(flops)}"


def unused_listed(used, unused, path):
    """Write a copy of the list with the rows of a spare flop that no change connects."""
    flop = unused_flop(used, unused, "unused_listed")
    lines, _, _ = read_list(used, "unused_listed")
    _, rows, _ = read_list(unused, "unused_listed")
    with open(path, "w") as handle:
        handle.writelines(lines + rows)
    return f"the list with {len(rows)} row{'s' if len(rows) != 1 else ''} of the unused {flop}"


LIST_CASES = {"list_left_out": list_left_out, "unused_listed": unused_listed}


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a chain definition or a used-spare list.")
    parser.add_argument("chains", help="chain definition (JSON)")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--used", help="pin connections of a metal change, for the cases of spare flops")
    parser.add_argument("--unused", help="list rows of a spare flop that no change connects")
    parser.add_argument("cases", nargs="*", default=sorted(set(CASES) - USED_CASES))
    args = parser.parse_intermixed_args()

    with open(args.chains) as handle:
        original = json.load(handle)
    original["chains"].sort(key=lambda chain: chain["chain"])
    os.makedirs(args.out, exist_ok=True)
    for case in args.cases:
        if case not in CASES and case not in LIST_CASES:
            raise SystemExit(f"FAIL: no case {case}")

        # Write a bad list
        if case in LIST_CASES:
            description = LIST_CASES[case](args.used, args.unused, os.path.join(args.out, f"{case}.tsv"))
            print(f"{case}: {description}")
            continue

        # Write a bad chain definition
        data = copy.deepcopy(original)
        if case in USED_CASES:
            description = CASES[case](data, args.used, args.unused)
        else:
            description = CASES[case](data)
        with open(os.path.join(args.out, f"{case}.json"), "w") as handle:
            json.dump(data, handle, indent=1)
        print(f"{case}: {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
