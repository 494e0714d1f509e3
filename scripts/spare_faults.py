#!/usr/bin/env python3
"""Bad copies of a layout for the spare check's own test."""

import argparse
import os
import re
import sys


def fault(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if not count:
        raise ValueError(f"no place for the {what} fault")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.def_file).read()
    os.makedirs(args.out, exist_ok=True)
    cases = {}

    try:
        # Move the first spare flop by ten sites
        cases["moved"] = fault(
            text, r"^(\s*- spare_c000_flop \S+\s+\+ FIXED \( )(-?\d+)( -?\d+ \))",
            lambda match: f"{match.group(1)}{int(match.group(2)) + 540}{match.group(3)}", "moved")

        # Take one NAND input off its tie net
        cases["untied"] = fault(text, r"\( spare_c000_nand2_0 A \)\s*", "", "untied")

        # Hang a spare output on the first net of the logic
        cases["loaded"] = fault(
            text, r"^(\s*- _\S+\s+\( \S+ \S+ \))", r"\1 ( spare_c000_nand2_0 Y )", "loaded")

        # Drive revision bit 0 from its tie-high cell as well
        cases["revision_both"] = fault(
            text, r"(\( u_reg_file\.u_metal_revision\.gen_bit\\\[0\\\]\.u_tie_low L \))",
            r"\1 ( u_reg_file.u_metal_revision.gen_bit\\[0\\].u_tie_high H )", "revision_both")

        # Take revision bit 0's read logic off its net
        cases["revision_unread"] = fault(
            text, r"(- u_reg_file\.u_metal_revision\.value\\\[0\\\] \( \S+ L \))(?: \( \S+ \S+ \))+",
            r"\1", "revision_unread")
    except ValueError as error:
        print(f"FAIL  {error}")
        return 1

    for name, changed in cases.items():
        with open(os.path.join(args.out, f"{name}.def"), "w") as bad:
            bad.write(changed)
        print(f"wrote {name}.def")
    return 0


if __name__ == "__main__":
    sys.exit(main())
