#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def read(logs, name):
    path = logs / name
    if not path.is_file():
        sys.exit(f"route_summary: {path} is missing")
    return path.read_text(errors="replace").splitlines()


def find_all(lines, pattern, what):
    found = [match for match in (re.search(pattern, line) for line in lines) if match]
    if not found:
        sys.exit(f"route_summary: no {what} in the log")
    return found


def congestion_table(lines):
    for index, line in enumerate(lines):
        if "GRT-0096" in line:
            table = []
            for row in lines[index + 1:]:
                if not row.strip():
                    break
                table.append(row)
            return table
    sys.exit("route_summary: no congestion report (GRT-0096) in the global route log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=pathlib.Path)
    args = parser.parse_args()

    global_route = read(args.logs, "5_1_grt.log")
    detail_route = read(args.logs, "5_2_route.log")

    # global route
    table = congestion_table(global_route)
    total = [row for row in table if row.startswith("Total")]
    if len(total) != 1:
        sys.exit("route_summary: no Total row in the congestion report")
    overflow = [int(value) for value in re.findall(r"\d+", total[0].split("%", 1)[1])]
    if len(overflow) != 3:
        sys.exit(f"route_summary: unparsed congestion row: {total[0]}")
    length = find_all(global_route, r"GRT-0018\] Total wirelength: (\d+) um", "global route wire length")
    print("global route")
    print("\n".join(table))
    print(f"wire length {length[0].group(1)} um, overflow {overflow[2]}")
    print()

    # antennas after global route, then after each detailed route
    print("antenna check")
    for name, lines in (("global route", global_route), ("detailed route", detail_route)):
        nets = find_all(lines, r"ANT-0002\] Found (\d+) net violations", f"antenna check after {name}")
        pins = find_all(lines, r"ANT-0001\] Found (\d+) pin violations", f"antenna check after {name}")
        print(f"after {name}: {nets[-1].group(1)} nets, {pins[-1].group(1)} pins")
    print()

    # detailed route
    violations = find_all(detail_route, r"DRT-0199\]\s+Number of violations = (\d+)", "detailed route violation count")
    passes = find_all(detail_route, r"DRT-0195\] Start (\d+)\S* .*iteration", "detailed route iteration")
    print("detailed route")
    print(f"violations after iteration {passes[-1].group(1)}: {violations[-1].group(1)}")
    find_all(detail_route, r"DRT-0198\] Complete detail routing", "end of detailed routing")
    total_length = find_all(detail_route, r"^Total wire length = ([\d.]+) um", "detailed route wire length")
    vias = find_all(detail_route, r"^Total number of vias = (\d+)", "detailed route via count")
    print(f"wire length {total_length[-1].group(1)} um, vias {vias[-1].group(1)}")

    # router markers are left to sign-off, which judges them
    if overflow[2] != 0:
        sys.exit(f"route_summary: global route ended with an overflow of {overflow[2]}")


if __name__ == "__main__":
    main()
