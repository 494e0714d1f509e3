#!/usr/bin/env python3
"""Power of one grade's workloads beside the leakage of the threshold mix"""

import argparse
import json
import re
import sys

FIGURES = ("power_mw", "leakage_power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv")
LEAKAGE_LINES = {
    "built": r"Leakage at SS as built: ([0-9.]+) mW",
    "all_rvt": r"Leakage at SS with those cells at RVT: ([0-9.]+) mW",
    "added": r"Leakage added by the threshold mix: (-?[0-9.]+) mW",
}


def fail(message):
    print(f"FAIL  {message}")
    print("Power summary: FAIL")
    sys.exit(1)


def read_figures(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder}/report.json: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{folder}/report.json has no {', '.join(missing)}")
    return report.get("name", folder), figures


def read_leakage(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    values = {}
    for key, pattern in LEAKAGE_LINES.items():
        match = re.search(pattern, text)
        if not match:
            fail(f"{path} has no line matching '{pattern}'")
        values[key] = float(match.group(1))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off run folders, one a workload")
    parser.add_argument("--leakage", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Collect each workload's figures
    leakage = read_leakage(args.leakage)
    lines = [f"{'Run':32} {'Power':>9} {'Macros':>9} {'Leakage':>9} {'Drop':>14}"]
    for folder in args.signoff:
        name, figures = read_figures(folder)
        lines.append(f"{name:32} {figures['power_mw']:6.2f} mW {figures['macro_power_mw']:6.2f} mW "
                     f"{figures['leakage_power_mw']:6.3f} mW {figures['ir_drop_mv']:5.2f} mV {figures['ir_drop_pct']:4.2f}%")

    # Add the threshold mix's own share of leakage
    lines.append("")
    lines.append(f"Leakage of the standard cells at SS by the threshold script: {leakage['built']:.3f} mW as built, "
                 f"{leakage['all_rvt']:.3f} mW with every selectable cell at RVT")
    lines.append(f"Leakage added by the threshold mix: {leakage['added']:.3f} mW")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"Power summary: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
