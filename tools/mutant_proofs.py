#!/usr/bin/env python3
"""Mutant survivor proofs"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
JOBS = os.path.join(ROOT, "tests", "mutant_proofs", "survivors.json")
PREFIXES = {"search": "dut.u_search.", "fetch": "dut.u_search.u_fetch.", "nearest": "dut.u_search.u_nearest.",
            "weight": "dut.u_search.u_weight.", "predictor": "dut.u_predictor.", "registers": "dut.u_reg_file.",
            "lod": "dut.u_lod_builder.", "output": "dut.u_out_skid."}

# Cells and macros without a model here, and the register port on its own clock,
# become boxes whose outputs are free inputs shared by both copies.
BOXES = """(* blackbox *) module ICGx2_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module INVx1_ASAP7_75t_R(input A, output Y); endmodule
(* blackbox *) module AO22x2_ASAP7_75t_R(input A1, input A2, input B1, input B2, output Y); endmodule
(* blackbox *) module TIEHIx1_ASAP7_75t_R(output H); endmodule
(* blackbox *) module TIELOx1_ASAP7_75t_R(output L); endmodule
(* blackbox *) module fakeram_256x128(output [127:0] rd_out, input [7:0] addr_in, input we_in,
  input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in,
  input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module reg_port(input clk, input rst, input cfg_req, input cfg_write, input [5:0] cfg_addr,
  input [31:0] cfg_wdata, output cfg_ack, output [31:0] cfg_rdata, output cfg_irq, output req_level,
  output hold_write, output [5:0] hold_addr, output [31:0] hold_wdata, input ack_level,
  input [31:0] read_data, input irq_level); endmodule
"""
BOX_CELLS = ["fakeram_256x64", "fakeram_256x128", "reg_port", "ICGx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R",
             "AO22x2_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"]

# Functional mode: test ports low, register port clock stopped behind its box.
TOP = """module proof_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        geom_valid,
  output logic        geom_ready,
  input  logic [63:0] geom_data,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [47:0] res_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,
  output logic [15:0] scan_out
);
  attr_decoder dut (
    .clk(clk), .rst_n(rst_n),
    .geom_valid(geom_valid), .geom_ready(geom_ready), .geom_data(geom_data),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
    .cfg_clk(1'b0), .cfg_rst_n(1'b1), .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(6'd0), .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata), .cfg_irq(cfg_irq),
    .test_clk(1'b0), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );
endmodule
"""

CHECKER_JOB = """input_paths: [inputs/gold.v, inputs/gate.v]
verilog_design1_top: proof_top
verilog_design2_top: proof_top
fine_cells: both
mode: reset
clock: ['dut.u_clock_ctrl.group_clk[0]']
reset: {{'dut.u_clock_ctrl.core_rst': 1}}
reset_cycles: 2
budget_wall_s: {budget}
threads: {threads}
report_json: report.json
log_file: eqcheck.log
"""


def note(message):
    print(message, flush=True)


# Every step has a time limit, the solvers the proof budget and the others the
# step limit. A step that runs out gives None, which no caller takes as a pass.
STEP_LIMIT = [300]


def run(command, cwd, log, timeout=None):
    limit = timeout or STEP_LIMIT[0]
    with open(os.path.join(cwd, log), "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            # Stop the whole group, because yosys and eqcheck start solvers of their own.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            note("  %s: stopped after %d s (see %s)" % (command[0], limit, log))
            return None


def prefixed(text):
    for key, value in PREFIXES.items():
        text = text.replace("{%s}" % key, value)
    return text


def escape(name):
    return "\\" + name + " "


def selection(name):
    return name.replace("$", "\\$").replace("[", "\\[").replace("]", "\\]")


# Elaborate one copy with everything outside the scope boxed
def elaborate(job, work, copy, files):
    sources = " ".join("%s/%s" % (copy, os.path.basename(f)) for f in files)
    read = "read_slang --keep-hierarchy --ignore-assertions --top proof_top boxes.sv %s proof_top.sv" % sources
    if run(["yosys", "-p", read + "; hierarchy -top proof_top; ls"], work, copy + "_modules.log") != 0:
        return None
    modules = [line.strip() for line in open(os.path.join(work, copy + "_modules.log"))
               if re.fullmatch(r"\s+[A-Za-z_0-9]+\$proof_top\.\S+", line.rstrip("\n"))]
    if not modules:
        return None

    # A unit's lemma takes that instance alone, as the design elaborates it.
    if "unit" in job:
        found = [m for m in modules if m.split("$proof_top.", 1)[1] == job["unit"]]
        if len(found) != 1:
            return None
        script = [read, "hierarchy -top proof_top", "hierarchy -top %s" % found[0], "proc", "flatten",
                  "opt_clean", "rename %s %s" % (found[0], copy), "write_rtlil %s.il" % copy]
        with open(os.path.join(work, copy + ".ys"), "w") as handle:
            handle.write("\n".join(script) + "\n")
        if run(["yosys", "-q", "-s", copy + ".ys"], work, copy + ".log") != 0:
            return None
        return 0

    keep = job["scope"]
    cut = job.get("cut", [])
    boxed = []
    for module in modules:
        instance = module.split("$proof_top.", 1)[1]
        inside = any(instance == k or instance.startswith(k + ".") for k in keep)
        above = any(k.startswith(instance + ".") for k in keep)
        removed = any(instance.startswith(k) for k in cut)
        if removed or not (inside or above):
            boxed.append(module)

    script = [read, "hierarchy -top proof_top"]
    script += ["blackbox %s" % selection(m) for m in boxed]
    script += ["hierarchy -top proof_top", "proc", "flatten"]
    script.append("expose -evert " + " ".join("t:" + selection(m) for m in boxed + BOX_CELLS))
    script += ["opt_clean", "rename proof_top %s" % copy, "write_rtlil %s.il" % copy]
    if "relation" in job:
        script += ["memory", "opt_clean", "expose -dff w:dut.*", "opt_clean", "write_rtlil %s_registers.il" % copy]
    with open(os.path.join(work, copy + ".ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", copy + ".ys"], work, copy + ".log") != 0:
        return None
    return len(boxed)


# Wires of a module: direction (None inside) and width
def wires(path, module):
    result = {}
    current = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"module \\(\S+)", line)
            if found:
                current = found.group(1)
            found = re.match(r"\s*wire (?:width (\d+) )?(?:(input|output) \d+ )?\\(\S+)$", line.rstrip())
            if found and current == module:
                result[found.group(3)] = (found.group(2), int(found.group(1) or 1))
    return result


def ports(path, module):
    return {name: value for name, value in wires(path, module).items() if value[0]}


# Miter of both copies: box outputs shared (some only under a condition), box
# inputs and ports compared (some only under a condition), plus the relation.
# A single copy checks the relation alone.
def miter(job, work, with_relation, single=False, outputs_only=False):
    def expand(text):
        text = prefixed(text)
        text = re.sub(r"G\(([^)]*)\)", lambda m: escape("g_" + m.group(1)), text)
        return re.sub(r"H\(([^)]*)\)", lambda m: escape("h_" + m.group(1)), text)

    compare_when = {}
    share_when = {}
    for rule in job.get("conditions", []):
        box = rule["box"]
        when = re.sub(r"\b([a-z_][a-z_0-9]*)\b", lambda m: escape("g_" + box + "." + m.group(1)), rule["when"])
        for pin in rule.get("compare", []):
            compare_when[box + "." + pin] = when
        for pin in rule.get("share", []):
            share_when[box + "." + pin] = when
    relation = job.get("relation", {}) if with_relation else {}
    skip = set(prefixed(name) for name in relation.get("skip", []))

    # A misspelt register would become a free wire, so every name must be a port.
    suffix = "_registers" if with_relation else ""
    known = ports(os.path.join(work, "gold%s.il" % suffix), "gold")
    named = re.findall(r"\b[GH]\(([^)]*)\)", prefixed(" ".join(relation.get("define", []) + relation.get("assert", [])
                                                         + job.get("assume", []))))
    missing = sorted(set(name for name in named if name not in known))
    if missing:
        note("  no such registers or ports: %s" % ", ".join(missing))
        return False

    # A trace of a changed output alone still reads the registers that the assumptions name.
    plain = ports(os.path.join(work, "gold.il"), "gold") if outputs_only else known
    wires = []
    gold = []
    gate = []
    checks = []
    for name, (direction, width) in sorted(known.items()):
        bits = "[%d:0] " % (width - 1) if width > 1 else ""
        if single:
            wires.append("  wire %s%s;" % (bits, escape("g_" + name)))
            gold.append("    .%s(%s)" % (escape(name), escape("g_" + name)))
            continue
        if direction == "input":
            wires.append("  wire %s%s;" % (bits, escape("s_" + name)))
            wires.append("  wire %s%s = %s;" % (bits, escape("g_" + name), escape("s_" + name)))
            if name in share_when:
                for side, alone, target in (("a_", "gi_", gold), ("b_", "hi_", gate)):
                    wires.append("  wire %s%s;" % (bits, escape(side + name)))
                    wires.append("  wire %s%s = %s ? %s : %s;" % (bits, escape(alone + name), share_when[name],
                                                                 escape("s_" + name), escape(side + name)))
                    target.append("    .%s(%s)" % (escape(name), escape(alone + name)))
            else:
                gold.append("    .%s(%s)" % (escape(name), escape("s_" + name)))
                gate.append("    .%s(%s)" % (escape(name), escape("s_" + name)))
        else:
            wires.append("  wire %s%s;" % (bits, escape("g_" + name)))
            wires.append("  wire %s%s;" % (bits, escape("h_" + name)))
            gold.append("    .%s(%s)" % (escape(name), escape("g_" + name)))
            gate.append("    .%s(%s)" % (escape(name), escape("h_" + name)))
            if name in skip or name not in plain:
                continue
            differ = "(%s != %s)" % (escape("g_" + name), escape("h_" + name))
            if name in compare_when:
                differ = "(%s && %s)" % (compare_when[name], differ)
            checks.append(differ)
    wires += ["  " + expand(text) for text in relation.get("define", [])]
    if not outputs_only:
        checks += ["!(%s)" % expand(text) for text in relation.get("assert", [])]

    # An assumption that failed once, in this cycle or before, masks the trigger.
    assumed = [expand(text) for text in job.get("assume", [])]
    if assumed:
        wires.append("  wire assume_clock;")
        wires.append("  wire assume_now = %s;" % " &&\n    ".join("(%s)" % text for text in assumed))
        wires.append("  reg assume_broken = 1'b0;")
        wires.append("  always @(posedge assume_clock) assume_broken <= assume_broken || !assume_now;")

    lines = ["module miter_top (output trigger);"] + wires
    lines.append("  gold u_gold (\n%s\n  );" % ",\n".join(gold))
    if not single:
        lines.append("  gate u_gate (\n%s\n  );" % ",\n".join(gate))
    if assumed:
        lines.append("  assign trigger = assume_now && !assume_broken && (%s);" % " ||\n    ".join(checks))
    else:
        lines.append("  assign trigger = %s;" % " ||\n    ".join(checks))
    lines.append("endmodule")
    with open(os.path.join(work, "miter_top.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Undriven miter inputs become free values before any optimization reads them.
    reads = "read_rtlil gold%s.il\n" % suffix
    if not single:
        reads += "read_rtlil -overwrite gate%s.il\n" % suffix
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write(reads + "read_verilog -sv miter_top.v\n"
                     "hierarchy -top miter_top\nproc\nflatten\nsetundef -anyseq -undriven\nmemory\nopt -fast\n"
                     "formalff -clk2ff\nsetundef -init -zero\nopt_clean\nwrite_rtlil miter.il\n")
    return run(["yosys", "-q", "-s", "miter.ys"], work, "miter.log") == 0


# A unit's own model in which every value carries a mask of undefined bits
def undefined_model(work):
    with open(os.path.join(work, "undefined.ys"), "w") as handle:
        handle.write("read_rtlil gold.il\nhierarchy -top gold\nproc\nmemory\nopt_clean\nsetundef -init -zero\n"
                     "formalff -clk2ff\nxprop -split-ports -split-public -required\nopt_clean\n"
                     "write_rtlil undefined.il\n")
    return run(["yosys", "-q", "-s", "undefined.ys"], work, "undefined.log") == 0


# Property on the masks: listed inputs undefined under a condition, listed
# outputs defined under a condition, plus the relation on the registers' masks
def undefined_miter(job, work, with_relation):
    signals = {name: width for name, (_, width) in wires(os.path.join(work, "undefined.il"), "gold").items()}
    interface = ports(os.path.join(work, "undefined.il"), "gold")
    undefined = job["undefined_inputs"]
    defined = job["defined_outputs"]
    used = set()

    def expand(text):
        def value(match):
            name = "%s_%s" % (prefixed(match.group(2)), "x" if match.group(1) == "X" else "d")
            used.add(name)
            return escape("p_" + name)
        return re.sub(r"\b([XD])\(([^)]*)\)", value, text)

    def pins(text):
        return re.sub(r"\b([a-z_][a-z_0-9]*)\b", lambda m: escape("o_" + m.group(1) + "_d"), text)

    checks = []
    if with_relation:
        checks += ["!(%s)" % expand(text) for text in job["relation"]["assert"]]
    for pin in defined["pins"]:
        checks.append("(%s && %s != 0)" % (pins(defined["when"]), escape("o_" + pin + "_x")))
    missing = [name for name in used if name not in signals]
    if missing:
        note("  no such registers: %s" % ", ".join(sorted(missing)))
        return False

    def bits(width):
        return "[%d:0] " % (width - 1) if width > 1 else ""

    names = sorted(p[:-2] for p, (direction, _) in interface.items() if direction == "input" and p.endswith("_d"))
    lines = ["module miter_top (%s, output trigger);" % ", ".join(
        "input %s%s" % (bits(interface[n + "_d"][1]), n) for n in names)]
    connections = []
    for name, (direction, width) in sorted(interface.items()):
        base = name[:-2]
        if direction == "output":
            lines.append("  wire %s%s;" % (bits(width), escape("o_" + name)))
            connections.append(".%s(%s)" % (escape(name), escape("o_" + name)))
        elif name.endswith("_d"):
            connections.append(".%s(%s)" % (escape(name), base))
        elif base in undefined["pins"]:
            connections.append(".%s({%d{%s}})" % (escape(name), width, undefined["when"]))
        else:
            connections.append(".%s(%d'd0)" % (escape(name), width))
    for name in sorted(used):
        lines.append("  wire %s%s;" % (bits(signals[name]), escape("p_" + name)))
        connections.append(".%s(%s)" % (escape(name), escape("p_" + name)))
    lines.append("  gold u_gold (\n    %s\n  );" % ",\n    ".join(connections))
    lines.append("  assign trigger = %s;" % " ||\n    ".join(checks))
    lines.append("endmodule")
    with open(os.path.join(work, "miter_top.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    exposed = " ".join("w:" + selection(name) for name in sorted(used))
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("read_rtlil undefined.il\n%sread_verilog -sv miter_top.v\nhierarchy -top miter_top\n"
                     "flatten\nopt -fast\nopt_clean\nwrite_rtlil miter.il\n"
                     % ("expose %s\n" % exposed if exposed else ""))
    return run(["yosys", "-q", "-s", "miter.ys"], work, "miter.log") == 0


# Proof by induction from a start of zeros, one step unless the job asks for more
def induction(work, timeout, steps=1):
    with open(os.path.join(work, "induction.ys"), "w") as handle:
        handle.write("read_rtlil miter.il\nsat -tempinduct -prove trigger 0 -set-init-zero -maxsteps %d\n" % steps)
    code = run(["yosys", "-q", "-l", "induction.log", "-s", "induction.ys"], work, "induction.out", timeout)
    if code is None:
        return "undecided", "no answer in %d s" % timeout
    text = open(os.path.join(work, "induction.log")).read()
    if code == 0 and "Induction step proven: SUCCESS!" in text:
        return "proved", "base case and induction step of length %d proven" % steps
    if "model found for base case: FAIL!" in text:
        return "refuted", "the base case fails"
    if code == 0 and "Base case for induction length %d proven." % steps in text:
        return "undecided", "the relation is not inductive in %d steps" % steps
    return "undecided", "no verdict (see induction.log)"


# Search for a trace that shows a difference, then replay it on the miter
def trace(work, timeout, finding="outputs differ", frames=40):
    # Map to AND gates with aigmap, because ABC's own mapping of two copies of
    # the search ran for more than 8 minutes.
    with open(os.path.join(work, "trace.ys"), "w") as handle:
        handle.write("read_rtlil miter.il\ntechmap\nopt -fast\naigmap\nopt_clean\n"
                     "write_aiger -zinit -ywmap miter.ywmap miter.aig\n")
    if run(["yosys", "-q", "-s", "trace.ys"], work, "trace.log") != 0:
        return "undecided", "no AIGER file"

    # Merge the registers that are equal in both copies before the search,
    # because bmc3 alone stalled at cycle 12 on two copies of the search.
    script = "read_aiger miter.aig; &get; &scorr; &put; print_stats; bmc3 -F %d -T %d; write_cex -a trace.aiw" % (
        frames, timeout)
    code = run(["yosys-abc", "-c", script], work, "bmc.log", timeout + 30)
    text = open(os.path.join(work, "bmc.log")).read()
    found = re.search(r"asserted in frame (\d+)", text)
    if code is None or "Resource limit reached" in text:
        return "undecided", "no trace in %d s" % timeout
    if code != 0:
        return "undecided", "the search failed (see bmc.log)"
    if not found:
        return "undecided", "none within %d cycles" % frames
    cycle = int(found.group(1))
    detail = replay(work, cycle)
    if detail:
        return "undecided", "the trace of cycle %d does not replay: %s" % (cycle, detail)
    return "refuted", "%s at cycle %d, replayed on the miter" % (finding, cycle)


# Replay a trace on the miter before any mapping, and check that the trigger
# rises first at the cycle the search gave. Returns what went wrong, if anything.
def replay(work, cycle):
    # The trace holds the merged registers only, so restore the full start of zeros.
    with open(os.path.join(work, "miter.aig"), "rb") as handle:
        header = handle.readline().split()
    inputs, latches = int(header[2]), int(header[3])
    steps = [line.strip() for line in open(os.path.join(work, "trace.aiw"))
             if line.strip() and not line.startswith("#")][1:]
    if len(steps) != cycle + 1 or any(len(step) != inputs or set(step) - set("01") for step in steps):
        return "%d steps of %d inputs expected in trace.aiw" % (cycle + 1, inputs)
    with open(os.path.join(work, "replay.aiw"), "w") as handle:
        handle.write("1\nb0\n%s\n%s\n.\n" % ("0" * latches, "\n".join(steps)))
    if run(["yosys-witness", "aiw2yw", "replay.aiw", "miter.ywmap", "replay.yw"], work, "witness.log") != 0:
        return "no witness (see witness.log)"
    with open(os.path.join(work, "replay.ys"), "w") as handle:
        handle.write("read_rtlil miter.il\nsim -r replay.yw -width 10 -vcd replay.vcd -q\n")
    if run(["yosys", "-q", "-s", "replay.ys"], work, "replay.log") != 0:
        return "no simulation (see replay.log)"

    # First cycle with the trigger high. The simulator gives each cycle 10 time
    # units, and a design with a clock input two samples in each.
    code = None
    stamp = 0
    rises = []
    for line in open(os.path.join(work, "replay.vcd")):
        found = re.match(r"\$var \S+ 1 (\S+) trigger \$end", line)
        if found:
            code = found.group(1)
        elif line.startswith("#"):
            stamp = int(line[1:])
        elif code and line.strip() in ("b1 " + code, "1" + code):
            rises.append(stamp // 10)
    if code is None:
        return "no trigger in replay.vcd"
    if not rises or rises[0] != cycle:
        return "the trigger rises at %s" % ("cycle %d" % rises[0] if rises else "no cycle")
    return None


# Proof by the equivalence checker on fine-grained netlists of both copies
def checker(work, threads, budget):
    for copy in ("gold", "gate"):
        with open(os.path.join(work, "fine_%s.ys" % copy), "w") as handle:
            handle.write("read_rtlil %s.il\nhierarchy -top %s\nmemory\nopt\ntechmap\nopt -fast\nsetundef -zero\n"
                         "rename %s proof_top\nwrite_verilog -noattr -noexpr check/inputs/%s.v\n"
                         % (copy, copy, copy, copy))
    os.makedirs(os.path.join(work, "check", "inputs"))
    for copy in ("gold", "gate"):
        if run(["yosys", "-q", "-s", "fine_%s.ys" % copy], work, "fine_%s.log" % copy) != 0:
            return "undecided", "no netlist of %s" % copy
    folder = os.path.join(work, "check")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(CHECKER_JOB.format(budget=budget, threads=threads))
    code = run(["eqcheck", "--config", "job.yaml"], folder, "eqcheck.out", budget + 120)
    verdict = [line[line.index("Verdict"):].strip() for line in open(os.path.join(folder, "eqcheck.out"))
               if "Verdict" in line]
    summary = verdict[-1][:160] if verdict else "no verdict"
    if code == 0:
        return "proved", summary
    if code == 1:
        return "refuted", summary
    return "undecided", summary


def prove(job, out, threads, budget, trace_budget):
    work = os.path.join(out, job["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # copies of the RTL, one of them changed
    for copy in ("gold", "gate"):
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, copy))
    # A lemma compares the design with itself, and its control changes both copies.
    changed = ("gold", "gate") if job.get("both") else ("gate",)
    for copy in changed if "file" in job else ():
        path = os.path.join(work, copy, job["file"])
        text = open(path).read()
        if text.count(job["old"]) != 1:
            return "error", "the text to change is not found once in %s" % job["file"]
        with open(path, "w") as handle:
            handle.write(text.replace(job["old"], job["new"]))
    with open(os.path.join(work, "boxes.sv"), "w") as handle:
        handle.write(BOXES)
    with open(os.path.join(work, "proof_top.sv"), "w") as handle:
        handle.write(TOP)

    # both copies with the same boxes
    design = json.load(open(os.path.join(ROOT, "design.json")))
    files = [f for f in design["files"] if not f.endswith("reg_port.sv")]
    for copy in ("gold", "gate"):
        boxed = elaborate(job, work, copy, files)
        if boxed is None:
            return "error", "%s does not elaborate (see %s.log)" % (copy, copy)
    note("  %s: %d instances boxed, scope %s" % (job["name"], boxed, ", ".join(job.get("scope", [job.get("unit")]))))

    if job["engine"] == "checker":
        return checker(work, threads, budget)
    if job["engine"] == "undefined":
        if not undefined_model(work):
            return "error", "no model with undefined values (see undefined.log)"
        if not undefined_miter(job, work, True):
            return "error", "no property (see miter.log)"
        outcome, detail = induction(work, budget)
        if job["expect"] == "proved" or outcome == "proved":
            return outcome, detail
        note("  %s: not proved with the relation (%s)" % (job["name"], detail))
        if not undefined_miter(job, work, False):
            return "error", "no property (see miter.log)"
        return trace(work, trace_budget, "a listed output is undefined under its condition")
    steps = job.get("steps", 1)
    frames = job.get("frames", 40)
    # A lemma on one copy: the relation must hold in every reachable state.
    if job["engine"] == "invariant":
        if not miter(job, work, True, single=True):
            return "error", "no miter (see miter.log)"
        outcome, detail = induction(work, budget, steps)
        if job["expect"] == "proved" or outcome == "proved":
            return outcome, detail
        note("  %s: not proved (%s)" % (job["name"], detail))
        return trace(work, trace_budget, "the relation fails", frames)
    # A control must also escape the survivor's relation before its trace is sought.
    if "relation" in job:
        if not miter(job, work, True):
            return "error", "no miter (see miter.log)"
        outcome, detail = induction(work, budget, steps)
        if job["expect"] == "proved" or outcome == "proved":
            return outcome, detail
        note("  %s: not proved with the relation (%s)" % (job["name"], detail))
    if not miter(job, work, "assume" in job, outputs_only=True):
        return "error", "no miter (see miter.log)"
    return trace(work, trace_budget, frames=frames)


def main():
    parser = argparse.ArgumentParser(description="Prove mutant survivors equivalent, and refute their controls.")
    parser.add_argument("names", nargs="*", help="jobs to run (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="seconds for each proof")
    parser.add_argument("--trace-budget", type=int, default=300, help="seconds for each trace search")
    parser.add_argument("--step-limit", type=int, default=300, help="seconds for each other step")
    arguments = parser.parse_args()
    STEP_LIMIT[0] = arguments.step_limit
    os.environ["YOSYS_MAX_THREADS"] = str(arguments.threads)

    jobs = json.load(open(JOBS))["jobs"]
    unknown = [name for name in arguments.names if name not in [job["name"] for job in jobs]]
    if unknown:
        note("FAIL: unknown jobs %s" % ", ".join(unknown))
        return 1
    selected = [job for job in jobs if not arguments.names or job["name"] in arguments.names]
    out = os.path.realpath(arguments.out)
    os.makedirs(out, exist_ok=True)

    failures = 0
    outcomes = {}
    begin = time.time()
    for job in selected:
        note("job %s: %s, expected %s" % (job["name"], job["survivor"], job["expect"]))
        start = time.time()
        outcome, detail = prove(job, out, arguments.threads, arguments.budget, arguments.trace_budget)
        outcomes[job["name"]] = outcome
        verdict = "PASS" if outcome == job["expect"] else "FAIL"
        failures += verdict == "FAIL"
        note("%s: %s %s after %.0f s: %s" % (verdict, job["name"], outcome, time.time() - start, detail))
    note("mutant proofs: %d of %d jobs as expected in %.0f s" % (len(selected) - failures, len(selected),
                                                                time.time() - begin))

    # A proof counts only with its control refuted in the same run.
    for job in selected:
        control = outcomes.get(job["name"] + "_control", "not run")
        if job["expect"] == "proved" and outcomes[job["name"]] == "proved" and control != "refuted":
            note("FAIL: %s does not count, its control was %s" % (job["name"], control))
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
