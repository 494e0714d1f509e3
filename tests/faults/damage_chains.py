#!/usr/bin/env python3
"""Chain definition faults"""

import argparse
import json
import os
import sys


def unbalanced(chains):
    source = chains[6]["flops"]
    target = chains[7]["flops"]
    moved = len(source) // 10
    target.extend(source[-moved:])
    del source[-moved:]
    return f"chain 6 handed its last {moved} flops to chain 7, now {len(source)} and {len(target)} flops"


def synchronizer_end(chains):
    for chain in chains:
        for position, flop in enumerate(chain["flops"][:-1]):
            if "meta_q" in flop:
                chain["flops"].append(chain["flops"].pop(position))
                return f"chain {chain['chain']} now ends on the synchronizer stage {flop}"
    raise SystemExit("FAIL: no chain holds a synchronizer first stage before its end")


FAULTS = {"unbalanced": unbalanced, "synchronizer_end": synchronizer_end}


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a chain definition, in place.")
    parser.add_argument("chains", help="chain definition (JSON)")
    parser.add_argument("fault", choices=sorted(FAULTS))
    args = parser.parse_args()

    # Read the definition
    with open(args.chains) as handle:
        data = json.load(handle)
    chains = sorted(data["chains"], key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(16)):
        raise SystemExit(f"FAIL: {args.chains} does not define chains 0 to 15")

    # Plant the fault and write the definition back
    # A new file replaces the old one, so that a hard link to the clean build
    # is never written through.
    description = FAULTS[args.fault](chains)
    data["chains"] = chains
    with open(args.chains + ".fault", "w") as handle:
        json.dump(data, handle, indent=1)
    os.replace(args.chains + ".fault", args.chains)
    print(f"Planted {args.fault} in {args.chains}: {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
