import json
import os
import re

import odb

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")


def microns(value):
    return value / units


def box_of(box):
    return [microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax())]


def side_of(box, die):
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "south": y - die.yMin(),
        "north": die.yMax() - y,
        "west": x - die.xMin(),
        "east": die.xMax() - x,
    }
    return min(distances, key=distances.get)


def clearance(cell, macro):
    dx = max(macro[0] - cell[2], cell[0] - macro[2], 0.0)
    dy = max(macro[1] - cell[3], cell[1] - macro[3], 0.0)
    return max(dx, dy)


# scan inputs and ports that a net drives, directly or through buffers
def reach(net):
    flops = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif BUFFER.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return flops, ports


def trace_chain(block, index):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        return None
    names = []
    seen = set()
    flops, ports = reach(scan_in.getNet())
    while len(flops) == 1 and flops[0].getName() not in seen:
        flop = flops[0]
        seen.add(flop.getName())
        names.append(flop.getName())
        flops, ports = reach(flop.findITerm("QN").getNet())
    return {"length": len(names), "first": names[0] if names else "",
            "last": names[-1] if names else "",
            "ends_on_port": not flops and f"scan_out[{index}]" in ports}


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FACTS_DB"])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()

macros = []
cells = []
cell_area = 0.0
macro_area = 0.0
scan_flops = 0
plain_flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    area = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macro_area += area
        macros.append({"name": inst.getName(), "master": name, "orient": inst.getOrient(),
                       "status": inst.getPlacementStatus(), "box": box_of(inst.getBBox())})
        continue
    if PHYSICAL.match(name):
        continue
    cell_area += area
    if inst.isPlaced():
        cells.append(box_of(inst.getBBox()))
    if SEQUENTIAL.match(name):
        if name.startswith("SDF"):
            scan_flops += 1
        else:
            plain_flops.append(inst.getName())

def nearest_to_macros(boxes):
    gaps = [clearance(box, macro["box"]) for macro in macros for box in boxes]
    return min(gaps) if gaps else None


rows = [box_of(row.getBBox()) for row in block.getRows()]

pins = []
supply_layers = {}
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if bterm.getSigType() in ("POWER", "GROUND"):
                supply_layers.setdefault(bterm.getName(), set()).add(layer.getName())
                continue
            pins.append({"name": bterm.getName(), "side": side_of(box, die), "layer": layer.getName(),
                         "level": layer.getRoutingLevel(),
                         "x": microns((box.xMin() + box.xMax()) / 2),
                         "y": microns((box.yMin() + box.yMax()) / 2)})

special_level = 0
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            special_level = max(special_level, wire.getTechLayer().getRoutingLevel())

chains = []
index = 0
while block.findBTerm(f"scan_in[{index}]") is not None:
    chains.append(trace_chain(block, index))
    index += 1

core_area = microns(core.dx()) * microns(core.dy())
facts = {
    "design": block.getName(),
    "database": os.environ["FACTS_DB"],
    "die": box_of(die),
    "core": box_of(core),
    "cell_area": round(cell_area, 1),
    "macro_area": round(macro_area, 1),
    "utilization": round(100.0 * (cell_area + macro_area) / core_area, 2),
    "macros": macros,
    "nearest_cell_to_macro": nearest_to_macros(cells),
    "nearest_row_to_macro": nearest_to_macros(rows),
    "pins": pins,
    "supply_pin_layers": {name: sorted(layers) for name, layers in supply_layers.items()},
    "max_special_wire_level": special_level,
    "scan_flops": scan_flops,
    "plain_flops": plain_flops[:20],
    "plain_flop_count": len(plain_flops),
    "chains": chains,
}
with open(os.environ["FACTS_OUT"], "w") as out:
    json.dump(facts, out, indent=1)
