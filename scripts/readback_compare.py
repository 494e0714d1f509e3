#!/usr/bin/env python3
"""Port slacks of the flat block against its views in a wrapper."""

import argparse
import fnmatch
import math
import sys

HEADER = "# port direction setup_ps hold_ps"
DIRECTIONS = ("input", "output", "clock")
CHECKS = ("setup", "hold")


class TableError(Exception):
    pass


def read_table(path):
    """Map each port to its direction and its setup and hold slack (None where unconstrained)."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        raise TableError(f"{path}: the first line is not '{HEADER}'")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in DIRECTIONS:
            raise TableError(f"{path} line {number}: cannot read '{line}'")
        port, direction, *values = fields
        if port in table:
            raise TableError(f"{path} line {number}: {port} appears twice")
        slacks = []
        for value in values:
            if direction == "clock":
                if value != "clock":
                    raise TableError(f"{path} line {number}: clock port {port} has a slack '{value}'")
                slacks.append(None)
            elif value == "none":
                slacks.append(None)
            else:
                try:
                    slack = float(value)
                except ValueError:
                    raise TableError(f"{path} line {number}: '{value}' is not a slack")
                if not math.isfinite(slack):
                    raise TableError(f"{path} line {number}: '{value}' is not a finite slack")
                slacks.append(slack)
        table[port] = (direction, slacks)
    if not table:
        raise TableError(f"{path} holds no port")
    return table


def read_known(path):
    """Read the differences whose cause is known: port pattern, check, largest difference and cause."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    known = []
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) != 4 or fields[1] not in CHECKS + ("both",):
            raise TableError(f"{path} line {number}: cannot read '{line}'")
        try:
            largest = float(fields[2])
        except ValueError:
            raise TableError(f"{path} line {number}: '{fields[2]}' is not a difference in ps")
        checks = CHECKS if fields[1] == "both" else (fields[1],)
        known.append((fields[0], checks, largest, fields[3]))
    if not known:
        raise TableError(f"{path} lists no difference")
    return known


def known_cause(known, port, check, difference):
    """Return the cause of a listed difference that stays within its bound, or None."""
    for pattern, checks, largest, cause in known:
        if check in checks and fnmatch.fnmatchcase(port, pattern) and abs(difference) <= largest:
            return cause
    return None


def show(slack):
    return "none" if slack is None else f"{slack:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat", help="port table of the flat block")
    parser.add_argument("wrapper", help="port table of the wrapper")
    parser.add_argument("--derated", help="port table of the wrapper with the budgets from the derated reference arrival")
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("--known", help="differences over the limit whose cause is known, each with its own bound")
    parser.add_argument("--label", default="", help="name of the case in the summary")
    parser.add_argument("--out", help="file that receives the comparison")
    args = parser.parse_args()
    label = args.label or f"{args.flat} against {args.wrapper}"

    try:
        flat = read_table(args.flat)
        wrapper = read_table(args.wrapper)
        derated = read_table(args.derated) if args.derated else None
        known = read_known(args.known) if args.known else []
    except TableError as error:
        print(f"FAIL  {error}")
        print(f"{label}: FAIL (unreadable table)")
        return 1

    problems = []
    for port in sorted(set(flat) ^ set(wrapper)):
        where = "flat table" if port in flat else "wrapper table"
        problems.append(f"{port} is only in the {where}")
    if derated is not None:
        for port in sorted(set(flat) ^ set(derated)):
            where = "flat table" if port in flat else "derated wrapper table"
            problems.append(f"{port} is only in the {where}")

    rows = []
    worst = (0.0, "")
    over = 0
    listed = 0
    explained = {}
    for port in sorted(set(flat) & set(wrapper)):
        flat_direction, flat_slacks = flat[port]
        wrapper_direction, wrapper_slacks = wrapper[port]
        derated_slacks = derated[port][1] if derated is not None and port in derated else [None, None]
        if flat_direction != wrapper_direction:
            problems.append(f"{port} is {flat_direction} in the flat table and {wrapper_direction} in the wrapper table")
            continue
        row = [port, flat_direction]
        for check, flat_slack, wrapper_slack, derated_slack in zip(CHECKS, flat_slacks, wrapper_slacks, derated_slacks):
            if (flat_slack is None) != (wrapper_slack is None):
                problems.append(f"{port} {check} is {show(flat_slack)} flat and {show(wrapper_slack)} in the wrapper")
                row += [show(flat_slack), show(wrapper_slack), "-", "-", "FAIL"]
                continue
            if flat_slack is None:
                shown = "clock" if flat_direction == "clock" else "none"
                row += [shown, shown, "-", "-", ""]
                continue
            difference = wrapper_slack - flat_slack
            derated_text = "-" if derated_slack is None else f"{derated_slack - flat_slack:+.2f}"
            verdict = ""
            if abs(difference) > args.limit:
                over += 1
                # The whole difference is the reference derate when the derated reading matches
                # A known cause covers the derated reading within its own bound
                if derated_slack is not None and abs(derated_slack - flat_slack) <= args.limit:
                    verdict = "LISTED"
                    listed += 1
                elif derated_slack is not None and known_cause(known, port, check, derated_slack - flat_slack):
                    cause = known_cause(known, port, check, derated_slack - flat_slack)
                    verdict = "KNOWN"
                    explained[cause] = explained.get(cause, 0) + 1
                else:
                    verdict = "FAIL"
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{check} at {port}")
            row += [show(flat_slack), show(wrapper_slack), f"{difference:+.2f}", derated_text, verdict]
        rows.append(row)

    heading = ["port", "direction", "setup_flat", "setup_wrapper", "difference", "derated", "",
               "hold_flat", "hold_wrapper", "difference", "derated", ""]
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [heading] + rows]
    lines += [f"FAIL  {problem}" for problem in problems]
    worst_text = f"{worst[0]:+.2f} ps ({worst[1]})" if worst[1] else "0.00 ps"
    failing = over - listed - sum(explained.values())
    for cause, count in sorted(explained.items()):
        lines.append(f"KNOWN {count}: {cause}")
    verdict = "FAIL" if failing or problems else "PASS"
    summary = (f"{label}: {len(rows)} ports compared, worst difference {worst_text}, "
               f"{over} over {args.limit:g} ps ({listed} listed as the reference derate, "
               f"{sum(explained.values())} of known cause, {failing} failing), "
               f"{len(problems)} unmatched: {verdict}")
    lines.append(summary)

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
        failing_lines = [line for line in lines[1:-1] if "FAIL" in line]
        for line in failing_lines[:10]:
            print(line)
        if len(failing_lines) > 10:
            print(f"... {len(failing_lines) - 10} more failing lines in {args.out}")
        print(summary)
    else:
        print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
