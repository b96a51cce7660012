"""Judge the flat timing reports of dfs_top, one for each mode and corner."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
PERIODS_PS = {"func": 941.0, "shift": 10000.0}
TEXT_KEYS = ("mode", "corner", "top_netlist", "slice_netlist", "classifier_netlist", "dfs_slice_spef",
             "dfs_classifier_spef", "dfs_top_spef", "stitched_spef", "parasitics_missing", "unannotated_example",
             "partially_annotated_example")
JUDGED = "reg_to_reg"
RECORD = "record_all_endpoints"
NUMBER_KEYS = ("core_period_ps", "cells", "drivers", "zero_wire_drivers", "unannotated_drivers",
               "partially_annotated_drivers",
               "cut_input_ports", "cut_output_ports", "runtime_s",
               *(f"{prefix}_{check}_{figure}" for prefix in (JUDGED, RECORD) for check in ("setup", "hold")
                 for figure in ("wns_ps", "tns_ps", "violations")),
               f"{JUDGED}_setup_crossings_listed", f"{JUDGED}_hold_crossings_listed")
PATH = re.compile(rf"({JUDGED}|{RECORD})_(setup|hold)_(worst|crossing_\d+)$")


def read_report(path):
    """The figures of one report, or an error message."""
    if not path.is_file():
        return None, f"{path} is missing (the sta session failed or never ran)"
    figures = {"crossings": {"setup": [], "hold": []}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        path_key = PATH.match(key)
        try:
            if key in TEXT_KEYS:
                figures[key] = value
            elif key in NUMBER_KEYS:
                figures[key] = float(value)
            elif path_key:
                prefix, check, kind = path_key.groups()
                slack, start_level, end_level, start, end = value.split()
                timing_path = {"slack_ps": float(slack), "from": start_level, "to": end_level, "start": start,
                               "end": end}
                if kind == "worst":
                    figures[f"{prefix}_{check}_worst"] = timing_path
                elif prefix == JUDGED:
                    figures["crossings"][check].append(timing_path)
                else:
                    raise ValueError
            else:
                raise ValueError
        except ValueError:
            return None, f"{path}:{number}: can't read '{line}'"
    absent = [key for key in TEXT_KEYS + NUMBER_KEYS if key not in figures]
    if absent:
        return None, f"{path} lacks {', '.join(absent)}"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="folder with MODE_CORNER.txt from flow/scripts/flat_timing.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--report", type=Path, required=True, help="JSON file for the figures")
    parser.add_argument("--setup-margin", type=float, default=10.0, help="least reg-to-reg setup slack at SS (ps)")
    parser.add_argument("--hold-margin", type=float, default=3.0, help="least reg-to-reg hold slack (ps)")
    args = parser.parse_args()

    items = []
    reports = {}

    def item(passed, text):
        items.append({"pass": passed, "item": text})
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    for mode in args.modes:
        for corner in CORNERS:
            name = f"{mode} {corner}"
            figures, error = read_report(args.folder / f"{mode}_{corner}.txt")
            if error:
                item(False, f"{name}: {error}")
                continue
            reports[f"{mode}_{corner}"] = figures
            if (figures["mode"], figures["corner"]) != (mode, corner):
                item(False, f"{name}: the report is for {figures['mode']} {figures['corner']}")
                continue

            # inputs
            period = figures["core_period_ps"]
            expected = PERIODS_PS.get(mode)
            item(expected is not None and period <= expected,
                 f"{name}: core_clk timed at {period:.1f} ps (the mode's period is {expected} ps)")

            # parasitics, with no driver left out
            drivers = figures["drivers"]
            unannotated = figures["unannotated_drivers"]
            partial = figures["partially_annotated_drivers"]
            if figures["parasitics_missing"] != "none":
                item(False, f"{name} parasitics: incomplete, no SPEF for {figures['parasitics_missing']}")
            elif unannotated or partial:
                examples = [f"{label} {figures[key]}" for label, key, count in
                            (("first unannotated", "unannotated_example", unannotated),
                             ("first partial", "partially_annotated_example", partial)) if count]
                item(False, f"{name} parasitics: incomplete, {unannotated:.0f} of {drivers:.0f} drivers unannotated "
                            f"and {partial:.0f} partially annotated ({', '.join(examples)})")
            elif drivers <= 0 or figures["zero_wire_drivers"] > drivers:
                item(False, f"{name} parasitics: {drivers:.0f} drivers counted with "
                            f"{figures['zero_wire_drivers']:.0f} at zero wire, which can't be right")
            else:
                item(True, f"{name} parasitics: all {drivers:.0f} drivers annotated, "
                           f"{figures['zero_wire_drivers']:.0f} of them without a load at zero wire")

            # port paths cut
            cut = figures["cut_input_ports"], figures["cut_output_ports"]
            item(min(cut) > 0, f"{name}: paths from {cut[0]:.0f} input ports and to {cut[1]:.0f} output ports "
                               "left out of the judged figures")

            # register to register slack, with FF setup recorded only
            checks = ("setup", "hold") if corner == "SS" else ("hold",)
            for check in checks:
                judged = f"{JUDGED}_{check}"
                wns = figures[f"{judged}_wns_ps"]
                crossings = figures["crossings"][check]
                listed = list(crossings)
                where = ""
                if f"{judged}_worst" in figures:
                    worst = figures[f"{judged}_worst"]
                    listed.append(worst)
                    where = f", worst path {worst['from']} to {worst['to']}"
                between = ", no path between levels"
                if crossings:
                    between = (f", worst between levels {crossings[0]['slack_ps']:+.1f} ps "
                               f"({crossings[0]['from']} to {crossings[0]['to']})")
                margin = args.setup_margin if check == "setup" else args.hold_margin
                item(wns >= margin, f"{name} {check} reg-to-reg: WNS {wns:+.1f} ps (at least {margin:+g}), "
                               f"TNS {figures[f'{judged}_tns_ps']:.1f} ps, "
                               f"{figures[f'{judged}_violations']:.0f} violating endpoints{where}{between}")

                # a port has no hierarchy separator in its name
                ports = [path for path in listed if "/" not in path["start"] or "/" not in path["end"]]
                if ports:
                    item(False, f"{name} {check}: a judged path starts or ends at a port "
                                f"({ports[0]['start']} to {ports[0]['end']})")

    failed = sum(not entry["pass"] for entry in items)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(json.dumps({"folder": str(args.folder), "modes": args.modes, "failed": failed,
                                       "items": items, "reports": reports}, indent=2) + "\n")
    print(f"check_flat_timing: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
