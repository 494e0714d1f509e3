#!/usr/bin/env python3
"""Bad copies of a layout for the spare check's own test."""

import argparse
import os
import re
import sys

from check_spares import SPARE, read_used


def fault(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if not count:
        raise ValueError(f"no place for the {what} fault")
    return changed


def used_faults(text, rows, cases):
    """Add a layout that uses one more spare than the list names, and return
    copies of the list that leave out a used spare or the revision change."""
    listed = {row["instance"] for row in rows}
    spare_rows = [row for row in rows if SPARE.match(row["instance"])]
    gates = [row for row in spare_rows if not row["instance"].endswith(("_flop", "_tie"))]
    if not gates:
        raise ValueError("the list uses no spare gate")

    # Move the input of one more spare gate of a used cluster onto a logic net
    clusters = sorted({SPARE.match(row["instance"]).group(1) for row in spare_rows})
    candidates = sorted(name for name in set(re.findall(r"\( (spare_c(?:%s)_\w+) A \)" % "|".join(clusters), text))
                        if name not in listed)
    if not candidates:
        raise ValueError("no unused spare gate with an A input in the used clusters")
    extra = candidates[0]
    logic = next(row["net"] for row in gates if row["pin"][0] in "AB")
    changed = fault(text, r"\( %s A \)\s*" % re.escape(extra), "", "unlisted_gate")
    cases["unlisted_gate"] = fault(changed, r"^(\s*- %s)(\s)" % re.escape(logic),
                                   r"\1 ( %s A )\2" % extra, "unlisted_gate")
    print(f"unlisted_gate: {extra}/A moved to {logic}")

    # Leave the last used spare gate out of the list
    dropped = gates[-1]["instance"]
    lists = {"unlisted_spare": [row for row in rows if row["instance"] != dropped]}
    print(f"unlisted_spare: the list without {dropped}")

    # Leave out the connections to the revision cells
    revision_nets = {name.replace("\\", "") for name in re.findall(
        r"^\s*- (\S+) \( u_reg_file\.u_metal_revision\.gen_bit\\\[\d+\\\]\.u_tie_(?:high H|low L) \)", text, re.M)}
    kept = [row for row in rows if row["net"] not in revision_nets]
    if len(kept) == len(rows):
        raise ValueError("no place for the unlisted_revision fault: the list moves no revision bit")
    lists["unlisted_revision"] = kept
    dropped_rows = len(rows) - len(kept)
    print(f"unlisted_revision: the list without {dropped_rows} revision connection{'s' if dropped_rows != 1 else ''}")
    return lists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="pin connections of a metal change, for its own faults")
    args = parser.parse_args()
    text = open(args.def_file).read()
    os.makedirs(args.out, exist_ok=True)
    cases = {}
    lists = {}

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

        # Take revision bit 0's read logic off its net, which a metal change may
        # have moved to the tie-high cell
        try:
            cases["revision_unread"] = fault(
                text, r"(- u_reg_file\.u_metal_revision\.value\\\[0\\\] \( \S+ L \))(?: \( \S+ \S+ \))+",
                r"\1", "revision_unread")
        except ValueError:
            cases["revision_unread"] = fault(
                text, r"(- \S+ \( u_reg_file\.u_metal_revision\.gen_bit\\\[0\\\]\.u_tie_high H \))(?: \( \S+ \S+ \))+",
                r"\1", "revision_unread")

        if args.used:
            lists = used_faults(text, read_used(args.used), cases)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    for name, changed in cases.items():
        with open(os.path.join(args.out, f"{name}.def"), "w") as bad:
            bad.write(changed)
        print(f"wrote {name}.def")
    for name, rows in lists.items():
        with open(os.path.join(args.out, f"{name}.tsv"), "w") as bad:
            bad.write("# instance\tpin\tnet\tmeaning\n")
            bad.writelines(f"{row['instance']}\t{row['pin']}\t{row['net']}\t{row['meaning']}\n" for row in rows)
        print(f"wrote {name}.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
