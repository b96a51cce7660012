#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import sys

ADDED_RESIZED_LIMIT = 4.0
MOVED_LIMIT = 2.0
MAX_TRANSITION = 90.0
COUNTS = ["logic_cells", "cells_added", "cells_resized", "cells_removed", "cells_moved",
          "clock_tree_cells_changed", "hold_violations_after", "setup_violations_after"]
FIGURES = ["added_resized_percent", "moved_percent", "worst_slew_after_ps"]


def read_report(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        if not value:
            raise ValueError(f"line {number} has no value: {line!r}")
        values[key] = value
    return values


# Raise the added and moved counts just past their limits, with the
# percentages to match, so that only the limits can fail the copy.
def doctor(values):
    cells = int(values["logic_cells"])
    resized = int(values["cells_resized"])
    added = max(int(values["cells_added"]), math.floor(cells * ADDED_RESIZED_LIMIT / 100) + 1 - resized)
    moved = max(int(values["cells_moved"]), math.floor(cells * MOVED_LIMIT / 100) + 1)
    values = dict(values)
    values["cells_added"] = str(added)
    values["cells_moved"] = str(moved)
    values["added_resized_percent"] = f"{100.0 * (added + resized) / cells:.3f}"
    values["moved_percent"] = f"{100.0 * moved / cells:.3f}"
    return values


def judge(values):
    items = []
    missing = [key for key in COUNTS + FIGURES if key not in values]
    if missing:
        return [(False, f"report lacks {', '.join(missing)}")], {}
    try:
        counts = {key: int(values[key]) for key in COUNTS}
        figures = {key: float(values[key]) for key in FIGURES}
    except ValueError as error:
        return [(False, f"unreadable figure: {error}")], {}
    cells = counts["logic_cells"]
    if cells <= 0:
        return [(False, f"logic_cells is {cells}")], counts

    changed = counts["cells_added"] + counts["cells_resized"]
    percent = 100.0 * changed / cells
    items.append((percent <= ADDED_RESIZED_LIMIT,
                  f"added and resized {counts['cells_added']} + {counts['cells_resized']} of {cells} cells "
                  f"= {percent:.3f}% (limit {ADDED_RESIZED_LIMIT:g}%)"))
    moved_percent = 100.0 * counts["cells_moved"] / cells
    items.append((moved_percent <= MOVED_LIMIT,
                  f"moved {counts['cells_moved']} of {cells} cells = {moved_percent:.3f}% (limit {MOVED_LIMIT:g}%)"))

    # the script's own percentages must agree with its counts
    stated = (figures["added_resized_percent"], figures["moved_percent"])
    agree = abs(stated[0] - percent) < 0.01 and abs(stated[1] - moved_percent) < 0.01
    items.append((agree, f"stated percentages {stated[0]:.3f} and {stated[1]:.3f} match the counts"))

    items.append((counts["clock_tree_cells_changed"] == 0,
                  f"clock tree cells resized or moved: {counts['clock_tree_cells_changed']}"))
    items.append((counts["hold_violations_after"] == 0,
                  f"hold violations left after repair: {counts['hold_violations_after']}"))
    if "setup_violations_held" in values:
        setup = int(values["setup_violations_held"])
        items.append((setup == 0, f"setup violations after repair, {values.get('setup_held', 'ports')} held low: {setup}"))
    else:
        items.append((counts["setup_violations_after"] == 0,
                      f"setup violations after repair: {counts['setup_violations_after']}"))
    items.append((figures["worst_slew_after_ps"] <= MAX_TRANSITION,
                  f"worst data slew after repair {figures['worst_slew_after_ps']:.1f} ps "
                  f"(limit {MAX_TRANSITION:g} ps)"))
    summary = dict(counts, added_resized_percent=round(percent, 3), moved_percent=round(moved_percent, 3),
                   worst_slew_after_ps=figures["worst_slew_after_ps"])
    return items, summary


def main():
    parser = argparse.ArgumentParser(description="Judge a trial ECO report against the 4% and 2% limits.")
    parser.add_argument("trial", type=pathlib.Path, help="report.txt written by flow/scripts/eco_trial.tcl")
    parser.add_argument("--report", type=pathlib.Path, required=True, help="JSON file for the figures")
    parser.add_argument("--doctor", action="store_true",
                        help="judge a copy with the added and moved counts raised past the limits (must fail)")
    args = parser.parse_args()

    try:
        values = read_report(args.trial)
        if args.doctor:
            values = doctor(values)
            copy = args.trial.with_name(args.trial.stem + "_doctored.txt")
            copy.write_text("".join(f"{key} {value}\n" for key, value in values.items()))
        items, summary = judge(values)
    except (OSError, ValueError, KeyError) as error:
        items, summary = [(False, f"cannot read {args.trial}: {error}")], {}

    failed = 0
    for passed, text in items:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        failed += not passed
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(json.dumps({"trial": str(args.trial), "doctored": args.doctor, "failed": failed,
                                       "figures": summary,
                                       "items": [{"pass": p, "text": t} for p, t in items]}, indent=2) + "\n")
    print(f"check_eco_trial: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
