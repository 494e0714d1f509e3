#!/usr/bin/env python3
"""Threshold swap in a routed DEF"""

import argparse
import os
import re
import sys

# Fill, decap and tap cells are left out of the cell targets, so they keep their threshold.
COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(?!FILL|DECAP|TAP)(\w+_ASAP7_75t_)([A-Z]+)(\s)")


def main():
    parser = argparse.ArgumentParser(description="Swap every standard cell of one threshold for its twin, in place.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--old", default="R", help="threshold suffix to replace")
    parser.add_argument("--new", default="SL", help="threshold suffix to put in")
    args = parser.parse_args()

    # Swap the masters in the components section only
    swapped = 0
    in_components = False
    with open(args.def_file) as source, open(args.def_file + ".fault", "w") as target:
        for line in source:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match and match.group(3) == args.old:
                    line = line[:match.start(3)] + args.new + line[match.end(3):]
                    swapped += 1
            target.write(line)

    # Replace the file, so that a hard link to the clean build is never written through
    if not swapped:
        os.remove(args.def_file + ".fault")
        raise SystemExit(f"FAIL: no cell with the suffix _{args.old} in {args.def_file}")
    os.replace(args.def_file + ".fault", args.def_file)
    print(f"Swapped {swapped} cells from _{args.old} to _{args.new} in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
