#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.MULTILINE)


def block_size(lef):
    match = SIZE.search(lef.read_text())
    if not match:
        sys.exit(f"die_area: no SIZE in {lef}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=float, default=364.0)
    parser.add_argument("--south", type=float, required=True)
    parser.add_argument("--north", type=float, default=9.0)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--side", type=float, default=7.0, help="smallest west and east margin")
    parser.add_argument("--core-margin", type=float, default=1.08)
    args = parser.parse_args()

    views = pathlib.Path(args.views)
    slice_width, slice_height = block_size(views / "dfs_slice.lef")
    classifier_width, classifier_height = block_size(views / "dfs_classifier.lef")
    height = max(slice_height, classifier_height)
    row = 4 * slice_width + classifier_width + 4 * args.channel

    # the die stays 2:1 and grows in 2 um steps when the row or its strips do not fit
    width = args.width
    needed = max(row + 2 * args.side, 2 * (args.south + height + args.north))
    if needed > width:
        width = 2 * math.ceil(needed / 2)
    die_height = width / 2
    side = (width - row) / 2
    north = die_height - args.south - height

    margin = args.core_margin
    pathlib.Path(args.out).write_text(
        f"export DIE_AREA = 0 0 {width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {margin:.3f} {margin:.3f} {width - margin:.3f} {die_height - margin:.3f}\n")

    lines = [
        f"dfs_slice       {slice_width:8.3f} x {slice_height:.3f} um",
        f"dfs_classifier  {classifier_width:8.3f} x {classifier_height:.3f} um",
        f"partition row   {row:8.3f} um with {args.channel:g} um channels",
        f"die             {width:8.3f} x {die_height:.3f} um",
        f"west and east   {side:8.3f} um each",
        f"south strip     {args.south:8.3f} um",
        f"north strip     {north:8.3f} um",
    ]
    if width > args.width:
        lines.append(f"die widened from {args.width:g} um to fit the partitions")
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
