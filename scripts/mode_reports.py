#!/usr/bin/env python3
"""Timing and clock reports by mode"""

import argparse
import os
import shutil
import statistics
import sys

from check_chains import Design, Failure, read_def

CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
CORNERS = ("SS", "FF")
WORST_PATHS = 10


def read_table(path):
    """Read the endpoint slacks, clock sinks and worst slacks of one sign-off timing run."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    table = {"slack": [], "sink": [], "worst": {}}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise ValueError
                table["slack"].append((fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]))
            elif kind == "sink":
                if len(fields) != 4:
                    raise ValueError
                table["sink"].append((fields[1], fields[2], float(fields[3]) * 1000))
            elif kind == "worst":
                if len(fields) != 3:
                    raise ValueError
                table["worst"][fields[1]] = float(fields[2]) * 1000
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed {kind} line: {line[:120]}")
    for section in ("slack", "sink"):
        if not table[section]:
            raise Failure(f"{path} has no {section} lines")
    return table


def check_summary(path, table, delay):
    """Return the endpoints of one side, which must agree with the run's worst slack."""
    ends = sorted((row for row in table["slack"] if row[0] == delay), key=lambda row: row[2])
    if not ends:
        raise Failure(f"{path} has no {delay} slacks")
    if delay not in table["worst"]:
        raise Failure(f"{path} has no worst {delay} slack")
    if abs(ends[0][2] - table["worst"][delay]) > 0.001:
        raise Failure(f"{path}: the worst {delay} slack is {table['worst'][delay]:.3f} ps, "
                      f"the endpoints give {ends[0][2]:.3f} ps")
    return ends


def slack_section(title, ends):
    failing = [row for row in ends if row[2] < 0]
    total = sum(row[2] for row in failing)
    lines = [
        title,
        "",
        f"Worst slack {ends[0][2]:.1f} ps at {ends[0][3]}. Total negative slack {total:.1f} ps, "
        f"{len(failing)} of {len(ends)} endpoints failing.",
        "",
        f"  {'check':<14} {'endpoints':>9} {'worst_ps':>9} {'failing':>8}",
    ]
    for check in sorted({row[1] for row in ends}):
        rows = [row for row in ends if row[1] == check]
        lines.append(f"  {check:<14} {len(rows):>9} {rows[0][2]:>9.1f} {sum(row[2] < 0 for row in rows):>8}")
    lines += ["", f"  {'slack_ps':>8}  {'check':<14} {'endpoint':<58} startpoint"]
    for _, check, slack, endpoint, startpoint in ends[:WORST_PATHS]:
        lines.append(f"  {slack:>8.1f}  {check:<14} {endpoint:<58} {startpoint}")
    return lines + [""]


def source_name(group):
    if isinstance(group, int):
        return f"group {group}"
    if group == "cfg":
        return "cfg gate"
    for mux, name in (("u_core_mux", "core root"), ("u_cfg_mux", "cfg root")):
        if mux in group:
            return name
    return group


def clock_section(tables, design, names):
    lines = [
        "Clock arrival by domain and group",
        "",
        "The arrival is the clock latency at each register's clock pin, midway between its early and late",
        "arrival, as sign-off takes it. The skew is the spread of the arrivals within a group. Macros are left out.",
        "",
        f"  {'corner':<6} {'clock':<9} {'source':<10} {'sinks':>6} {'min_ps':>7} {'mean_ps':>8} {'max_ps':>7} {'skew_ps':>8}",
    ]
    for corner in CORNERS:
        groups = {}
        for clock, pin, arrival in tables[corner]["sink"]:
            instance, _, pin_name = pin.rpartition("/")
            if instance not in names or pin_name != "CLK":
                raise Failure(f"clock sink {pin} is not a register clock pin of the DEF")
            source = source_name(design.clock_group(names[instance]))
            groups.setdefault((clock, "all"), []).append(arrival)
            groups.setdefault((clock, source), []).append(arrival)
        for (clock, source), arrivals in sorted(groups.items()):
            lines.append(f"  {corner:<6} {clock:<9} {source:<10} {len(arrivals):>6} {min(arrivals):>7.1f} "
                         f"{statistics.mean(arrivals):>8.1f} {max(arrivals):>7.1f} {max(arrivals) - min(arrivals):>8.1f}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write each mode's timing and clock report from sign-off's timing runs.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the timing run")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that sign-off timed")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="report folder")
    args = parser.parse_args()

    try:
        print(f"Reading {args.def_path}")
        design = Design(*read_def(args.def_path))
        names = {name.replace("\\", ""): name for name in design.masters}
        report = os.path.join(args.signoff, "report.json")
        if not os.path.exists(report):
            raise Failure(f"{report} is missing, so the sign-off run did not finish")
        if os.path.getmtime(report) < os.path.getmtime(args.def_path):
            raise Failure(f"the sign-off run in {args.signoff} is older than {args.def_path}")
        for mode in args.modes:
            print(f"Reporting {mode} mode")
            folder = os.path.join(args.signoff, "timing", mode)
            tables = {corner: read_table(os.path.join(folder, corner, "sta.tsv")) for corner in CORNERS}
            lines = [f"Timing of {mode} mode", "",
                     f"Taken from the sign-off run in {os.path.relpath(args.signoff)}, on {os.path.relpath(args.def_path)}.",
                     f"Sign-off's own path reports are {mode}_setup_SS_paths.rpt and {mode}_hold_FF_paths.rpt.", ""]
            for check, corner, delay in CHECKS:
                path = os.path.join(folder, corner, "sta.tsv")
                ends = check_summary(path, tables[corner], delay)
                lines += slack_section(f"{check.capitalize()} at {corner}", ends)
                print(f"  {check} at {corner}: worst {ends[0][2]:.1f} ps at {ends[0][3]}")

                # Keep sign-off's own path report beside the summary
                shutil.copyfile(os.path.join(folder, corner, f"{check}.rpt"),
                                os.path.join(args.out, f"{mode}_{check}_{corner}_paths.rpt"))
            lines += clock_section(tables, design, names)
            path = os.path.join(args.out, f"{mode}.txt")
            with open(path, "w") as handle:
                handle.write("\n".join(lines))
            print(f"  wrote {path}")
    except (Failure, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
