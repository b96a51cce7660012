#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time

CHAINS = {"dfs_slice": 10, "dfs_classifier": 8, "dfs_top": 52}
MAX_CHAIN_LENGTH = 600
EXTRA_CYCLES = 64
SHIFT_PERIOD_NS = 10
FIRST_STAGE = "meta_q"


# liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)
CELL_START = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


# a simple attribute ends at its semicolon or, where the kit omits it, at the end of the line
def parse_group(tokens, index):
    kind = tokens[index]
    index += 2
    args = []
    while tokens[index] != ")":
        if tokens[index] not in (",", "\n"):
            args.append(tokens[index].strip('"'))
        index += 1
    index += 1
    while tokens[index] == "\n":
        index += 1
    if tokens[index] != "{":
        raise ValueError(f"group {kind} has no body")
    group = Group(kind, args)
    index += 1
    while tokens[index] != "}":
        name = tokens[index]
        if name in ("\n", ";"):
            index += 1
        elif tokens[index + 1] == ":":
            end = index + 2
            while tokens[end] not in (";", "}", "\n"):
                end += 1
            group.attributes[name] = " ".join(t.strip('"') for t in tokens[index + 2:end])
            index = end
        elif tokens[index + 1] == "(":
            close = index + 2
            while tokens[close] != ")":
                close += 1
            after = close + 1
            while tokens[after] == "\n":
                after += 1
            if tokens[after] == "{":
                child, index = parse_group(tokens, index)
                group.children.append(child)
            else:
                index = after
        else:
            index += 1
    return group, index + 1


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def liberty_files(flow_home):
    config = os.path.join(flow_home, "platforms", "asap7", "config.mk")
    text = read_text(config).replace("\\\n", " ")
    match = re.search(r"^export\s+TC_NLDM_LIB_FILES_T\s*=\s*(.*)$", text, re.M)
    if not match:
        raise ValueError(f"{config} has no TC_NLDM_LIB_FILES_T")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    templates = [t.replace("$(LIB_DIR)", lib_dir) for t in match.group(1).split()]
    files = []
    for tag in ("R", "L", "SL"):
        files += [t.replace("PLACEHOLDER", tag) for t in templates]
    missing = [f for f in files if not os.path.exists(f)]
    if missing:
        raise ValueError(f"missing Liberty files: {', '.join(missing)}")
    return files


def read_liberty_cells(files, wanted):
    groups = {}
    for path in files:
        if not wanted - set(groups):
            break
        text = read_text(path)
        starts = [(m.start(), m.group(1)) for m in CELL_START.finditer(text)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in groups:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            tokens = LIBERTY_TOKEN.findall(text[start:end])
            tokens = [t for t in tokens if t != "\\\n"]
            groups[name], _ = parse_group(tokens, 0)
    return groups


# boolean functions of liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tree, index = parse_or(tokens, 0)
    if index != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def parse_or(tokens, index):
    left, index = parse_xor_level(tokens, index)
    while index < len(tokens) and tokens[index] in ("+", "|"):
        right, index = parse_xor_level(tokens, index + 1)
        left = ("or", left, right)
    return left, index


def parse_xor_level(tokens, index):
    left, index = parse_and(tokens, index)
    while index < len(tokens) and tokens[index] == "^":
        right, index = parse_and(tokens, index + 1)
        left = ("xor", left, right)
    return left, index


def parse_and(tokens, index):
    left, index = parse_unary(tokens, index)
    while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")"):
        if tokens[index] in ("*", "&"):
            index += 1
        right, index = parse_unary(tokens, index)
        left = ("and", left, right)
    return left, index


def parse_unary(tokens, index):
    if tokens[index] == "!":
        operand, index = parse_unary(tokens, index + 1)
        tree = ("not", operand)
    elif tokens[index] == "(":
        tree, index = parse_or(tokens, index + 1)
        if index >= len(tokens) or tokens[index] != ")":
            raise ValueError("unbalanced parenthesis in function")
        index += 1
    elif tokens[index] in ("0", "1"):
        tree = ("const", int(tokens[index]))
        index += 1
    else:
        tree = ("var", tokens[index])
        index += 1
    while index < len(tokens) and tokens[index] == "'":
        tree = ("not", tree)
        index += 1
    return tree, index


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(t) for t in tree[1:]))


# the sum of all prime implicants keeps an unknown input that cannot change the
# result from making the output unknown, such as a clock gate enable under SE
def complete_sum(function, names):
    implicants = []
    for code in range(3 ** len(names)):
        cube = {}
        for name in names:
            code, digit = divmod(code, 3)
            if digit < 2:
                cube[name] = digit
        free = [n for n in names if n not in cube]
        if all(function({**cube, **dict(zip(free, bits))})
               for bits in ((m >> i & 1 for i in range(len(free))) for m in range(2 ** len(free)))):
            implicants.append(cube)
    primes = [c for c in implicants
              if not any(o != c and o.items() <= c.items() for o in implicants)]
    if not primes:
        return "1'b0"
    if primes == [{}]:
        return "1'b1"
    terms = [" & ".join(n if v else f"~{n}" for n, v in c.items()) for c in primes]
    return " | ".join(f"({t})" for t in terms)


# cell descriptions

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = "logic"
        self.through = None
        self.inverting = False
        self.scan_in = None
        self.scan_enable = None
        self.clock = None
        self.output = None
        self.model = None


def describe_liberty_cell(group):
    cell = Cell(group.args[0])
    functions = {}
    gate_pins = {}
    for child in group.children:
        if child.kind != "pin":
            continue
        pin = child.args[0]
        direction = child.attributes.get("direction", "")
        if direction == "internal":
            continue
        cell.pins[pin] = direction
        for role in ("clock", "enable", "test", "out"):
            if child.attributes.get(f"clock_gate_{role}_pin") == "true":
                gate_pins[role] = pin
        function = child.attributes.get("function") or child.attributes.get("state_function")
        if direction == "output" and function:
            functions[pin] = parse_function(function)
    inputs = [p for p, d in cell.pins.items() if d == "input"]
    outputs = [p for p, d in cell.pins.items() if d == "output"]
    flops = [c for c in group.children if c.kind == "ff"]
    latches = [c for c in group.children if c.kind == "latch"]
    tables = [c for c in group.children if c.kind == "statetable"]

    lines = [f"module {cell.name} ({', '.join(cell.pins)});"]
    for pin, direction in cell.pins.items():
        lines.append(f"  {direction} {pin};")
    # registers start from random known states and a clock edge to X leaves the
    # flop unknown, so that an unknown clock gate enable never passes for a shift clock
    for flop in flops:
        state, inverse = flop.args
        clocked = parse_function(flop.attributes["clocked_on"])
        next_state = parse_function(flop.attributes["next_state"])
        lines += [f"  reg {state};", f"  initial {state} = $random;"]
        if any(inverse in variables(tree) for tree in functions.values()):
            lines.append(f"  wire {inverse} = ~{state};")
        clock = clocked[1]
        if clocked[0] != "var":
            clock = "liberty_clock"
            lines.append(f"  wire liberty_clock = {to_verilog(clocked)};")
        edges = [f"posedge {clock}"]
        captured = complete_sum(lambda v: evaluate(next_state, v), sorted(variables(next_state)))
        body = f"if ({clock} === 1'b1) {state} <= {captured}; else {state} <= 1'bx;"
        for role, value in (("preset", "1'b1"), ("clear", "1'b0")):
            if role in flop.attributes:
                lines.append(f"  wire liberty_{role} = {to_verilog(parse_function(flop.attributes[role]))};")
                edges.append(f"posedge liberty_{role}")
                body = f"if (liberty_{role}) {state} <= {value}; else {body}"
        lines.append(f"  always @({' or '.join(edges)}) {body}")
    for latch in latches:
        state, inverse = latch.args
        enable = parse_function(latch.attributes["enable"])
        data = parse_function(latch.attributes["data_in"])
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({to_verilog(enable)}) {state} = {to_verilog(data)};"]
    for table in tables:
        table_inputs = table.args[0].split()
        nodes = table.args[1].split()
        if len(nodes) != 1:
            raise ValueError(f"{cell.name}: statetable with {len(nodes)} nodes")
        node = nodes[0]
        rows = [r.strip() for r in table.attributes["table"].replace("\\", " ").split(",") if r.strip()]
        levels = {"L": [], "H": []}
        for row in rows:
            fields = [f.split() for f in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(table_inputs):
                raise ValueError(f"{cell.name}: cannot read statetable row {row!r}")
            if any(level not in ("L", "H", "-") for level in fields[0]):
                raise ValueError(f"{cell.name}: cannot read statetable row {row!r}")
            result = fields[2][0]
            if result in levels:
                levels[result].append(fields[0])
            elif result != "N":
                raise ValueError(f"{cell.name}: statetable output {result!r}")

        def matches(conditions, values):
            return any(all(level == "-" or values[pin] == (level == "H") for pin, level in zip(table_inputs, row))
                       for row in conditions)

        high = complete_sum(lambda v: matches(levels["H"], v), table_inputs)
        low = complete_sum(lambda v: matches(levels["L"], v), table_inputs)
        lines += [f"  reg {node};", f"  always @* if ({high}) {node} = 1'b1; else if ({low}) {node} = 1'b0;"]
    for pin in outputs:
        if pin not in functions:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(functions[pin])};")
    lines.append("endmodule")
    cell.model = "\n".join(lines) + "\n"

    # what the tracer needs to know
    if flops and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
        cell.kind = "scan_flop"
        cell.scan_in, cell.scan_enable, cell.output = "SI", "SE", outputs[0]
        cell.clock = sorted(variables(parse_function(flops[0].attributes["clocked_on"])))[0]
        state, inverse = flops[0].args
        next_state = parse_function(flops[0].attributes["next_state"])
        captured = {}
        for data in (0, 1):
            for shifted in (0, 1):
                values = {p: 0 for p in inputs}
                values.update({"SE": 1, "SI": shifted, "D": data})
                stored = evaluate(next_state, values)
                captured[(data, shifted)] = evaluate(functions[outputs[0]], {state: stored, inverse: 1 - stored})
        if captured[(0, 0)] != captured[(1, 0)] or captured[(0, 1)] != captured[(1, 1)] \
                or captured[(0, 0)] == captured[(0, 1)]:
            raise ValueError(f"{cell.name}: the scan input does not pass with SE high")
        cell.inverting = captured[(0, 1)] == 0
    elif flops or latches:
        cell.kind = "register"
    elif "out" in gate_pins and "clock" in gate_pins:
        cell.kind = "clock_gate"
        cell.clock, cell.output = gate_pins["clock"], gate_pins["out"]
        cell.scan_enable = gate_pins.get("test")
    elif len(outputs) == 1 and not inputs and functions[outputs[0]][0] == "const":
        cell.kind = "tie"
    elif len(inputs) == 1 and len(outputs) == 1:
        tree = functions[outputs[0]]
        if tree == ("var", inputs[0]):
            cell.kind = "buffer"
        elif tree == ("not", ("var", inputs[0])):
            cell.kind, cell.inverting = "buffer", True
        cell.through, cell.output = inputs[0], outputs[0]
    return cell


def describe_macro(path):
    text = read_text(path)
    match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"{path} has no module header")
    cell = Cell(match.group(1))
    cell.kind = "macro"
    for declaration in match.group(2).split(","):
        words = re.match(r"\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", declaration)
        if not words:
            raise ValueError(f"{path}: cannot read port {declaration.strip()!r}")
        direction, _, msb, lsb, name = words.groups()
        if msb is None:
            cell.pins[name] = direction
        else:
            cell.pins[name] = (int(msb), int(lsb), direction)
            cell.pins.update({f"{name}[{i}]": direction for i in range(int(lsb), int(msb) + 1)})
    return cell


def load_cells(modules, macros, flow_home):
    if not macros:
        raise ValueError("no SRAM models given")
    cells = {}
    for path in macros:
        macro = describe_macro(path)
        cells[macro.name] = macro
    wanted = set()
    for module in modules.values():
        wanted |= {c for c, _, _ in module.instances if c not in modules and c not in cells}
    libraries = liberty_files(flow_home)
    groups = read_liberty_cells(libraries, wanted)
    for name, group in groups.items():
        cells[name] = describe_liberty_cell(group)

    # taps and fillers have no Liberty cell and no signal pin
    for name in wanted - set(groups):
        if any(c == name and pins for m in modules.values() for c, _, pins in m.instances):
            raise ValueError(f"no Liberty cell for {name}")
        cells[name] = Cell(name)
        cells[name].kind = "physical"
        cells[name].model = f"module {name} ();\nendmodule\n"
    return cells, libraries


# verilog netlist reading

NETLIST_TOKEN = re.compile(r"(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
                           r"|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def module_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def netlist_tokens(text):
    tokens = []
    for comment, escaped, number, name, decimal, other in NETLIST_TOKEN.findall(text):
        if comment:
            continue
        if escaped:
            body = escaped[1:]
            tokens.append(body if PLAIN_NAME.match(body) else escaped)
        else:
            tokens.append(number or name or decimal or other)
    return tokens


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").strip()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c.lower() in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c.lower() in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b.lower()}" for b in bits]


class NetlistReader:
    def __init__(self, text):
        self.tokens = netlist_tokens(text)
        self.index = 0

    def next(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f"expected {token!r}, found {found!r} near token {self.index}")

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            token = self.next()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def module(self):
        module = Module(self.next())
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.expect("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.next() == ";":
                        break
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bus = None
        while self.peek() in ("wire", "reg", "signed"):
            self.next()
        if self.peek() == "[":
            bus = self.range()
        while True:
            name = self.next()
            if bus:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.next() == ";":
                return

    def expression(self, module):
        token = self.next()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.index + 1] == "{":
                count = int(self.next())
                self.expect("{")
                inner = self.expression(module)
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.next() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{token}[{msb}]"]
        return module_bits(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.next()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.next()
        self.expect("(")
        connections = {}
        if self.peek() != ")":
            while True:
                if self.next() != ".":
                    raise ValueError(f"instance {name} of {cell} is connected by position")
                pin = self.next()
                self.expect("(")
                connections[pin] = [] if self.peek() == ")" else self.expression(module)
                self.expect(")")
                if self.next() == ")":
                    break
        else:
            self.next()
        self.expect(";")
        module.instances.append((cell, name, connections))


# flat connectivity

class Design:
    def __init__(self):
        self.parent = []
        self.ids = {}
        self.instances = []

    def net(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.ids[key]

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def display(name):
    return name[1:] if name.startswith("\\") else name


def flatten(design, modules, cells, module, prefix):
    def key(bit):
        if bit.startswith("1'b"):
            return bit
        return prefix + bit

    for left, right in module.assigns:
        if len(left) != len(right):
            raise ValueError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            design.join(design.net(key(source)), design.net(key(target)))
    for cell_name, name, connections in module.instances:
        path = prefix + display(name)
        if cell_name in modules:
            child = modules[cell_name]
            for pin, bits in connections.items():
                if pin not in child.ports:
                    raise ValueError(f"{path}: {cell_name} has no port {pin}")
                inner = [f"{path}/{b}" for b in module_bits(child, pin)]
                if len(inner) != len(bits):
                    raise ValueError(f"{path}: pin {pin} has {len(inner)} bits, connected to {len(bits)}")
                for outer_bit, inner_bit in zip(bits, inner):
                    design.join(design.net(key(outer_bit)), design.net(inner_bit))
            flatten(design, modules, cells, child, path + "/")
            continue
        if cell_name not in cells:
            raise ValueError(f"{path}: no model for cell {cell_name}")
        cell = cells[cell_name]
        pins = {}
        for pin, bits in connections.items():
            declared = cell.pins.get(pin)
            if declared is None:
                raise ValueError(f"{path}: {cell_name} has no pin {pin}")
            if isinstance(declared, tuple):
                msb, lsb, _ = declared
                names = [f"{pin}[{i}]" for i in range(msb, lsb - 1, -1)]
            else:
                names = [pin]
            if bits and len(bits) != len(names):
                raise ValueError(f"{path}: pin {pin} of {cell_name} connected to {len(bits)} bits")
            for pin_bit, bit in zip(names, bits):
                pins[pin_bit] = design.net(key(bit))
        design.instances.append((path, cell, pins))


def build_design(top, modules, cells):
    design = Design()
    module = modules[top]
    flatten(design, modules, cells, module, "")
    design.ports = {}
    for port, direction in module.ports.items():
        for bit in module_bits(module, port):
            design.ports[bit] = (direction, design.net(bit))
    for constant in ("1'b0", "1'b1", "1'bx", "1'bz"):
        design.net(constant)
    design.instances = [(path, cell, {p: design.find(n) for p, n in pins.items()})
                        for path, cell, pins in design.instances]
    design.drivers = {}
    for index, (path, cell, pins) in enumerate(design.instances):
        for pin, net in pins.items():
            declared = cell.pins.get(pin) or cell.pins.get(pin.split("[")[0])
            direction = declared[2] if isinstance(declared, tuple) else declared
            if direction == "output":
                design.drivers.setdefault(net, []).append(("cell", index, pin))
    for bit, (direction, net) in design.ports.items():
        if direction == "input":
            design.drivers.setdefault(design.find(net), []).append(("port", bit, None))
    for constant in ("1'b0", "1'b1", "1'bx", "1'bz"):
        design.drivers.setdefault(design.find(design.ids[constant]), []).append(("constant", constant, None))
    return design


# structural tracing

def single_driver(design, net):
    drivers = design.drivers.get(net, [])
    if not drivers:
        return None, "undriven net"
    if len(drivers) > 1:
        return None, f"{len(drivers)} drivers on one net"
    return drivers[0], None


def trace_back(design, net, stop_at_gates):
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return None, inversions, "combinational loop"
        seen.add(net)
        driver, problem = single_driver(design, net)
        if problem:
            return None, inversions, problem
        if driver[0] != "cell":
            return driver, inversions, None
        _, index, pin = driver
        _, cell, pins = design.instances[index]
        if cell.kind == "buffer":
            inversions += cell.inverting
            net = pins.get(cell.through)
        elif cell.kind == "clock_gate" and not stop_at_gates and pin == cell.output:
            net = pins.get(cell.clock)
        else:
            return driver, inversions, None
        if net is None:
            return None, inversions, f"unconnected input of {design.instances[index][0]}"


def describe_driver(design, driver):
    if driver[0] == "cell":
        path, cell, _ = design.instances[driver[1]]
        return f"{path} ({cell.name}) pin {driver[2]}"
    if driver[0] == "constant":
        return f"constant {driver[1][3:]}"
    return f"port {driver[1]}"


def clock_root(design, net, memo):
    if net in memo:
        return memo[net]
    driver, _, problem = trace_back(design, net, stop_at_gates=False)
    if problem:
        root = f"none ({problem})"
    elif driver[0] == "port":
        root = driver[1]
    else:
        root = f"none ({describe_driver(design, driver)})"
    memo[net] = root
    return root


def trace_chains(design, width):
    chains = []
    owner = {}
    clock_memo = {}
    for chain in range(width):
        record = {"chain": chain, "flops": [], "inversions": 0, "problems": []}
        chains.append(record)
        out_bit = f"scan_out[{chain}]"
        in_bit = f"scan_in[{chain}]"
        if out_bit not in design.ports or in_bit not in design.ports:
            record["problems"].append(f"{in_bit} or {out_bit} is not a port")
            continue
        net = design.find(design.ports[out_bit][1])
        order = []
        visited = set()
        while True:
            driver, inversions, problem = trace_back(design, net, stop_at_gates=True)
            record["inversions"] += inversions
            if problem:
                record["problems"].append(f"broken after {len(order)} flops from {out_bit}: {problem}")
                break
            if driver[0] == "port" and driver[1] == in_bit:
                break
            if driver[0] != "cell" or design.instances[driver[1]][1].kind != "scan_flop":
                record["problems"].append(
                    f"broken after {len(order)} flops from {out_bit}: reaches {describe_driver(design, driver)}")
                break
            index = driver[1]
            path, cell, pins = design.instances[index]
            if driver[2] != cell.output:
                record["problems"].append(f"broken at {path}: reached through pin {driver[2]}")
                break
            if index in visited:
                record["problems"].append(f"loop through {path}")
                break
            visited.add(index)
            order.append(index)
            record["inversions"] += cell.inverting
            net = pins.get(cell.scan_in)
            if net is None:
                record["problems"].append(f"broken at {path}: SI is unconnected")
                break
        order.reverse()
        record["flops"] = order
        shared = [index for index in order if index in owner]
        if shared:
            record["problems"].append(f"{len(shared)} flops also on chain {owner[shared[0]]}, "
                                      f"first {design.instances[shared[0]][0]}")
        for index in order:
            owner.setdefault(index, chain)
        domains = {}
        for index in order:
            path, cell, pins = design.instances[index]
            root = clock_root(design, pins[cell.clock], clock_memo) if cell.clock in pins else "none (no clock)"
            domains[root] = domains.get(root, 0) + 1
        record["domains"] = domains
        if len(domains) > 1:
            listed = ", ".join(f"{d} ({n})" for d, n in sorted(domains.items()))
            record["problems"].append(f"mixes clock domains: {listed}")
        elif domains and next(iter(domains)).startswith("none"):
            record["problems"].append(f"clock reaches no port: {next(iter(domains))}")
        if len(order) > MAX_CHAIN_LENGTH:
            record["problems"].append(f"{len(order)} flops, more than {MAX_CHAIN_LENGTH}")
        if order and FIRST_STAGE in design.instances[order[-1]][0]:
            record["problems"].append(f"ends on a synchronizer's first stage {design.instances[order[-1]][0]}")
        if not record["problems"] and not order:
            record["problems"].append("no flop between the ports")
    return chains, owner


def scan_enable_problems(design):
    scan_enable = design.ports.get("scan_en")
    problems = []
    counts = {"scan_flop": 0, "clock_gate": 0}
    for path, cell, pins in design.instances:
        if cell.kind not in counts or cell.scan_enable is None:
            continue
        counts[cell.kind] += 1
        net = pins.get(cell.scan_enable)
        if net is None or scan_enable is None:
            problems.append(f"{path} has no scan enable")
            continue
        driver, inversions, problem = trace_back(design, net, stop_at_gates=True)
        if problem or driver[0] != "port" or driver[1] != "scan_en" or inversions % 2:
            reason = problem or describe_driver(design, driver) + (" inverted" if inversions % 2 else "")
            problems.append(f"{path} {cell.scan_enable} from {reason}")
    return counts, problems


# shift simulation

def write_testbench(path, module, design, clocks, width, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, direction in module.ports.items():
        bits = module_bits(module, port)
        declared = f"[{module.ranges[port][0]}:{module.ranges[port][1]}] " if port in module.ranges else ""
        if direction == "input":
            if port in clocks:
                value = "1'b0"
            elif port == "scan_en" or port.endswith("rst_n"):
                value = f"{len(bits)}'b" + "1" * len(bits)
            elif port == "scan_in":
                value = None
            else:
                value = f"{len(bits)}'b0"
            lines.append(f"  reg {declared}{port}" + (f" = {value};" if value else ";"))
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    half = SHIFT_PERIOD_NS // 2
    lines += [f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle;", "  integer response;", ""]
    for clock in sorted(clocks):
        lines.append(f"  always #{half} {clock} = ~{clock};")
    lines += [
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    response = $fopen("response.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{half - 1};",
        '      $fdisplay(response, "%b", scan_out);',
        f"      #{SHIFT_PERIOD_NS - half + 1};",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, timeout, cwd=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s", time.time() - start
        except OSError as error:
            return str(error), time.time() - start
    if result.returncode != 0:
        return f"exit code {result.returncode}, see {log}", time.time() - start
    return None, time.time() - start


def follows(inputs, outputs, start):
    for delay in range(len(outputs) - start + 1):
        tail = outputs[delay:]
        source = inputs[:len(tail)]
        if tail == source:
            return delay, False
        if tail == source.translate(str.maketrans("01", "10")):
            return delay, True
    return None, None


def describe_output(inputs, outputs):
    delay, flipped = follows(inputs, outputs, EXTRA_CYCLES)
    if delay is None:
        return "output matches no delayed copy of its input"
    return f"output follows its input after {delay} cycles" + (", inverted" if flipped else "")


def compare_shift(chains, stimulus, responses, width):
    results = []
    for record in chains:
        chain = record["chain"]
        column = width - 1 - chain
        inputs = "".join(row[column] for row in stimulus)
        outputs = "".join(row[column] for row in responses)
        length = len(record["flops"])
        inverted = record["inversions"] % 2 == 1
        if record["problems"]:
            results.append((chain, False, f"not compared, the trace failed; {describe_output(inputs, outputs)}"))
            continue
        expected = inputs[:len(inputs) - length]
        if inverted:
            expected = expected.translate(str.maketrans("01", "10"))
        observed = outputs[length:]
        if observed == expected:
            results.append((chain, True, f"{len(observed)} cycles match"))
            continue
        first = next(i for i, (a, b) in enumerate(zip(observed, expected)) if a != b)
        wrong = sum(a != b for a, b in zip(observed, expected))
        results.append((chain, False, f"{wrong} of {len(observed)} cycles differ, first at cycle "
                                      f"{first + length} (got {observed[first]}), {describe_output(inputs, outputs)}"))
    return results


def simulate(args, modules, design, chains, width, report):
    os.makedirs(args.build, exist_ok=True)
    used = {cell.name: cell for _, cell, _ in design.instances}
    with open(os.path.join(args.build, "cells.v"), "w") as handle:
        for name in sorted(used):
            if used[name].model:
                handle.write(used[name].model + "\n")

    clocks = set()
    memo = {}
    for path, cell, pins in design.instances:
        if cell.kind in ("scan_flop", "register") and cell.clock in pins:
            root = clock_root(design, pins[cell.clock], memo)
            if not root.startswith("none"):
                clocks.add(root)
    clocks = {c.split("[")[0] for c in clocks}

    longest = max([len(r["flops"]) for r in chains] + [0])
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    stimulus = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    with open(os.path.join(args.build, "stimulus.mem"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    write_testbench(os.path.join(args.build, "scan_shift_tb.v"), modules[args.level], design, clocks, width, cycles)

    sources = [os.path.abspath(p) for p in [args.netlist] + args.partitions + args.macros]
    sources += ["cells.v", "scan_shift_tb.v"]
    report["simulation"] = {"simulator": "icarus", "cycles": cycles, "seed": args.seed,
                            "clocks": sorted(clocks), "period_ns": SHIFT_PERIOD_NS}
    problem, seconds = run(["iverilog", "-g2005", "-o", "shift.vvp", "-s", "scan_shift_tb"] + sources,
                           os.path.join(args.build, "compile.log"), args.timeout, cwd=args.build)
    report["simulation"]["compile_s"] = round(seconds, 1)
    if problem:
        return None, f"compile: {problem}"
    response_path = os.path.join(args.build, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    problem, seconds = run(["vvp", "-n", "shift.vvp"], os.path.join(args.build, "run.log"), args.timeout, cwd=args.build)
    report["simulation"]["run_s"] = round(seconds, 1)
    if problem:
        return None, f"run: {problem}"
    if not os.path.exists(response_path):
        return None, "run: no response file"
    with open(response_path) as handle:
        responses = [line.strip() for line in handle if line.strip()]
    if len(responses) != cycles or any(len(r) != width for r in responses):
        return None, f"run: {len(responses)} response lines of {cycles} expected"
    return compare_shift(chains, stimulus, responses, width), None


NOT_CHECKED = [
    "timing of the shift paths, which the sign-off shift mode covers",
    "capture with scan_en low",
    "registers without a scan flop, which are listed but not shifted",
    "chain order against placement",
]


def main():
    parser = argparse.ArgumentParser(description="scan chain tracing and shift simulation on a final netlist")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("tb/macros/*.v")))
    parser.add_argument("--build", default=None)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    args.build = args.build or os.path.join("build", "scan_shift", args.level)

    items = []
    report = {"level": args.level, "items": [], "not_checked": NOT_CHECKED}

    def item(passed, name, text):
        items.append((passed, name, text))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)

    def finish():
        failed = sum(not passed for passed, _, _ in items)
        report["items"] = [{"result": "PASS" if p else "FAIL", "item": n, "text": t} for p, n, t in items]
        report["failed"] = failed
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            json.dump(report, handle, indent=1)
        print(f"scan_shift: {failed} failed")
        sys.exit(1 if failed else 0)

    try:
        check(args, report, item)
    except Exception as error:
        item(False, "scan_shift", f"stopped by {type(error).__name__}: {error}")
    finish()


def check(args, report, item):
    start = time.time()
    try:
        modules = {}
        for path in [args.netlist] + args.partitions:
            modules.update(NetlistReader(read_text(path)).modules())
        if args.level not in modules:
            raise ValueError(f"{args.netlist} has no module {args.level}")
        cells, libraries = load_cells(modules, args.macros, args.flow_home)
        report["read"] = {"netlists": [args.netlist] + args.partitions, "sram_models": args.macros,
                          "liberty": [os.path.basename(f) for f in libraries]}
        design = build_design(args.level, modules, cells)
    except (OSError, ValueError, KeyError, IndexError) as error:
        item(False, "netlist", f"cannot read: {error}")
        return
    report["read_s"] = round(time.time() - start, 1)
    report["instances"] = len(design.instances)

    width = len([b for b in design.ports if b.startswith("scan_in[")])
    out_width = len([b for b in design.ports if b.startswith("scan_out[")])
    expected = CHAINS[args.level]
    item(width == expected and out_width == expected, "scan ports",
         f"{width} scan_in and {out_width} scan_out, {expected} chains planned")
    width = expected

    chains, owner = trace_chains(design, width)
    report["chains"] = []
    for record in chains:
        length = len(record["flops"])
        names = [design.instances[i][0] for i in record["flops"]]
        inverting = record["inversions"] % 2 == 1
        domains = ", ".join(sorted(record["domains"])) or "none"
        report["chains"].append({"chain": record["chain"], "flops": length, "inverting": inverting,
                                 "domains": record["domains"], "first": names[0] if names else None,
                                 "last": names[-1] if names else None, "problems": record["problems"]})
        text = f"{length} flops, {'inverting' if inverting else 'non-inverting'}, {domains}"
        if record["problems"]:
            text += "; " + "; ".join(record["problems"])
        item(not record["problems"], f"chain {record['chain']} trace", text)

    scan_flops = [i for i, (_, cell, _) in enumerate(design.instances) if cell.kind == "scan_flop"]
    unchained = [design.instances[i][0] for i in scan_flops if i not in owner]
    report["scan_flops"] = len(scan_flops)
    report["unchained"] = unchained
    text = f"{len(unchained)} of {len(scan_flops)} scan flops on no chain"
    if unchained:
        text += ", first " + ", ".join(unchained[:3])
    registers = [p for p, cell, _ in design.instances if cell.kind == "register"]
    report["registers_without_scan"] = registers
    if registers:
        text += f"; {len(registers)} registers without scan ({', '.join(registers[:4])})"
    item(not unchained and bool(scan_flops), "unchained flops", text)

    counts, problems = scan_enable_problems(design)
    report["scan_enable_problems"] = problems
    text = f"{counts['scan_flop']} scan flops and {counts['clock_gate']} clock gates checked, {len(problems)} not on scan_en"
    if problems:
        text += ", first " + "; ".join(problems[:3])
    item(not problems, "scan enable", text)

    results, problem = simulate(args, modules, design, chains, width, report)
    if problem:
        item(False, "shift simulation", problem)
    else:
        for chain, passed, text in results:
            item(passed, f"chain {chain} shift", text)
    report["total_s"] = round(time.time() - start, 1)


if __name__ == "__main__":
    main()
