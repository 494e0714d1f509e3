#!/usr/bin/env python3
"""Hold path classes from a timing report"""

import re
import sys

GATE = re.compile(r"u_(group_gate|cfg_gate)[\[_](\d*)")


def clock_group(lines):
    group = "ungated"
    for line in lines:
        match = GATE.search(line)
        if match:
            group = "cfg tree" if match.group(1) == "cfg_gate" else f"group {match.group(2)}"
    return group


def classify(path):
    start = re.search(r"^Startpoint: (\S+)", path, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", path, re.M).group(1)
    slack = float(re.search(r"^\s*(-?[0-9.]+)\s+slack", path, re.M).group(1))
    lines = path.splitlines()

    # Split the launch and capture halves at the data arrival line
    arrival = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    launch = lines[:arrival]
    capture = lines[arrival + 1:]
    end_pin = ""
    for line in reversed(launch):
        match = re.search(r"\s(\S+/(\S+)) \(", line)
        if match:
            end_pin = match.group(2)
            break

    launch_group = "port" if "(input port" in path.split("Endpoint:")[0] else clock_group(
        [line for line in launch if "clock" not in line or "/GCLK" in line or "clkbuf" in line])
    capture_group = clock_group(capture)
    if launch_group == "port":
        kind = "port path"
    elif end_pin == "SI":
        kind = "shift link"
    elif "u_ram" in end:
        kind = "SRAM input"
    elif launch_group != capture_group:
        kind = "capture path between groups"
    else:
        kind = "capture path within a group"
    return start, end, end_pin, slack, launch_group, capture_group, kind


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_classes.py hold.rpt")
    text = open(sys.argv[1]).read()
    paths = [part for part in re.split(r"(?=^Startpoint: )", text, flags=re.M) if part.startswith("Startpoint")]
    if not paths:
        sys.exit(f"no paths in {sys.argv[1]}")
    print("slack_ps\tstart\tend\tlaunch\tcapture\tclass")
    for path in paths:
        start, end, pin, slack, launch, capture, kind = classify(path)
        print(f"{slack * 1000:.1f}\t{start}\t{end}/{pin}\t{launch}\t{capture}\t{kind}")


if __name__ == "__main__":
    main()
