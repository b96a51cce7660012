"""Join the top's SPEF and the partitions' SPEF at the partition pins.

OpenSTA keeps one parasitic network for each flat net and never joins the
networks of two levels: a second read_spef for a net that crosses a partition
pin replaces the first. Every such net is written here again as one network,
the top wire and the wire inside each partition meeting at the hierarchical
pin, so this file is read after the partitions' and the top's SPEF. Coupling
capacitance is grounded, as read_spef does by default.
"""

import argparse
import os
import sys

FARADS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}
OHMS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Net:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.pins = []
        self.caps = {}
        self.resistors = []

    def holds(self, node):
        if node.rpartition(":")[0] == self.name:
            return True
        return any(node == port for port, _ in self.ports) or any(node == pin for pin, _, _ in self.pins)


def cell_of(rest):
    return rest[rest.index("*D") + 1] if "*D" in rest else None


class Spef:
    """The nets of a SPEF file that keep(net) selects once their connections are read."""

    def __init__(self, path, keep):
        self.path = path
        self.names = {}
        self.farads = None
        self.ohms = None
        self.nets = []
        self.read(keep)

    def resolve(self, token):
        head, colon, tail = token.rpartition(":")
        if not colon:
            head, tail = token, None
        if head.startswith("*"):
            if head not in self.names:
                raise ValueError(f"{self.path}: {head} is not in the name map")
            head = self.names[head]
        return head if tail is None else f"{head}:{tail}"

    def read(self, keep):
        section = None
        net = None
        skip = False
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]

                # header and name map
                if key == "*D_NET":
                    net = Net(self.resolve(words[1]))
                    section = None
                    skip = False
                    continue
                if net is None:
                    if key == "*C_UNIT":
                        self.farads = float(words[1]) * FARADS[words[2].upper()]
                    elif key == "*R_UNIT":
                        self.ohms = float(words[1]) * OHMS[words[2].upper()]
                    elif key.startswith("*") and not key[1:].isdigit():
                        section = "map" if key == "*NAME_MAP" else None
                    elif section == "map" and len(words) == 2:
                        self.names[key] = words[1]
                    continue

                # one net, passed over once its connections show it is not wanted
                if key == "*END":
                    if not skip:
                        self.nets.append(net)
                    net = None
                    section = None
                elif skip:
                    continue
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    skip = not keep(net)
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif section == "conn" and key == "*P":
                    net.ports.append((words[1], words[2]))
                elif section == "conn" and key == "*I":
                    net.pins.append((self.resolve(words[1]), words[2], words[3:]))
                elif section == "cap" and len(words) in (3, 4):
                    nodes = [self.resolve(word) for word in words[1:-1]]
                    local = [node for node in nodes if net.holds(node)]
                    if not local:
                        raise ValueError(f"{self.path}:{number}: no node of {net.name}")
                    net.caps[local[0]] = net.caps.get(local[0], 0.0) + float(words[-1]) * self.farads
                elif section == "res" and len(words) == 4:
                    net.resistors.append((self.resolve(words[1]), self.resolve(words[2]),
                                          float(words[3]) * self.ohms))
                else:
                    raise ValueError(f"{self.path}:{number}: can't read '{line.strip()}'")
        if self.farads is None or self.ohms is None:
            raise ValueError(f"{self.path}: no *C_UNIT or *R_UNIT")


def inside(instance, node):
    head, colon, tail = node.rpartition(":")
    if not colon:
        return f"{instance}:{node}"
    return f"{instance}/{head}:{tail}"


def write_net(out, name, ports, pins, caps, resistors):
    out.write(f"*D_NET {name} {sum(caps.values()) * 1e15:.6g}\n*CONN\n")
    for port, direction in ports:
        out.write(f"*P {port} {direction}\n")
    for pin, direction, rest in pins:
        out.write(" ".join(["*I", pin, direction, *rest]) + "\n")
    out.write("*CAP\n")
    for index, (node, farads) in enumerate(caps.items(), 1):
        out.write(f"{index} {node} {farads * 1e15:.6g}\n")
    out.write("*RES\n")
    for index, (first, second, ohms) in enumerate(resistors, 1):
        out.write(f"{index} {first} {second} {ohms / 1e3:.6g}\n")
    out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--partition", action="append", required=True, metavar="MASTER=SPEF",
                        help="a partition's module and its SPEF, which serves every instance of it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # port nets of each partition
    partitions = {}
    for item in args.partition:
        master, _, path = item.partition("=")
        spef = Spef(path, lambda net: bool(net.ports))
        joined_ports = [net.name for net in spef.nets if len(net.ports) > 1]
        if joined_ports:
            sys.exit(f"stitch_spef: {path} joins ports inside {master} ({', '.join(joined_ports[:3])}), "
                     "which one top net can't hold")
        partitions[master] = {net.ports[0][0]: net for net in spef.nets}

    top = Spef(args.top, lambda net: any(cell_of(rest) in partitions for _, _, rest in net.pins))

    # one network a crossing net
    segments = 0
    bare_pins = []
    partial = f"{args.out}.part"
    with open(partial, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "stitched"\n*DATE ""\n*VENDOR ""\n*PROGRAM "stitch_spef.py"\n'
                  '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                  '*BUS_DELIMITER []\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n')
        for net in top.nets:
            pins = []
            caps = dict(net.caps)
            resistors = list(net.resistors)
            for pin, direction, rest in net.pins:
                master = cell_of(rest)
                if master not in partitions:
                    pins.append((pin, direction, rest))
                    continue
                instance, _, port = pin.rpartition(":")
                inner = partitions[master].get(port)
                if inner is None:
                    bare_pins.append(pin)
                    continue
                segments += 1
                for inner_pin, inner_direction, inner_rest in inner.pins:
                    cell = cell_of(inner_rest)
                    pins.append((inside(instance, inner_pin), inner_direction, ["*D", cell] if cell else []))
                for node, farads in inner.caps.items():
                    node = inside(instance, node)
                    caps[node] = caps.get(node, 0.0) + farads
                for first, second, ohms in inner.resistors:
                    resistors.append((inside(instance, first), inside(instance, second), ohms))
            write_net(out, net.name, net.ports, pins, caps, resistors)
    os.replace(partial, args.out)

    print(f"stitch_spef: {len(top.nets)} top nets joined with {segments} partition nets in {args.out}")
    if bare_pins:
        print(f"stitch_spef: {len(bare_pins)} partition pins have no net inside (first {bare_pins[0]}), "
              "so those top nets stand alone")


if __name__ == "__main__":
    main()
