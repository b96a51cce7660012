#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
FACTS = ROOT / "flow" / "scripts" / "floorplan_facts.py"

# macro masters per level, and the edge each must touch
LEVELS = {
    "dfs_slice": {
        "macros": {"fakeram7_256x32": 4, "fakeram_256x64": 1},
        "edges": {"fakeram7_256x32": "north", "fakeram_256x64": "south"},
    },
    "dfs_classifier": {
        "macros": {"fakeram7_128x64": 2},
        "edges": {"fakeram7_128x64": "east"},
    },
}
NORTH_PORTS = re.compile(r"^(hist|evt_|det_)")
UTILIZATION_TOLERANCE = 2.0
MAX_CHAIN = 600
EDGE_TOLERANCE = 0.3
# stacked SRAMs stand apart: abutted, M4 pins meet the neighbour's M4 obstruction
STACK_GAP = (0.5, 2.0)


def read_settings(config):
    settings = {}
    pending = [pathlib.Path(config)]
    while pending:
        path = pending.pop()
        for line in path.read_text().splitlines():
            include = re.match(r"^-?include\s+(.*?)\s*$", line)
            if include and "DFS_BUILD" not in include.group(1):
                name = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", "")
                pending.append(path.parent / name)
                continue
            match = re.match(r"^(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings.setdefault(match.group(1), match.group(2))
    return settings


def dump_facts(database):
    with tempfile.TemporaryDirectory() as scratch:
        out = pathlib.Path(scratch) / "facts.json"
        env = dict(os.environ, FACTS_DB=str(database), FACTS_OUT=str(out))
        result = subprocess.run(["openroad", "-python", "-exit", str(FACTS)], env=env,
                                capture_output=True, text=True)
        if result.returncode != 0 or not out.exists():
            sys.exit(f"check_floorplan: could not read {database}\n{result.stdout}{result.stderr}")
        return json.loads(out.read_text())


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if condition:
            print(f"ok    {message}")
        else:
            print(f"FAIL  {message}")
            self.failures += 1


def check_floorplan(check, level, facts, settings):
    target = float(settings.get("DFS_UTILIZATION", "54"))
    check.expect(abs(facts["utilization"] - target) <= UTILIZATION_TOLERANCE,
                 f"utilization at floorplan {facts['utilization']:.1f}% (target {target:.0f}%)")


def check_layout(check, level, facts, settings, stage):
    rules = LEVELS[level]
    core = facts["core"]
    middle = (core[0] + core[2]) / 2

    counts = {}
    for macro in facts["macros"]:
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
    check.expect(counts == rules["macros"], f"macros {counts} (expected {rules['macros']})")

    for macro in facts["macros"]:
        box = macro["box"]
        name = f"{macro['name']} ({macro['master']})"
        check.expect(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({macro['status']})")
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        check.expect(inside, f"{name} lies inside the core")

        # the kit's SRAM pins are on the west edge in R0, so MY faces them east
        facing = "east" if macro["orient"] in ("MY", "R180") else "west"
        toward = "east" if (box[0] + box[2]) / 2 < middle else "west"
        check.expect(facing == toward, f"{name} pins face {facing}, the middle lies {toward} ({macro['orient']})")

        edge = rules["edges"].get(macro["master"])
        gaps = {"north": core[3] - box[3], "south": box[1] - core[1],
                "east": core[2] - box[2], "west": box[0] - core[0]}
        stacked = any(other is not macro and other["master"] == macro["master"]
                      and STACK_GAP[0] <= other["box"][1] - box[3] <= STACK_GAP[1]
                      and abs(other["box"][0] - box[0]) < EDGE_TOLERANCE
                      for other in facts["macros"])
        abutting = [other["name"] for other in facts["macros"]
                    if other is not macro and other["box"][0] < box[2] and box[0] < other["box"][2]
                    and 0 <= other["box"][1] - box[3] < STACK_GAP[0]]
        check.expect(not abutting, f"{name} keeps {STACK_GAP[0]} um or more from the SRAM above it"
                     f"{' (' + ' '.join(abutting) + ')' if abutting else ''}")
        if edge in ("north", "south"):
            check.expect(gaps[edge] <= EDGE_TOLERANCE or (edge == "north" and stacked),
                         f"{name} stands against the {edge} edge or under its column")
        elif edge:
            check.expect(gaps[edge] <= EDGE_TOLERANCE, f"{name} stands against the {edge} edge")

    halo = min(float(settings.get("MACRO_ROWS_HALO_X", "0")), float(settings.get("MACRO_ROWS_HALO_Y", "0")))
    rows = facts["nearest_row_to_macro"]
    check.expect(rows is not None and rows >= halo - 0.01, f"nearest row {rows:.2f} um from a macro (keep-out {halo} um)")
    # global placement is not legal yet, so cells are held to the keep-out only once detailed
    cells = facts["nearest_cell_to_macro"]
    if stage != "global_place" and cells is not None:
        check.expect(cells >= halo - 0.01, f"nearest cell {cells:.2f} um from a macro (keep-out {halo} um)")

    width = facts["die"][2] - facts["die"][0]
    centre = (facts["die"][0] + facts["die"][2]) / 2
    wrong = [pin["name"] for pin in facts["pins"]
             if pin["side"] != ("north" if NORTH_PORTS.match(pin["name"]) else "south")]
    check.expect(not wrong, f"pin sides ({len(wrong)} misplaced: {' '.join(wrong[:6])})")
    for side in ("north", "south"):
        xs = [pin["x"] for pin in facts["pins"] if pin["side"] == side]
        if xs:
            offset = abs(sum(xs) / len(xs) - centre)
            check.expect(offset <= 0.1 * width, f"{side} pins centred ({offset:.1f} um off the middle)")
    clock = [pin for pin in facts["pins"] if pin["name"] == "core_clk"]
    check.expect(len(clock) == 1 and abs(clock[0]["x"] - centre) <= 0.25 * width,
                 "core_clk near the middle of the south edge")

    top = settings.get("MAX_ROUTING_LAYER", "")
    check.expect(top == "M6", f"MAX_ROUTING_LAYER {top or 'unset'} (M6 for a partition)")
    high = sorted({pin["layer"] for pin in facts["pins"] if pin["level"] > 6})
    check.expect(not high, f"signal pins on M6 or below ({' '.join(high) or 'none above'})")
    check.expect(facts["max_special_wire_level"] <= 6, f"grid ends on M{facts['max_special_wire_level']}")
    for net in ("VDD", "VSS"):
        layers = facts["supply_pin_layers"].get(net, [])
        check.expect(layers == ["M6"], f"{net} pins on {' '.join(layers) or 'nothing'} (M6)")

    check.expect(facts["scan_flops"] > 0 and facts["plain_flop_count"] == 0,
                 f"{facts['scan_flops']} scan flops, {facts['plain_flop_count']} without scan "
                 f"{' '.join(facts['plain_flops'][:5])}")
    if stage == "floorplan":
        return
    chains = [chain for chain in facts["chains"] if chain]
    wanted = int(settings.get("DFS_SCAN_CHAINS", "0"))
    lengths = [chain["length"] for chain in chains]
    check.expect(len(chains) == wanted, f"{len(chains)} scan chains (expected {wanted})")
    check.expect(sum(lengths) == facts["scan_flops"], f"chains hold {sum(lengths)} of {facts['scan_flops']} scan flops")
    if lengths:
        check.expect(max(lengths) <= MAX_CHAIN and max(lengths) - min(lengths) <= 1,
                     f"chain lengths {min(lengths)} to {max(lengths)} (at most {MAX_CHAIN}, balanced)")
    check.expect(all(chain["ends_on_port"] for chain in chains), "every chain ends on its scan_out")
    check.expect(not any("meta_q" in chain["last"] for chain in chains), "no chain ends on a synchronizer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--build", help="the level's build folder")
    parser.add_argument("--config", help="the level's ORFS config.mk")
    parser.add_argument("--stage", default="place", choices=["floorplan", "global_place", "place"])
    parser.add_argument("--facts", help="facts of a floorplan and a later stage, as JSON, instead of databases")
    args = parser.parse_args()

    if args.facts:
        recorded = json.loads(pathlib.Path(args.facts).read_text())
        settings = recorded["settings"]
        floorplan = recorded["floorplan"]
        layout = recorded["layout"]
    else:
        build = pathlib.Path(args.build or f"build/{args.level}")
        settings = read_settings(args.config or f"flow/{args.level}/config.mk")
        floorplan = dump_facts(build / "floorplan.odb")
        layout = floorplan if args.stage == "floorplan" else dump_facts(build / f"{args.stage}.odb")
        report = build / "reports" / f"check_floorplan_{args.stage}.json"
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(json.dumps({"settings": settings, "floorplan": floorplan, "layout": layout}, indent=1))

    check = Checker()
    print(f"{args.level}: {layout['database']}")
    check_floorplan(check, args.level, floorplan, settings)
    check_layout(check, args.level, layout, settings, args.stage)
    if check.failures:
        sys.exit(f"check_floorplan: {check.failures} failed")
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
