#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_x"
MACROS = ["tb/macros/fakeram_256x64.v", "tb/macros/fakeram7_256x32.v", "tb/macros/fakeram7_128x64.v"]
TOP = "reset_x_tb"

# Icarus reports that an always_comb process with a constant select wakes on
# the whole vector. That changes no value, so the note is counted, not failed.
SENSITIVITY_NOTE = re.compile(r": sorry: constant selects in always_\* processes are not fully supported")

ITEM_LINE = re.compile(
    r"ITEM name=(?P<name>\S+) kind=(?P<kind>control|data|init) clock=(?P<clock>core|ring) valid=(?P<valid>\S+)"
    r" samples=(?P<samples>\d+) qualified=(?P<qualified>\d+) unknown=(?P<unknown>\d+)"
    r" from=(?P<start>-?\d+) last=(?P<last>-?\d+)"
    r" known_from=(?P<known_from>-?\d+)( first=(?P<first>-?\d+) value=(?P<value>\S+))?$")
WINDOW_LINE = re.compile(r"WINDOW( \w+=[-0-9.]+)+$")
FINISH_LINE = re.compile(r"\S+:\d+: \$finish called at \d+ \(\S+\)$")


def parse_args():
    parser = argparse.ArgumentParser(description="four-state reset simulation of dfs_top in Icarus")
    parser.add_argument("--rtl", default="rtl", help="folder holding the RTL (*.sv), dfs_top.sv among them")
    parser.add_argument("--build", default="build/reset_x/good", help="scratch folder for the compiled bench and logs")
    parser.add_argument("--report", required=True, help="JSON file for the figures")
    parser.add_argument("--timeout", type=float, default=100.0, help="seconds allowed for compile and for run")
    return parser.parse_args()


def describe(item):
    scope = f"{item['kind']} {item['clock']}"
    span = f"cycles {item['from']} to {item['last']}"
    if item["samples"] == 0:
        return f"{scope}: never sampled in its window"
    if item["unknown"] == 0:
        if item["kind"] == "init":
            return f"{scope}: high from cycle {item['known_from']}, checked {span}"
        if item["kind"] == "control":
            return f"{scope}: known from cycle {item['known_from']}, checked {span}"
        if item["valid"] == "-":
            return f"{scope}: known in {span}"
        if item["qualified"] == 0:
            return f"{scope}: {item['valid']} stayed low in {span}, so no value was judged"
        return f"{scope}: known in all {item['qualified']} cycles with {item['valid']} high, {span}"
    what = "low" if item["kind"] == "init" else "unknown"
    if item["valid"] != "-":
        what += f" with {item['valid']} not low"
    tail = "to the end" if item["known_from"] > item["last"] else f"up to cycle {item['known_from'] - 1}"
    return (f"{scope}: {what} in {item['unknown']} of {item['samples']} cycles from cycle {item['from']}, "
            f"first at cycle {item['first']} ({item['value']}), {tail}")


def main():
    args = parse_args()
    rtl = Path(args.rtl).resolve()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    results = []
    report = {
        "check": "reset_x",
        "rtl": str(rtl),
        "items": results,
        "not_run": [],
        "not_covered": [
            "Icarus takes an unknown if or case condition as false, so an unknown that reaches a "
            "control only through such a condition is not seen",
            "one power-up with idle inputs and one release phase of each reset; no traffic, no reset "
            "during operation and no reset of one domain alone",
            "data outputs are judged only while their valid is high, and with idle inputs no valid rises",
            "gate-level netlists and scan shift are not simulated",
        ],
    }

    def record(name, passed, text, **figures):
        results.append({"name": name, "result": "PASS" if passed else "FAIL", "text": text, **figures})
        print(f"{'PASS' if passed else 'FAIL'} {name} {text}")

    def finish():
        failed = sum(1 for item in results if item["result"] == "FAIL")
        report["failed"] = failed
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(json.dumps(report, indent=2) + "\n")
        print(f"reset_x: {failed} failed")
        return 1 if failed else 0

    # tools and sources
    tools = {name: shutil.which(name) for name in ("iverilog", "vvp")}
    missing = [name for name, path in tools.items() if path is None]
    rtl_files = sorted(rtl.glob("*.sv"))
    bench_files = sorted(BENCH.glob("*.sv")) + sorted(BENCH.glob("*.v"))
    macro_files = [ROOT / name for name in MACROS]
    absent = [str(path) for path in macro_files if not path.is_file()]
    if not (rtl / "dfs_top.sv").is_file():
        absent.append(str(rtl / "dfs_top.sv"))
    if not (BENCH / f"{TOP}.sv").is_file():
        absent.append(str(BENCH / f"{TOP}.sv"))
    if missing or absent:
        record("inputs", False, "missing: " + " ".join(missing + absent))
        report["not_run"].append("compile and simulation, because an input was missing")
        return finish()
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    report["simulator"] = version[0] if version else "iverilog, version not given"
    report["sources"] = {
        "rtl": [path.name for path in rtl_files],
        "macros": MACROS,
        "bench": [str(path.relative_to(ROOT)) for path in bench_files],
    }

    # compile
    image = build / f"{TOP}.vvp"
    image.unlink(missing_ok=True)
    sources = [str(path) for path in rtl_files + macro_files + bench_files]
    command = ["iverilog", "-g2012", "-s", TOP, "-o", str(image)] + sources
    (build / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        record("compile", False, f"iverilog timed out after {args.timeout:g} s")
        report["not_run"].append("simulation, because the compile did not finish")
        return finish()
    log = compiled.stdout + compiled.stderr
    (build / "compile.log").write_text(log)
    notes = [line for line in log.splitlines() if SENSITIVITY_NOTE.search(line)]
    others = [line for line in log.splitlines() if line.strip() and not SENSITIVITY_NOTE.search(line)]
    report["compile"] = {"returncode": compiled.returncode, "sensitivity_notes": len(notes), "other_messages": others}
    if compiled.returncode != 0 or not image.is_file():
        first = others[0] if others else f"exit code {compiled.returncode}"
        record("compile", False, f"iverilog failed: {first}")
        report["not_run"].append("simulation, because the compile failed")
        return finish()
    if others:
        record("compile", False, f"iverilog gave {len(others)} unexpected messages, first: {others[0]}")
        report["not_run"].append("simulation, because the compile gave unexpected messages")
        return finish()
    record("compile", True, f"{report['simulator']}, {len(rtl_files)} RTL files, {len(notes)} sensitivity notes")

    # simulate
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout, cwd=build)
    except subprocess.TimeoutExpired:
        record("simulation", False, f"vvp timed out after {args.timeout:g} s")
        return finish()
    (build / "sim.log").write_text(run.stdout + run.stderr)

    items = []
    window = None
    ended = False
    unparsed = []
    for line in (run.stdout + run.stderr).splitlines():
        line = line.rstrip()
        match = ITEM_LINE.match(line)
        if match:
            item = {key: value for key, value in match.groupdict().items() if value is not None}
            for key in ("samples", "qualified", "unknown", "start", "last", "known_from", "first"):
                if key in item:
                    item[key] = int(item[key])
            item["from"] = item.pop("start")
            items.append(item)
        elif WINDOW_LINE.match(line):
            window = {key: float(value) if "." in value else int(value)
                      for key, value in re.findall(r"(\w+)=([-0-9.]+)", line)}
        elif line == "END":
            ended = True
        elif FINISH_LINE.match(line) or not line:
            continue
        else:
            unparsed.append(line)
    report["window"] = window

    problems = []
    if run.returncode != 0:
        problems.append(f"vvp exit code {run.returncode}")
    if not ended:
        problems.append("no END line")
    if window is None:
        problems.append("no WINDOW line")
    if not items:
        problems.append("no ITEM lines")
    names = [item["name"] for item in items]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        problems.append("repeated items " + " ".join(duplicates))
    if problems:
        record("simulation", False, ", ".join(problems))
    else:
        record("simulation", True,
               f"core reset {window['core_reset_ns']} ns ({window['core_reset_edges']} core edges), "
               f"ring reset {window['ring_reset_edges']} ring edges, {len(items)} items")
    for line in unparsed:
        record("output", False, f"unparsed line: {line}")

    # one line for each watched signal
    for item in sorted(items, key=lambda entry: (entry["clock"], entry["name"])):
        passed = item["samples"] > 0 and item["unknown"] == 0
        text = describe(item)
        figures = {key: value for key, value in item.items() if key != "name"}
        record(item["name"], passed, text, **figures)

    return finish()


if __name__ == "__main__":
    sys.exit(main())
