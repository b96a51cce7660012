#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift


def instance_span(text, name):
    escaped = "\\" + name + " " if not scan_shift.PLAIN_NAME.match(name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise SystemExit(f"break_chain: instance {name} not found in the netlist text")
    end = text.index(");", start) + 2
    return start, end


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    changed, count = re.subn(r"\." + pin + r"\(\s*([^()]*?)\s*\)", lambda _: f".{pin}({net})", statement, count=1)
    if count != 1:
        raise SystemExit(f"break_chain: {name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        raise SystemExit(f"break_chain: {name} has no pin {pin}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="copy of a partition netlist with one scan chain broken")
    parser.add_argument("--level", required=True, choices=["dfs_slice", "dfs_classifier"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["si", "gate"], default="si")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    text = scan_shift.read_text(args.netlist)
    modules = scan_shift.NetlistReader(text).modules()
    cells, _ = scan_shift.load_cells(modules, sorted(glob.glob("tb/macros/*.v")), args.flow_home)
    design = scan_shift.build_design(args.level, modules, cells)

    if args.mode == "si":
        # middle flop of the chain takes its D net as scan input
        chains, _ = scan_shift.trace_chains(design, args.chain + 1)
        flops = chains[args.chain]["flops"]
        if chains[args.chain]["problems"] or not flops:
            raise SystemExit(f"break_chain: chain {args.chain} is not whole in the good netlist")
        name = design.instances[flops[len(flops) // 2]][0]
        data = pin_net(text, name, "D")
        text = reconnect(text, name, "SI", data)
        print(f"break_chain: SI of {name} (flop {len(flops) // 2 + 1} of {len(flops)} on chain {args.chain}) "
              f"moved to its D net {data}")
    else:
        # first clock gate loses its scan enable
        gates = [path for path, cell, _ in design.instances if cell.kind == "clock_gate"]
        if not gates:
            raise SystemExit("break_chain: the netlist has no clock gate")
        text = reconnect(text, gates[0], "SE", "1'b0")
        print(f"break_chain: SE of clock gate {gates[0]} tied low")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
