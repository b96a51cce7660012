#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PARTITIONS = ("dfs_slice", "dfs_classifier")
TOP = "dfs_top"
LEVELS = PARTITIONS + (TOP,)
TOP_ROW = ("u_slice0", "u_slice1", "u_classifier", "u_slice2", "u_slice3")
CORNERS = ("ss", "tt", "ff")

UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 12.0
CHANNEL_PLAN = 7.0
SLVT_LIMIT = 28.0
SLVT_AIM = 20.0
HOLD_LIMIT = 8.0
HOLD_AIM = 6.0


def utilization_target():
    text = (ROOT / "flow" / "common" / "partition.mk").read_text()
    match = re.search(r"^export\s+DFS_UTILIZATION\s*=\s*([\d.]+)", text, re.MULTILINE)
    if not match:
        raise ValueError("DFS_UTILIZATION not found in flow/common/partition.mk")
    return float(match.group(1))


def read_figures(path):
    figures = {"block": [], "floorplan_block": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: no value in '{line}'")
        key = words[0]
        if key in ("block", "floorplan_block"):
            if len(words) != 7:
                raise ValueError(f"{path}:{number}: a block line needs a name, a master and four coordinates")
            box = [float(value) for value in words[3:]]
            figures[key].append({"name": words[1], "master": words[2], "box": box})
        elif key in figures:
            raise ValueError(f"{path}:{number}: {key} given twice")
        else:
            figures[key] = " ".join(words[1:])
    return figures


class Checker:
    def __init__(self):
        self.items = []

    def item(self, level, name, passed, text, **values):
        print(f"{'PASS' if passed else 'FAIL'} {level} {name}: {text}")
        self.items.append({"level": level, "item": name, "pass": bool(passed), "text": text, **values})

    def failed(self):
        return sum(not item["pass"] for item in self.items)


def number(figures, key):
    if key not in figures:
        raise KeyError(key)
    return float(figures[key])


def percent(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def check_level(check, level, figures, target):
    # figures must come from the databases as they are now
    for prefix in ("", "floorplan_"):
        database = figures.get(f"{prefix}database")
        recorded = figures.get(f"{prefix}database_mtime")
        stage = "floorplan" if prefix else "layout"
        if database is None or recorded is None:
            check.item(level, f"{stage} database", False, "not named in the figures")
        elif not (ROOT / database).exists():
            check.item(level, f"{stage} database", False, f"{database} no longer exists")
        elif int((ROOT / database).stat().st_mtime) != int(recorded):
            check.item(level, f"{stage} database", False, f"{database} changed after it was measured")
        else:
            check.item(level, f"{stage} database", True, database)

    same = abs(number(figures, "floorplan_core_area_um2") - number(figures, "core_area_um2")) < 0.01
    check.item(level, "same core", same, f"floorplan {number(figures, 'floorplan_core_area_um2'):.1f} um2, "
               f"layout {number(figures, 'core_area_um2'):.1f} um2")

    floorplan = percent(number(figures, "floorplan_logic_area_um2") + number(figures, "floorplan_macro_area_um2"),
                        number(figures, "floorplan_core_area_um2"))
    if level == TOP:
        check.item(level, "utilization at floorplan", True, f"{floorplan:.1f}% (recorded, no limit for the top)",
                   value=floorplan)
    else:
        check.item(level, "utilization at floorplan", abs(floorplan - target) <= UTILIZATION_TOLERANCE,
                   f"{floorplan:.1f}% (target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f})", value=floorplan)

    if level == TOP:
        check_channels(check, figures)

    routed = int(number(figures, "routed_nets")) > 0
    not_final = "not measured, the database is not routed"

    logic = number(figures, "logic_area_um2")
    final = percent(logic + number(figures, "macro_area_um2"), number(figures, "core_area_um2"))
    physical = ", ".join(f"{kind} {int(number(figures, kind + '_cells'))} cells "
                         f"{number(figures, kind + '_area_um2'):.1f} um2" for kind in ("tap", "filler", "decap"))
    check.item(level, "utilization at final", routed,
               f"{final:.1f}% (recorded, no limit; physical only: {physical})" if routed
               else f"{final:.1f}% at placement, {not_final}", value=final)

    slvt = percent(number(figures, "slvt_cells"), number(figures, "logic_cells"))
    text = f"{slvt:.1f}% of {int(number(figures, 'logic_cells'))} cells (limit {SLVT_LIMIT:.0f}%, aim {SLVT_AIM:.0f}%)"
    check.item(level, "SLVT", routed and slvt <= SLVT_LIMIT, text if routed else f"{text}, {not_final}", value=slvt)

    # a routed level without a single hold<n> instance points to a change of naming, not to clean hold
    hold = percent(number(figures, "hold_area_um2"), logic)
    buffers = int(number(figures, "hold_cells"))
    text = f"{hold:.2f}% of the cell area, {buffers} buffers (limit {HOLD_LIMIT:.0f}%, aim {HOLD_AIM:.0f}%)"
    if routed and buffers == 0:
        text += ", none found by name"
    check.item(level, "hold buffers", routed and 0 < buffers and hold <= HOLD_LIMIT,
               text if routed else f"{text}, {not_final}", value=hold)

    for corner in CORNERS:
        clocks = sorted({key[len(f"clock_{corner}_"):-len("_pins")] for key in figures
                         if key.startswith(f"clock_{corner}_") and key.endswith("_pins")})
        if not routed:
            check.item(level, f"clock at {corner.upper()}", False, not_final)
            continue
        if not clocks:
            check.item(level, f"clock at {corner.upper()}", False, "not measured, no figure")
            continue
        for clock in clocks:
            key = f"clock_{corner}_{clock}"
            low, mean, high = (number(figures, f"{key}_{name}_ps") for name in ("min", "mean", "max"))
            text = (f"arrival {low:.1f} / {mean:.1f} / {high:.1f} ps (min / mean / max), skew {high - low:.1f} ps "
                    f"over {int(number(figures, f'{key}_pins'))} pins")
            if clock.endswith("_partitions"):
                check.item(level, f"clock at {corner.upper()} {clock[:-len('_partitions')]} partition pins", True,
                           f"{text} (recorded, no limit)", min=low, mean=mean, max=high)
                continue
            unreached = int(number(figures, f"{key}_unreached"))
            check.item(level, f"clock at {corner.upper()} {clock}", unreached == 0,
                       f"{text}, {unreached} unreached (recorded, no limit)", min=low, mean=mean, max=high)


def check_channels(check, figures):
    blocks = {block["name"]: block["box"] for block in figures["block"]}
    missing = [name for name in TOP_ROW if name not in blocks]
    if missing:
        check.item(TOP, "channels", False, f"no partition {' '.join(missing)} in the database")
        return
    order = sorted(TOP_ROW, key=lambda name: blocks[name][0])
    if order != list(TOP_ROW):
        check.item(TOP, "channels", False, f"partitions west to east are {' '.join(order)}")
        return
    for west, east in zip(TOP_ROW, TOP_ROW[1:]):
        width = blocks[east][0] - blocks[west][2]
        facing = min(blocks[west][3], blocks[east][3]) - max(blocks[west][1], blocks[east][1])
        check.item(TOP, f"channel {west} to {east}", 0 < width < CHANNEL_LIMIT and facing > 0,
                   f"{width:.3f} um (limit {CHANNEL_LIMIT:.0f} um, plan {CHANNEL_PLAN:.0f} um)", value=width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", default="build/layout_check", help="folder with one <level>.txt per level")
    parser.add_argument("--report", required=True, help="JSON report to write")
    args = parser.parse_args()

    check = Checker()
    for level in LEVELS:
        path = pathlib.Path(args.figures) / f"{level}.txt"
        if not path.exists():
            items = ["utilization at floorplan", "utilization at final", "SLVT", "hold buffers"]
            if level == TOP:
                items.insert(1, "channels")
            for name in items:
                check.item(level, name, False, f"not measured, {path} is missing")
            continue
        try:
            check_level(check, level, read_figures(path), utilization_target())
        except (OSError, ValueError, KeyError) as error:
            check.item(level, "figures", False, f"unreadable, {error!r} in {path}")

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(json.dumps({"figures": args.figures, "failed": check.failed(), "items": check.items},
                                 indent=1) + "\n")
    print(f"check_layout: {check.failed()} failed")
    sys.exit(1 if check.failed() else 0)


if __name__ == "__main__":
    main()
