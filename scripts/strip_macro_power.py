#!/usr/bin/env python3
"""Macro Liberty without power groups."""

import argparse
import os
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power", "dynamic_current", "leakage_current",
                "intrinsic_parasitic", "power_lut_template")
POWER_ATTRIBUTES = ("cell_leakage_power",)
KEPT_GROUPS = ("cell", "pin", "bus", "timing", "memory")


class LibertyError(Exception):
    pass


def code_mask(text):
    """Mark the characters that lie outside comments and strings."""
    mask = bytearray(len(text))
    index = 0
    while index < len(text):
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise LibertyError(f"comment at offset {index} never closes")
            index = end + 2
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                raise LibertyError(f"string at offset {index} never closes")
            index = end + 1
        else:
            mask[index] = 1
            index += 1
    return mask


def matching_braces(text, mask):
    """Map each opening brace to its closing brace."""
    pairs = {}
    stack = []
    for index, char in enumerate(text):
        if not mask[index]:
            continue
        if char == "{":
            stack.append(index)
        elif char == "}":
            if not stack:
                raise LibertyError(f"closing brace at line {text.count(chr(10), 0, index) + 1} has no opening one")
            pairs[stack.pop()] = index
    if stack:
        raise LibertyError(f"group at line {text.count(chr(10), 0, stack[-1]) + 1} never closes")
    return pairs


def group_headers(text, mask, names):
    pattern = re.compile(r"\b(" + "|".join(names) + r")\s*\([^()]*\)\s*\{")
    return [match for match in pattern.finditer(text) if mask[match.start()]]


def count_groups(text):
    mask = code_mask(text)
    counts = {}
    for match in group_headers(text, mask, KEPT_GROUPS + POWER_GROUPS):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def strip_power(text):
    mask = code_mask(text)
    pairs = matching_braces(text, mask)

    # Collect power groups, outermost only
    spans = []
    for match in group_headers(text, mask, POWER_GROUPS):
        opening = match.end() - 1
        start = text.rfind("\n", 0, match.start()) + 1
        if text[start:match.start()].strip():
            start = match.start()
        end = pairs[opening] + 1
        if end < len(text) and text[end] == "\n":
            end += 1
        if not spans or start >= spans[-1][1]:
            spans.append((start, end))

    # Collect power attributes
    attribute = re.compile(r"^[ \t]*(" + "|".join(POWER_ATTRIBUTES) + r")\s*:[^;\n]*;[ \t]*\n", re.M)
    for match in attribute.finditer(text):
        if mask[match.start(1)] and not any(start <= match.start() < end for start, end in spans):
            spans.append((match.start(), match.end()))
    spans.sort()

    # Cut them out
    pieces = []
    position = 0
    for start, end in spans:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces), len(spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libs", nargs="+", help="Liberty files of the macros")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    failures = 0
    os.makedirs(args.out, exist_ok=True)
    for path in args.libs:
        name = os.path.basename(path)
        print(f"Stripping power from {path}")
        try:
            text = open(path).read()
            stripped, removed = strip_power(text)
            before = count_groups(text)
            after = count_groups(stripped)
        except (OSError, LibertyError) as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
            continue

        # Check that only power went
        lost = [group for group in KEPT_GROUPS if after.get(group, 0) != before.get(group, 0)]
        left = [group for group in POWER_GROUPS if after.get(group, 0)]
        if lost or left or "cell" not in before:
            print(f"FAIL  {name}: groups changed ({' '.join(lost)}), power left ({' '.join(left)}), "
                  f"{before.get('cell', 0)} cells")
            failures += 1
            continue

        with open(os.path.join(args.out, name), "w") as copy:
            copy.write(stripped)
        kept = ", ".join(f"{before.get(group, 0)} {group}" for group in KEPT_GROUPS)
        print(f"pass  {name}: {removed} power entries removed, kept {kept}")

    print("Macro Liberty copies: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
