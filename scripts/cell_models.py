#!/usr/bin/env python3
"""Cell models for netlist simulation"""

import argparse
import glob
import os
import re
import sys

FLAVORS = ("R", "L", "SL")
KIT_SUFFIX = "_ASAP7_75t_R"
DEFAULT_PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
FLOP = re.compile(r"^(?:DFF|SDF)")


class ModelError(Exception):
    pass


def netlist_masters(path):
    masters = set()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters


def liberty_group(text, cell):
    """Return the text of one cell group of a Liberty file."""
    start = text.find(f"cell ({cell})")
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ModelError(f"unbalanced Liberty group of {cell}")


def verilog_expression(expression, cell):
    translated = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()~&|^]+", translated) or re.search(r"\w\s+\w", translated):
        raise ModelError(f"unparsed Liberty function of {cell}: {expression}")
    return translated


def liberty_flop(text, cell):
    """Write a flop's model from its Liberty ff group, with nonblocking
    updates so that flops on one edge never see each other's new values."""
    group = liberty_group(text, cell)
    if group is None:
        raise ModelError(f"{cell} is not in the Liberty files")
    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", group)
    if not flop:
        raise ModelError(f"{cell} has no ff group")
    state, state_n, body = flop.groups()
    if re.search(r"\b(clear|preset)\b", body):
        raise ModelError(f"{cell} has a clear or preset, which is not modelled")
    clock = re.search(r'clocked_on\s*:\s*"([^"]+)"', body)
    next_state = re.search(r'next_state\s*:\s*"([^"]+)"', body)
    if not clock or not next_state:
        raise ModelError(f"{cell} has no clocked_on or next_state")
    if not re.fullmatch(r"\w+", clock.group(1)):
        raise ModelError(f"{cell} is clocked on {clock.group(1)}, not one pin")

    inputs = []
    outputs = []
    for pin, pin_body in re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", group, flags=re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        if direction is None:
            raise ModelError(f"pin {pin} of {cell} has no direction")
        if direction.group(1) == "input":
            inputs.append(pin)
        elif direction.group(1) == "output":
            function = re.search(r'function\s*:\s*"([^"]+)"', pin_body)
            if function is None:
                raise ModelError(f"output {pin} of {cell} has no function")
            outputs.append((pin, verilog_expression(function.group(1), cell)))
        else:
            raise ModelError(f"pin {pin} of {cell} is {direction.group(1)}")
    if clock.group(1) not in inputs or not outputs:
        raise ModelError(f"unexpected pins on {cell}")

    ports = ", ".join([pin for pin, _ in outputs] + inputs)
    lines = [f"module {cell} ({ports});"]
    lines += [f"  output {pin};" for pin, _ in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  reg {state};", f"  wire {state_n} = ~{state};", ""]
    lines.append(f"  always @(posedge {clock.group(1)}) begin")
    lines.append(f"    {state} <= {verilog_expression(next_state.group(1), cell)};")
    lines.append("  end")
    lines += [f"  assign {pin} = {function};" for pin, function in outputs]
    lines += ["endmodule", ""]
    return state, "\n".join(lines)


def write_models(platform, masters, out_dir, flops="delayed"):
    """Write the kit's cell models once for each threshold flavor in use.

    With flops="delayed" every flop keeps the kit's model with a 20 ps output
    delay. With flops="liberty" the flops are written from their Liberty
    functions instead, for a simulator that gives primitive tables no
    nonblocking update. Returns the files to read and each flop's state name."""
    cell_dir = os.path.join(platform, "verilog", "stdcell")
    texts = []
    for name in sorted(os.listdir(cell_dir)):
        if name.endswith(".v") and name != "dff.v":
            with open(os.path.join(cell_dir, name)) as handle:
                texts.append(handle.read())
    text = "\n".join(texts)

    if flops == "delayed":
        text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.02 (\1, \2);", text)
        if delayed == 0:
            raise ModelError(f"no flop output found in {cell_dir}")
    elif flops == "liberty":
        text = re.sub(r"^module (?:DFF|SDF)\w+.*?^endmodule", "", text, flags=re.S | re.M)
    else:
        raise ModelError(f"unknown flop models {flops}")

    os.makedirs(out_dir, exist_ok=True)
    files = []
    defined = set()
    states = {}
    for flavor in FLAVORS:
        suffix = "_ASAP7_75t_" + flavor
        used = sorted(master for master in masters if master.endswith(suffix))
        if not used:
            continue
        flavored = text.replace(KIT_SUFFIX, suffix)
        if flops == "liberty":
            liberty_files = glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_{flavor}VT_SS_nldm_*.lib"))
            if len(liberty_files) != 1:
                raise ModelError(f"{len(liberty_files)} slow-corner sequential Liberty files for flavor {flavor}")
            with open(liberty_files[0]) as handle:
                liberty = handle.read()
            for master in used:
                if FLOP.match(master):
                    states[master], model = liberty_flop(liberty, master)
                    flavored += "\n" + model
        path = os.path.join(out_dir, f"cells_{flavor}.v")
        with open(path, "w") as handle:
            handle.write(flavored)
        files.append(path)
        defined.update(re.findall(r"^module\s+(\w+)", flavored, flags=re.M))

    for master in sorted(masters):
        if master.startswith("fakeram"):
            path = os.path.join(platform, "verilog", master + ".v")
            if not os.path.exists(path):
                raise ModelError(f"no model for the macro {master}")
            files.append(path)
            defined.add(master)

    unmodelled = sorted(masters - defined)
    if unmodelled:
        raise ModelError(f"no model for {', '.join(unmodelled)}")
    return files, states


def main():
    parser = argparse.ArgumentParser(description="Write cell models for the cells of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the models and their file list")
    parser.add_argument("--platform", default=DEFAULT_PLATFORM)
    parser.add_argument("--flops", choices=("delayed", "liberty"), default="delayed")
    args = parser.parse_args()

    try:
        masters = netlist_masters(args.netlist)
        files, _ = write_models(args.platform, masters, args.out, args.flops)
    except (OSError, ModelError) as error:
        print(f"FAIL: {error}")
        return 1
    list_path = os.path.join(args.out, "cells.f")
    with open(list_path, "w") as handle:
        handle.write("".join(f"-v {path}\n" for path in files))
    print(f"{len(masters)} cell types, models listed in {list_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
