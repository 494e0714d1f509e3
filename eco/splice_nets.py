#!/usr/bin/env python3
"""Splice the routed touched nets into the patched DEF"""

import argparse
import re
import sys


def net_entries(path):
    """Return the lines of the DEF and the NETS entries by name, as line spans."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match and start is None:
            start = number
            name = match.group(1).replace("\\", "")
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    if not inside:
        sys.exit(f"FAIL  {path} has no NETS section")
    return lines, entries


def pins(lines):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", "".join(lines).split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = [line.strip().replace("\\", "") for line in handle if line.strip()]
    patched_lines, patched = net_entries(args.patched)
    routed_lines, routed = net_entries(args.routed)
    print(f"Splicing {len(touched)} nets into {args.patched}")

    # Take each touched net's entry from the routed DEF, with the same pins
    replacements = {}
    for name in touched:
        if name not in patched:
            sys.exit(f"FAIL  {name} is not in the patched DEF")
        if name not in routed:
            sys.exit(f"FAIL  {name} is not in the routed DEF")
        old = patched_lines[slice(*patched[name])]
        new = routed_lines[slice(*routed[name])]
        if pins(old) != pins(new):
            sys.exit(f"FAIL  {name} has other pins in the routed DEF")
        if not any("ROUTED" in line for line in new) and len(pins(new)) > 1:
            sys.exit(f"FAIL  {name} has no wiring in the routed DEF")
        replacements[patched[name][0]] = (patched[name][1], new)

    # Write the patched DEF with the routed entries in place
    output = []
    number = 0
    while number < len(patched_lines):
        if number in replacements:
            end, new = replacements[number]
            output.extend(new)
            number = end
        else:
            output.append(patched_lines[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
