#!/usr/bin/env python3
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("good", help="facts that check_floorplan.py wrote for a passing placed slice")
parser.add_argument("out")
args = parser.parse_args()

facts = json.loads(pathlib.Path(args.good).read_text())

# one fault of each kind the check must catch
facts["floorplan"]["utilization"] = 63.4
for layout in (facts["floorplan"], facts["layout"]):
    bank = next(macro for macro in layout["macros"] if macro["name"].startswith("u_bank2"))
    bank["orient"] = "MY"
# u_bank1 raised against the bank above it
for layout in (facts["floorplan"], facts["layout"]):
    lower = next(macro for macro in layout["macros"] if macro["name"].startswith("u_bank1"))
    upper = next(macro for macro in layout["macros"] if macro["name"].startswith("u_bank0"))
    height = lower["box"][3] - lower["box"][1]
    lower["box"][3] = upper["box"][1]
    lower["box"][1] = upper["box"][1] - height
pin = next(pin for pin in facts["layout"]["pins"] if pin["name"] == "evt_valid")
pin["side"] = "south"
chains = [chain for chain in facts["layout"]["chains"] if chain]
chains[0]["length"] -= 300
chains[1]["length"] += 300
facts["layout"]["database"] = "bad case made by tests/make_floorplan_bad.py"

pathlib.Path(args.out).write_text(json.dumps(facts, indent=1) + "\n")
