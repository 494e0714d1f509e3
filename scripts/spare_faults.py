#!/usr/bin/env python3
"""Bad copies of a layout for the spare check's own test."""

import argparse
import os
import re
import sys

from check_spares import SPARE, USED_HEADER, read_used


def fault(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if not count:
        raise ValueError(f"no place for the {what} fault")
    return changed


REVISION_LOW = r"u_reg_file\.u_metal_revision\.gen_bit\\\[%s\\\]\.u_tie_low L"
REVISION_HIGH = r"u_reg_file\.u_metal_revision\.gen_bit\\\[%s\\\]\.u_tie_high H"


def list_faults(text, rows, unused_rows, cases):
    """Add layouts with a spare gate or a revision bit in use that the list does not
    name, and return copies of the list that name an unused spare, or leave out a
    used spare or the revision change where the list has them."""
    listed = {row["instance"] for row in rows}
    spare_rows = [row for row in rows if SPARE.match(row["instance"])]
    gates = [row for row in spare_rows if not row["instance"].endswith(("_flop", "_tie"))]

    # Move the input of one more spare gate onto a logic net, in a used cluster and
    # onto a listed net where the list uses spare gates
    if gates:
        clusters = sorted({SPARE.match(row["instance"]).group(1) for row in spare_rows})
        logic = next(row["net"] for row in gates if row["pin"][0] in "AB")
    else:
        clusters = [r"\d+"]
        first = re.search(r"^\s*- (_\d+_) \(", text, re.M)
        if not first:
            raise ValueError("no logic net for the unlisted_gate fault")
        logic = first.group(1)
    candidates = sorted(name for name in set(re.findall(r"\( (spare_c(?:%s)_\w+) A \)" % "|".join(clusters), text))
                        if name not in listed and not name.endswith("_flop"))
    if not candidates:
        raise ValueError("no unused spare gate with an A input for the unlisted_gate fault")
    extra = candidates[0]
    changed = fault(text, r"\( %s A \)\s*" % re.escape(extra), "", "unlisted_gate")
    cases["unlisted_gate"] = fault(changed, r"^(\s*- %s)(\s)" % re.escape(logic),
                                   r"\1 ( %s A )\2" % extra, "unlisted_gate")
    print(f"unlisted_gate: {extra}/A moved to {logic}")

    # Move the loads of the first revision bit still on its tie-low cell to its tie-high cell
    low = re.search(r"^(\s*- \S+ \( %s \))((?: \( \S+ \S+ \))+)" % (REVISION_LOW % r"(\d)"), text, re.M)
    if not low:
        raise ValueError("no revision bit read from its tie-low cell for the revision_moved fault")
    bit = low.group(2)
    changed = text[:low.start(3)] + text[low.end(3):]
    cases["revision_moved"] = fault(changed, r"^(\s*- \S+ \( %s \))" % (REVISION_HIGH % bit),
                                    lambda match: match.group(1) + low.group(3), "revision_moved")
    print(f"revision_moved: the loads of revision bit {bit} moved to its tie-high cell")

    # Name a spare pin that is still on its cluster's tie net
    lists = {}
    if not unused_rows:
        raise ValueError("no unused spare pin to list for the unused_listed fault")
    for row in unused_rows:
        if not SPARE.match(row["instance"]) or row["instance"] in listed:
            raise ValueError(f"{row['instance']} is no spare or is in use already, no place for the unused_listed fault")
        cluster = SPARE.match(row["instance"]).group(1)
        if row["net"] != f"spare_c{cluster}_low" or not re.search(
                r"^\s*- %s [^;]*\( %s %s \)" % (re.escape(row["net"]), re.escape(row["instance"]), re.escape(row["pin"])),
                text, re.M):
            raise ValueError(f"{row['instance']}/{row['pin']} is not on its cluster's tie net, no place for the unused_listed fault")
    lists["unused_listed"] = rows + unused_rows
    print(f"unused_listed: the list with {' '.join(row['instance'] + '/' + row['pin'] for row in unused_rows)}, still tied")

    # Leave the last used spare gate out of the list
    if gates:
        dropped = gates[-1]["instance"]
        lists["unlisted_spare"] = [row for row in rows if row["instance"] != dropped]
        print(f"unlisted_spare: the list without {dropped}")
    else:
        print("unlisted_spare: skipped, the list uses no spare gate")

    # Leave out the connections to the revision cells
    revision_nets = {name.replace("\\", "") for name in re.findall(
        r"^\s*- (\S+) \( u_reg_file\.u_metal_revision\.gen_bit\\\[\d+\\\]\.u_tie_(?:high H|low L) \)", text, re.M)}
    kept = [row for row in rows if row["net"] not in revision_nets]
    if len(kept) != len(rows):
        lists["unlisted_revision"] = kept
        dropped_rows = len(rows) - len(kept)
        print(f"unlisted_revision: the list without {dropped_rows} revision connection{'s' if dropped_rows != 1 else ''}")
    else:
        print("unlisted_revision: skipped, the list moves no revision bit")
    return lists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="pin connections of a metal change, for its own faults")
    parser.add_argument("--unused", help="list rows of a spare pin that no change connects")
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

        if args.used or args.unused:
            if not (args.used and args.unused):
                raise ValueError("the faults of the list need both --used and --unused")
            lists = list_faults(text, read_used(args.used), read_used(args.unused), cases)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    for name, changed in cases.items():
        with open(os.path.join(args.out, f"{name}.def"), "w") as bad:
            bad.write(changed)
        print(f"wrote {name}.def")
    for name, rows in lists.items():
        with open(os.path.join(args.out, f"{name}.tsv"), "w") as bad:
            bad.write(USED_HEADER + "\n")
            bad.writelines(f"{row['instance']}\t{row['pin']}\t{row['net']}\t{row['meaning']}\n" for row in rows)
        print(f"wrote {name}.tsv")

    # Add a row split by spaces to the list, which the parser must refuse
    if lists:
        row = lists["unused_listed"][-1]
        with open(os.path.join(args.out, "malformed_list.tsv"), "w") as bad:
            bad.write(open(args.used).read().rstrip("\n") + f"\n{row['instance']} {row['pin']} {row['net']} {row['meaning']}\n")
        print("wrote malformed_list.tsv, the list with a row split by spaces")

    # Name the list cases that the list's own spares allow
    with open(os.path.join(args.out, "used_cases.txt"), "w") as names:
        names.write(" ".join(name for name in lists if name != "unused_listed") + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
