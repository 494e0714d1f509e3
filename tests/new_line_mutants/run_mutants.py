#!/usr/bin/env python3
# Mutants of the start-error interrupt lines

import argparse
import concurrent.futures
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MUTANTS_FILE = Path(__file__).resolve().parent / "mutants.json"
OUT_DIR = Path("build/new_line_mutants")
FIRST_RUNS = ["start_error", "start_error_reset", "revision"]
BENCH_JOBS = 2
BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S = 900

print_lock = threading.Lock()


class CheckError(Exception):
    pass


def say(name, text):
    with print_lock:
        print(f"[{name}] {text}", flush=True)


def run_make(arguments, make_log, timeout):
    command = ["make", "-C", str(ROOT), "--no-print-directory"] + arguments
    with open(make_log, "a") as log:
        log.write("$ " + " ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Kill the whole group, since make leaves the compiler or the bench behind
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# Read the bench's sources and runs from the Makefile
def bench_settings():
    query = ("print-new-line-mutants: ; @echo SOURCES $(BENCH_SOURCES); "
             "echo RUNS $(BENCH_RUNS)")
    result = subprocess.run(["make", "-C", str(ROOT), "-s", "--no-print-directory",
                             f"--eval={query}", "print-new-line-mutants"],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL)
    if result.returncode != 0:
        raise CheckError("make could not give the bench settings:\n" + result.stderr)
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value.split()
    sources = settings.get("SOURCES", [])
    runs = settings.get("RUNS", [])
    if not sources or not runs:
        raise CheckError(f"no bench sources or runs in make's answer: {result.stdout!r}")
    missing = [run for run in FIRST_RUNS if run not in runs]
    if missing:
        raise CheckError(f"bench has no run {', '.join(missing)}")
    return sources, runs


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"\s+", "", text)


def load_mutants(extra_noop):
    data = json.loads(MUTANTS_FILE.read_text())
    mutants = data["mutants"]
    for mutant in mutants:
        for key in ("name", "description", "file", "old", "new"):
            if not mutant.get(key):
                raise CheckError(f"mutant {mutant.get('name', '?')} has no {key}")
        # Refuse a change of comments or spacing alone
        if strip_comments(mutant["old"]) == strip_comments(mutant["new"]):
            raise CheckError(f"mutant {mutant['name']} changes no function")
    if extra_noop:
        mutants = mutants + data["noop"]
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names) or "control" in names:
        raise CheckError("mutant names must be unique and other than control")
    return mutants


# Copy rtl/ and apply the change, writing only files whose text differs
def prepare_copy(name, mutant):
    source_dir = ROOT / "rtl"
    copy_dir = ROOT / OUT_DIR / name / "rtl"
    copy_dir.mkdir(parents=True, exist_ok=True)
    wanted = set()
    changed_file = None
    if mutant is not None:
        changed_file = (ROOT / mutant["file"]).resolve()
        if not changed_file.is_relative_to(source_dir.resolve()) or not changed_file.is_file():
            raise CheckError(f"{name}: {mutant['file']} is no file in rtl/")

    for path in sorted(source_dir.rglob("*")):
        if not path.is_file():
            continue
        relative = path.relative_to(source_dir)
        wanted.add(relative)
        text = path.read_text()
        if changed_file is not None and path.resolve() == changed_file:
            count = text.count(mutant["old"])
            if count != 1:
                raise CheckError(f"{name}: old text found {count} times in {mutant['file']}, "
                                 "not exactly once")
            text = text.replace(mutant["old"], mutant["new"])
        target = copy_dir / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if not target.is_file() or target.read_text() != text:
            target.write_text(text)

    for path in sorted(copy_dir.rglob("*"), reverse=True):
        if path.is_file() and path.relative_to(copy_dir) not in wanted:
            path.unlink()
    return copy_dir


def copy_sources(name, sources, mutant):
    copy_dir = OUT_DIR / name
    result = []
    for source in sources:
        if source.startswith("rtl/"):
            source = str(copy_dir / source)
        if not (ROOT / source).is_file():
            raise CheckError(f"{name}: bench source {source} is missing")
        result.append(source)
    if mutant is not None and str(copy_dir / mutant["file"]) not in result:
        raise CheckError(f"{name}: {mutant['file']} is not among the bench sources")
    return result


def log_verdict(log_path):
    lines = [line for line in log_path.read_text().splitlines() if not line.startswith("- ")]
    last = lines[-1].strip() if lines else ""
    first_error = next((line.strip() for line in lines
                        if line.startswith("ERROR") or line.startswith("BENCH FAIL")), last)
    return last == "BENCH PASS", first_error


# Build one copy and run the bench on it
def check_copy(name, sources, runs, stop_at_failure):
    bench_dir = OUT_DIR / name
    make_log = ROOT / bench_dir / "make.log"
    make_log.write_text("")
    common = [f"BENCH_DIR={bench_dir}", f"BENCH_JOBS={BENCH_JOBS}",
              "BENCH_SOURCES=" + " ".join(sources)]
    result = {"name": name, "failing": [], "first_error": "", "build_s": 0.0, "runs_s": 0.0,
              "runs_done": 0, "error": ""}

    say(name, "building the bench")
    start = time.monotonic()
    status = run_make(common + ["bench-build"], make_log, BUILD_TIMEOUT_S)
    result["build_s"] = time.monotonic() - start
    if status != 0:
        reason = "timed out" if status is None else "failed"
        result["error"] = f"build {reason}, see {bench_dir}/build.log"
        say(name, result["error"])
        return result
    say(name, f"built in {result['build_s']:.0f} s")

    start = time.monotonic()
    for run in runs:
        log_path = ROOT / bench_dir / f"{run}.log"
        if log_path.exists():
            log_path.unlink()
        status = run_make(common + [f"bench-{run}"], make_log, RUN_TIMEOUT_S)
        if status is None:
            result["error"] = f"run {run} timed out after {RUN_TIMEOUT_S} s"
            break
        if not log_path.is_file():
            result["error"] = f"run {run} wrote no log, see {bench_dir}/make.log"
            break
        passed, first_error = log_verdict(log_path)
        result["runs_done"] += 1
        if passed != (status == 0):
            result["error"] = (f"run {run}: make exit {status} disagrees with its log, "
                               f"see {bench_dir}/{run}.log")
            break
        if passed:
            say(name, f"run {run} passes")
            continue
        say(name, f"run {run} fails: {first_error}")
        result["failing"].append(run)
        if not result["first_error"]:
            result["first_error"] = first_error
        if stop_at_failure:
            break
    result["runs_s"] = time.monotonic() - start
    if result["error"]:
        say(name, result["error"])
    return result


def format_seconds(seconds):
    minutes, seconds = divmod(round(seconds), 60)
    return f"{minutes} min {seconds} s" if minutes else f"{seconds} s"


def write_summary(path, runs, mutant_runs, control, mutants, results, total_s, all_runs):
    lines = ["Mutants of the start-error interrupt lines", ""]
    control_passed = control["runs_done"] - len(control["failing"])
    lines.append(f"Control: {control_passed} of {len(runs)} runs pass"
                 f" (build {control['build_s']:.0f} s, runs {control['runs_s']:.0f} s)"
                 + (f", {control['error']}" if control["error"] else ""))
    if control["failing"]:
        lines.append("Control failing runs: " + " ".join(control["failing"]))
    lines.append("Mutant run order: " + " ".join(mutant_runs))
    lines.append("")

    header = f"{'mutant':<28} {'result':<9} {'caught by':<18} {'runs':>4} {'build s':>8} {'runs s':>7}"
    lines += [header, "-" * len(header)]
    counts = {"caught": 0, "survived": 0, "error": 0, "not run": 0}
    for mutant in mutants:
        result = results.get(mutant["name"])
        if result is None:
            verdict, caught_by, runs_done, build_s, runs_s = "not run", "", 0, 0.0, 0.0
        else:
            verdict = ("error" if result["error"] else
                       "caught" if result["failing"] else "survived")
            caught_by = result["failing"][0] if result["failing"] else ""
            runs_done, build_s, runs_s = result["runs_done"], result["build_s"], result["runs_s"]
        counts[verdict] += 1
        lines.append(f"{mutant['name']:<28} {verdict:<9} {caught_by:<18} {runs_done:>4}"
                     f" {build_s:>8.0f} {runs_s:>7.1f}")
    lines.append("")
    lines.append(f"Mutants: {len(mutants)}, {counts['caught']} caught, {counts['survived']} survived, "
                 f"{counts['error']} errors, {counts['not run']} not run")
    lines.append(f"Total time {format_seconds(total_s)}")
    lines.append("")

    lines.append("Changes and first failing lines")
    for mutant in mutants:
        result = results.get(mutant["name"])
        lines.append(f"{mutant['name']}: {mutant['description']} ({mutant['file']})")
        if result is None:
            continue
        if all_runs and result["failing"]:
            lines.append("  failing runs: " + " ".join(result["failing"]))
        if result["error"]:
            lines.append("  " + result["error"])
        elif result["first_error"]:
            lines.append("  " + result["first_error"])
        else:
            lines.append(f"  every one of the {result['runs_done']} runs passes")
    path.write_text("\n".join(lines) + "\n")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Bench runs on mutants of the start-error interrupt lines")
    parser.add_argument("--jobs", type=int, default=3, help="mutants built and run at once")
    parser.add_argument("--only", metavar="NAME", help="run the control and this mutant alone")
    parser.add_argument("--extra-noop", action="store_true",
                        help="add a mutant that changes no function, which must survive")
    parser.add_argument("--all-runs", action="store_true",
                        help="run every run on a mutant instead of stopping at the first failure")
    arguments = parser.parse_args()
    if arguments.jobs < 1:
        parser.error("--jobs must be at least 1")

    started = time.monotonic()
    os.chdir(ROOT)
    summary_path = ROOT / OUT_DIR / "summary.txt"
    summary_path.unlink(missing_ok=True)

    try:
        mutants = load_mutants(arguments.extra_noop)
        if arguments.only:
            mutants = [mutant for mutant in mutants if mutant["name"] == arguments.only]
            if not mutants:
                raise CheckError(f"no mutant named {arguments.only}")
        sources, runs = bench_settings()
        mutant_runs = FIRST_RUNS + [run for run in runs if run not in FIRST_RUNS]

        # Copy every tree first, so that all take the same rtl/
        print(f"copying rtl/ for the control and {len(mutants)} mutants", flush=True)
        prepare_copy("control", None)
        control_sources = copy_sources("control", sources, None)
        mutant_sources = {}
        for mutant in mutants:
            prepare_copy(mutant["name"], mutant)
            mutant_sources[mutant["name"]] = copy_sources(mutant["name"], sources, mutant)
    except CheckError as error:
        print(f"FAIL: {error}", flush=True)
        return 2

    # Control, every run
    control = check_copy("control", control_sources, runs, stop_at_failure=False)
    if control["error"] or control["failing"]:
        write_summary(summary_path, runs, mutant_runs, control, mutants, {}, time.monotonic() - started,
                      arguments.all_runs)
        print(f"FAIL: the control does not pass every run, see {OUT_DIR}/summary.txt", flush=True)
        return 2
    say("control", f"every one of the {len(runs)} runs passes")

    # Mutants
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(check_copy, mutant["name"], mutant_sources[mutant["name"]],
                               mutant_runs, not arguments.all_runs): mutant["name"]
                   for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results[result["name"]] = result
            verdict = ("error" if result["error"] else
                       f"caught by {result['failing'][0]}" if result["failing"] else "SURVIVED")
            say(result["name"], verdict)

    total_s = time.monotonic() - started
    counts = write_summary(summary_path, runs, mutant_runs, control, mutants, results, total_s, arguments.all_runs)
    print(summary_path.read_text(), end="", flush=True)
    if counts["error"] or counts["not run"]:
        print("FAIL: some mutants could not be checked", flush=True)
        return 2
    if counts["survived"]:
        print("FAIL: some mutants survived", flush=True)
        return 1
    print(f"PASS: every one of the {len(mutants)} mutants is caught", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
