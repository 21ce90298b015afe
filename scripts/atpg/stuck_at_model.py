#!/usr/bin/env python3
# ============================================================================
# stuck_at_model.py    Full-scan capture model and stuck-at fault list
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import defaultdict

GENERATOR = "scripts/atpg/stuck_at_model.py"


class InputError(Exception):
    pass


def fail(message):
    print(f"stuck_at_model: FAIL ({message})", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Boolean expressions of Liberty functions
# ----------------------------------------------------------------------------
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = EXPRESSION_TOKEN.match(text, position)
        if not found:
            raise InputError(f"cannot read function '{text}'")
        tokens.append(found.group(1))
        position = found.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = alternatives()
            if take() != ")":
                raise InputError(f"unbalanced function '{text}'")
        elif token == "!":
            return ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise InputError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif peek() is not None and (peek() in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", peek())):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def alternatives():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternatives()
    if peek() is not None:
        raise InputError(f"cannot read function '{text}'")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def substitute(tree, mapping):
    if tree[0] == "var":
        return mapping.get(tree[1], tree)
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, mapping) for child in tree[1:])


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


# Engine program codes: input index, -1 not, -2 and, -3 or, -4 xor, -5 zero, -6 one
def compile_program(tree, order):
    program = []

    def emit(node):
        kind = node[0]
        if kind == "var":
            if node[1] not in order:
                raise InputError(f"function uses unknown pin {node[1]}")
            program.append(order.index(node[1]))
        elif kind == "const":
            program.append(-6 if node[1] else -5)
        elif kind == "not":
            emit(node[1])
            program.append(-1)
        else:
            emit(node[1])
            emit(node[2])
            program.append({"and": -2, "or": -3, "xor": -4}[kind])

    emit(tree)
    return program


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(
    r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)"
    r"|\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(\w+)\"?"
    r"|\bfunction\s*:\s*\"([^\"]*)\""
    r"|\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)"
    r"|\b(next_state|clocked_on|clear|preset)\s*:\s*\"([^\"]*)\""
    r"|\b(latch|statetable)\s*\("
    r"|\bclock_gating_integrated_cell\s*:\s*\"?(\w+)\"?"
    r"|\bclock_gate_(enable|test|clock|out)_pin\s*:\s*true")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.ff = None
        self.sequential_table = False
        self.gating = None
        self.gate_pins = {}

    @property
    def inputs(self):
        return sorted(pin for pin, direction in self.direction.items() if direction == "input")

    @property
    def outputs(self):
        return sorted(pin for pin, direction in self.direction.items() if direction == "output")

    @property
    def kind(self):
        if self.gating:
            return "gate"
        if self.ff:
            return "flop"
        if self.sequential_table:
            return "unsupported"
        if self.outputs and all(pin in self.function for pin in self.outputs):
            if not self.inputs and all(self.function[pin][0] == "const" for pin in self.outputs):
                return "tie"
            return "comb"
        return "macro"


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for found in LIBERTY_TOKEN.finditer(text):
            groups = found.groups()
            if groups[0]:
                name = groups[0]
                cell = Cell(name) if name in wanted and name not in cells else None
                if cell:
                    cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif groups[1]:
                pin = groups[2]
            elif groups[3] and pin:
                cell.direction.setdefault(pin, groups[3])
            elif groups[4] is not None and pin:
                try:
                    cell.function[pin] = parse_expression(groups[4])
                except InputError as error:
                    raise InputError(f"{cell.name} pin {pin}: {error}")
            elif groups[5]:
                cell.ff = {"state": groups[5], "complement": groups[6]}
                pin = None
            elif groups[7] and cell.ff is not None:
                cell.ff[groups[7]] = parse_expression(groups[8])
            elif groups[9]:
                cell.sequential_table = True
            elif groups[10]:
                cell.gating = groups[10]
            elif groups[11] and pin:
                cell.gate_pins[groups[11]] = pin
    for cell in cells.values():
        for pin in list(cell.direction):
            if cell.direction[pin] == "internal":
                del cell.direction[pin]
                cell.function.pop(pin, None)
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.declared = {}
        self.instances = []

    def bits(self, name):
        kind, msb, lsb = self.declared.get(name, ("wire", None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def key(identifier):
    return identifier[1:] if identifier.startswith("\\") else identifier


def read_verilog(path):
    if not os.path.isfile(path):
        raise InputError(f"netlist {path} not found")
    text = open(path).read()
    tokens = []
    for found in VERILOG_TOKEN.finditer(text):
        token = found.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        tokens.append((token, found.start()))

    def line_of(position):
        return text.count("\n", 0, position) + 1

    modules = {}
    index = 0

    def error(message, position):
        raise InputError(f"{path}:{line_of(position)}: {message}")

    def expect(word):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != word:
            where = tokens[index][1] if index < len(tokens) else len(text)
            error(f"expected '{word}'", where)
        index += 1

    def expression():
        nonlocal index
        token, position = tokens[index]
        if token == "{":
            index += 1
            parts = []
            while True:
                parts.append(expression())
                token = tokens[index][0]
                index += 1
                if token == "}":
                    break
                if token != ",":
                    error("expected ',' or '}' in a concatenation", tokens[index - 1][1])
            return ("concat", parts)
        if re.match(r"\d+'", token):
            index += 1
            return ("const", token)
        if token.startswith("\\") or re.match(r"[A-Za-z_]", token):
            index += 1
            name = key(token)
            if tokens[index][0] == "[":
                first = tokens[index + 1][0]
                if tokens[index + 2][0] == "]":
                    index += 3
                    return ("bit", name, int(first))
                if tokens[index + 2][0] == ":" and tokens[index + 4][0] == "]":
                    last = tokens[index + 3][0]
                    index += 5
                    return ("range", name, int(first), int(last))
                error("cannot read a bit select", position)
            return ("name", name)
        error(f"cannot read connection '{token}'", position)

    while index < len(tokens):
        token, position = tokens[index]
        if token != "module":
            error(f"unexpected '{token}' outside a module", position)
        index += 1
        module = Module(key(tokens[index][0]), path)
        index += 1
        if tokens[index][0] == "(":
            index += 1
            while tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    module.ports.append(key(tokens[index][0]))
                index += 1
            index += 1
        expect(";")
        while True:
            token, position = tokens[index]
            if token == "endmodule":
                index += 1
                break
            if token in ("input", "output", "inout", "wire"):
                index += 1
                msb = lsb = None
                if tokens[index][0] == "[":
                    msb, lsb = int(tokens[index + 1][0]), int(tokens[index + 3][0])
                    if tokens[index + 2][0] != ":" or tokens[index + 4][0] != "]":
                        error("cannot read a range", position)
                    index += 5
                while True:
                    name = key(tokens[index][0])
                    previous = module.declared.get(name)
                    if token != "wire" or previous is None:
                        module.declared[name] = (token, msb, lsb)
                    index += 1
                    if tokens[index][0] == ";":
                        index += 1
                        break
                    if tokens[index][0] != ",":
                        error("expected ',' or ';' in a declaration", tokens[index][1])
                    index += 1
                continue
            if token.startswith("\\") or re.match(r"[A-Za-z_]", token):
                master = key(token)
                index += 1
                if tokens[index][0] == "#":
                    error("parameterised instances are not supported", position)
                name = key(tokens[index][0])
                index += 1
                expect("(")
                connections = []
                while tokens[index][0] != ")":
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    if tokens[index][0] != ".":
                        error("only named connections are supported", tokens[index][1])
                    pin = key(tokens[index + 1][0])
                    index += 2
                    expect("(")
                    if tokens[index][0] == ")":
                        connections.append((pin, None))
                    else:
                        connections.append((pin, expression()))
                    expect(")")
                index += 1
                expect(";")
                module.instances.append((master, name, connections, position))
                continue
            error(f"cannot read statement starting '{token}'", position)
        modules[module.name] = module
    return modules, line_of


def expression_bits(module, node):
    kind = node[0]
    if kind == "concat":
        return [bit for part in node[1] for bit in expression_bits(module, part)]
    if kind == "const":
        width, digits = re.match(r"(\d+)'[bB]([01]+)$", node[1]).groups() if re.match(r"\d+'[bB][01]+$", node[1]) \
            else (None, None)
        if digits is None:
            raise InputError(f"{module.path}: constant {node[1]} is not supported")
        digits = digits.rjust(int(width), "0")[-int(width):]
        return ["'" + digit for digit in digits]
    if kind == "name":
        return module.bits(node[1])
    if kind == "bit":
        return [f"{node[1]}[{node[2]}]"]
    step = -1 if node[2] >= node[3] else 1
    return [f"{node[1]}[{i}]" for i in range(node[2], node[3] + step, step)]


# ----------------------------------------------------------------------------
# Scan descriptions
# ----------------------------------------------------------------------------
def read_scan(path):
    if not os.path.isfile(path):
        raise InputError(f"scan description {path} not found")
    chains, excluded = [], {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if line.startswith("  "):
            if fields[0] == "block":
                chains[-1]["elements"].append(("block", fields[1], fields[2], fields[3]))
            elif fields[0].isdigit() and len(fields) == 3:
                chains[-1]["elements"].append(("flop", fields[1], fields[2]))
            else:
                raise InputError(f"{path}:{number}: cannot read chain line")
        elif fields[0] == "chain":
            chains.append({"index": int(fields[1]), "in": fields[3], "out": fields[5], "elements": []})
        elif fields[0] == "excluded":
            excluded[fields[1]] = fields[3]
        elif fields[0] in ("design", "chains", "flops", "end"):
            continue
        else:
            raise InputError(f"{path}:{number}: cannot read line")
    return chains, excluded


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
class Flat:
    def __init__(self):
        self.nets = {}
        self.names = []
        self.cells = []
        self.inputs = []
        self.outputs = []

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = len(self.names)
            self.names.append(name)
        return self.nets[name]


def flatten(modules, top, liberty, hierarchical):
    flat = Flat()
    if top not in modules:
        raise InputError(f"module {top} not found")
    module = modules[top]
    for port in module.ports:
        kind = module.declared.get(port, (None,))[0]
        if kind not in ("input", "output"):
            raise InputError(f"port {port} of {top} has no direction")
        for bit in module.bits(port):
            (flat.inputs if kind == "input" else flat.outputs).append((bit, flat.net(bit)))

    def place(module, prefix, binding):
        def resolve(bit):
            if bit.startswith("'"):
                return bit
            return binding[bit] if bit in binding else flat.net(prefix + bit)

        for master, name, connections, position in module.instances:
            if master in hierarchical:
                block = modules[master]
                inner = {}
                for pin, node in connections:
                    bits = block.bits(pin)
                    outer = expression_bits(module, node) if node else []
                    if outer and len(outer) != len(bits):
                        raise InputError(f"{module.path}: {name}.{pin} has {len(outer)} bits, {master} has {len(bits)}")
                    for inner_bit, outer_bit in zip(bits, outer):
                        inner[inner_bit] = resolve(outer_bit)
                for port in block.ports:
                    for bit in block.bits(port):
                        if bit not in inner:
                            inner[bit] = flat.net(f"{prefix}{name}/{bit}")
                place(block, f"{prefix}{name}/", inner)
                continue
            cell = liberty.get(master)
            if cell is None:
                raise InputError(f"{module.path}: cell {master} of {name} has no Liberty model")
            pins = {}
            for pin, node in connections:
                bits = expression_bits(module, node) if node else []
                if len(bits) <= 1:
                    pins[pin] = resolve(bits[0]) if bits else None
                else:
                    for i, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - i}]"] = resolve(bit)
            flat.cells.append({"name": prefix + name, "master": master, "pins": pins})

    place(module, "", {})
    return flat


def masters_of(modules):
    return {master for module in modules.values() for master, _, _, _ in module.instances}


# ----------------------------------------------------------------------------
# Capture model
# ----------------------------------------------------------------------------
class Builder:
    def __init__(self):
        self.functions = {}
        self.nets = 0
        self.net_names = []
        self.sources = []
        self.nodes = []
        self.observes = []
        self.checks = []

    def new_net(self, name):
        self.net_names.append(name)
        self.nets += 1
        return self.nets - 1

    def function(self, tree, order):
        program = tuple(compile_program(tree, order))
        signature = (len(order), program)
        if signature not in self.functions:
            self.functions[signature] = len(self.functions)
        return self.functions[signature]

    def node(self, tree, order, inputs, output):
        self.nodes.append((self.function(tree, order), output, inputs))
        return len(self.nodes) - 1


def pin_base(pin):
    return pin.split("[")[0]


def build(arguments):
    liberty_files = sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    liberty_files = [path for path in liberty_files if re.search(r"_(LVT|RVT|SLVT)_", path)]
    liberty_files += [os.path.join(arguments.liberty, f"{name}.lib") for name in arguments.macro]
    if not liberty_files:
        raise InputError(f"no Liberty files in {arguments.liberty}")

    modules = {}
    for path in arguments.netlist:
        found, _ = read_verilog(path)
        modules.update(found)
    hierarchical = {name for name in modules if name != arguments.top}
    liberty = read_liberty(liberty_files, masters_of(modules) - hierarchical)
    unknown = sorted(masters_of(modules) - hierarchical - set(liberty))
    if unknown:
        raise InputError(f"cells without a Liberty model: {', '.join(unknown[:5])}")
    for name, cell in liberty.items():
        if cell.kind == "unsupported":
            raise InputError(f"cell {name} is a latch or state table that the model does not cover")

    flat = flatten(modules, arguments.top, liberty, hierarchical)

    # Scan chains of the level and of each hardened block inside it
    chains, excluded = read_scan(arguments.scan)
    scan_flops, chain_lists = set(), []
    block_scans = {}
    for path in arguments.block_scan:
        block_chains, block_excluded = read_scan(path)
        design = open(path).read().split("\ndesign ")[1].split()[0]
        block_scans[design] = (block_chains, block_excluded)
    for chain in chains:
        order = [("port", chain["in"])]
        for element in chain["elements"]:
            if element[0] == "flop":
                scan_flops.add(element[1])
                order.append(("flop", element[1]))
            else:
                _, instance, master, port_in = element
                if master not in block_scans:
                    raise InputError(f"chain {chain['index']} runs through {instance} ({master}), "
                                     f"whose scan description was not given")
                block_chains, block_excluded = block_scans[master]
                inner = next((c for c in block_chains if c["in"] == port_in), None)
                if inner is None:
                    raise InputError(f"{master} has no chain from {port_in}")
                for _, name, _ in inner["elements"]:
                    scan_flops.add(f"{instance}/{name}")
                    order.append(("flop", f"{instance}/{name}"))
                for name in block_excluded:
                    excluded[f"{instance}/{name}"] = block_excluded[name]
        order.append(("port", chain["out"]))
        chain_lists.append(order)

    # Connectivity
    driver, readers = {}, defaultdict(list)
    port_input = {net: bit for bit, net in flat.inputs}
    port_output = defaultdict(list)
    for bit, net in flat.outputs:
        port_output[net].append(bit)
    for index, cell in enumerate(flat.cells):
        model = liberty[cell["master"]]
        for pin, net in cell["pins"].items():
            if net is None or isinstance(net, str):
                if isinstance(net, str) and model.direction.get(pin_base(pin)) == "output":
                    raise InputError(f"{cell['name']}.{pin} drives a constant")
                continue
            direction = model.direction.get(pin_base(pin))
            if direction is None:
                raise InputError(f"{cell['name']}: {cell['master']} has no pin {pin}")
            if direction == "output":
                if net in driver or net in port_input:
                    raise InputError(f"net {flat.names[net]} has two drivers")
                driver[net] = (index, pin)
            else:
                readers[net].append((index, pin))

    cells_by_name = {cell["name"]: index for index, cell in enumerate(flat.cells)}
    flops = [i for i, cell in enumerate(flat.cells) if liberty[cell["master"]].kind == "flop"]
    for i in flops:
        name = flat.cells[i]["name"]
        if name not in scan_flops and name not in excluded:
            raise InputError(f"flop {name} is in no chain and not listed as left out")
    for name in list(scan_flops) + list(excluded):
        if name not in cells_by_name:
            raise InputError(f"scan description names {name}, which the netlist lacks")

    # Clock network: forward from the clock ports
    clock_ports = set(arguments.pulse) | set(arguments.quiet)
    clock_nets, clock_cells = set(), set()
    frontier = [net for bit, net in flat.inputs if bit in clock_ports]
    missing = clock_ports - {bit for bit, _ in flat.inputs}
    if missing:
        raise InputError(f"clock ports not found: {', '.join(sorted(missing))}")
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net in port_output:
            raise InputError(f"clock net {flat.names[net]} reaches output port {port_output[net][0]}")
        for index, pin in readers[net]:
            cell = flat.cells[index]
            model = liberty[cell["master"]]
            kind = model.kind
            if kind == "comb":
                clock_cells.add(index)
                frontier += [n for p, n in cell["pins"].items()
                             if model.direction.get(pin_base(p)) == "output" and isinstance(n, int)]
            elif kind == "gate" and pin == model.gate_pins.get("clock"):
                clock_cells.add(index)
                out = cell["pins"].get(model.gate_pins["out"])
                if out is not None:
                    frontier.append(out)
            elif kind == "flop" and pin in variables(model.ff["clocked_on"]):
                continue
            elif kind == "macro" and pin.lower().startswith("clk"):
                continue
            else:
                raise InputError(f"clock net {flat.names[net]} reaches data pin {cell['name']}.{pin}")

    own = (lambda name: "/" not in name) if arguments.own_only else (lambda name: True)
    builder = Builder()
    data_net, phase_net = {}, {}

    def data(net):
        if isinstance(net, str):
            raise InputError("constant connections are not supported")
        if net in clock_nets:
            raise InputError(f"clock net {flat.names[net]} used as data")
        if net not in data_net:
            data_net[net] = builder.new_net(flat.names[net])
        return data_net[net]

    def phase(net, when):
        if net not in clock_nets:
            raise InputError(f"net {flat.names[net]} is not a clock")
        if net not in phase_net:
            phase_net[net] = (builder.new_net(flat.names[net] + "@0"), builder.new_net(flat.names[net] + "@1"))
        return phase_net[net][when]

    # Ports
    for bit, net in flat.inputs:
        if net in clock_nets:
            builder.sources.append((phase(net, 0), "c0"))
            builder.sources.append((phase(net, 1), "c1" if bit in arguments.pulse else "c0"))
        elif bit in arguments.constrain:
            builder.sources.append((data(net), "c" + arguments.constrain[bit]))
        else:
            builder.sources.append((data(net), "in"))
    for bit, net in flat.outputs:
        builder.observes.append((data(net), "po"))

    faults = []
    left_out = defaultdict(int)

    def add_fault(cell, pin, site, value):
        faults.append({"cell": cell["name"], "master": cell["master"], "pin": pin, "value": value,
                       "site": site})
        return len(faults) - 1

    stem_of = {}
    pin_fault = {}
    buf = ("var", "a")

    for index, cell in enumerate(flat.cells):
        model = liberty[cell["master"]]
        kind = model.kind
        pins = cell["pins"]
        counted = own(cell["name"])

        def dangling(pin):
            return builder.new_net(f"{cell['name']}/{pin}")

        if kind == "tie":
            for pin in model.outputs:
                if pins.get(pin) is not None:
                    builder.sources.append((data(pins[pin]), f"c{model.function[pin][1]}"))
            left_out["tie cells"] += counted
            continue

        if kind == "macro":
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = model.direction.get(pin_base(pin))
                if direction == "output":
                    builder.sources.append((data(net), "xsram"))
                elif net in clock_nets:
                    continue
                else:
                    observer = builder.new_net(f"{cell['name']}/{pin}")
                    builder.node(buf, ["a"], [data(net)], observer)
                    builder.observes.append((observer, "sram"))
            left_out["macro pins"] += counted * len(pins)
            continue

        if index in clock_cells and kind == "comb":
            for pin in model.outputs:
                out = pins.get(pin)
                if out is None:
                    continue
                for when in (0, 1):
                    inputs = [phase(pins[p], when) if pins[p] in clock_nets else data(pins[p]) for p in model.inputs]
                    builder.node(model.function[pin], model.inputs, inputs, phase(out, when))
            left_out["clock network cells"] += counted
            left_out["clock network pin faults"] += counted * 2 * len(pins)
            continue

        if kind == "gate":
            enable, test = model.gate_pins.get("enable"), model.gate_pins.get("test")
            clock, out = model.gate_pins["clock"], model.gate_pins["out"]
            order = [enable] + ([test] if test else [])
            tree = ("or", ("var", enable), ("var", test)) if test else ("var", enable)
            enable_net = builder.new_net(f"{cell['name']}/enable")
            node = builder.node(tree, order, [data(pins[p]) for p in order], enable_net)
            for when in (0, 1):
                if pins.get(out) is not None:
                    builder.node(("and", ("var", "c"), ("var", "e")), ["c", "e"],
                                 [phase(pins[clock], when), enable_net], phase(pins[out], when))
            builder.checks.append(phase(pins[clock], 0))
            if counted:
                for k, pin in enumerate(order):
                    for value in (0, 1):
                        pin_fault[(index, pin, value)] = add_fault(cell, pin, ("pin", [(node, k)]), value)
            left_out["clock gate CLK and GCLK pin faults"] += counted * 4
            continue

        if kind == "flop":
            ff = model.ff
            state_kind = "state" if cell["name"] in scan_flops else "xflop"
            state = builder.new_net(f"{cell['name']}/{ff['state']}")
            builder.sources.append((state, state_kind))
            mapping = {ff["state"]: ("var", "s"), ff["complement"]: ("not", ("var", "s"))}
            for pin in model.outputs:
                out = pins.get(pin)
                target = data(out) if out is not None else dangling(pin)
                builder.node(substitute(model.function[pin], mapping), ["s"], [state], target)
                if counted:
                    for value in (0, 1):
                        stem_of[(index, pin, value)] = add_fault(cell, pin, ("net", target), value)
            clock_pins = variables(ff["clocked_on"])
            if len(clock_pins) != 1:
                raise InputError(f"{cell['master']}: clock expression with several pins")
            clock = next(iter(clock_pins))
            if pins.get(clock) is None or pins[clock] not in clock_nets:
                raise InputError(f"flop {cell['name']} has no clock from a clock port")
            if state_kind == "state":
                if "clear" in ff or "preset" in ff:
                    raise InputError(f"scan flop {cell['name']} has an asynchronous clear or preset")
                next_state = substitute(ff["next_state"], mapping)
                data_pins = sorted(variables(next_state) - {"s"})
                order = data_pins + ["c0", "c1", "s"]
                edge = ("and", ("not", substitute(ff["clocked_on"], {clock: ("var", "c0")})),
                        substitute(ff["clocked_on"], {clock: ("var", "c1")}))
                tree = ("or", ("and", edge, next_state), ("and", ("not", edge), ("var", "s")))
                captured = builder.new_net(f"{cell['name']}/captured")
                inputs = [data(pins[p]) for p in data_pins] + [phase(pins[clock], 0), phase(pins[clock], 1), state]
                node = builder.node(tree, order, inputs, captured)
                builder.observes.append((captured, "capture"))
                check = builder.new_net(f"{cell['name']}/clock_before")
                builder.node(substitute(ff["clocked_on"], {clock: ("var", "c")}), ["c"], [phase(pins[clock], 0)],
                             check)
                builder.checks.append(check)
                if counted and "D" in data_pins:
                    for value in (0, 1):
                        pin_fault[(index, "D", value)] = add_fault(cell, "D", ("pin", [(node, data_pins.index("D"))]),
                                                                   value)
                left_out["flop CLK, SE and SI pin faults"] += counted * 2 * (len(model.inputs) - 1)
            else:
                if pins.get("D") is not None:
                    observer = builder.new_net(f"{cell['name']}/D_seen")
                    node = builder.node(buf, ["a"], [data(pins["D"])], observer)
                    builder.observes.append((observer, "xflop"))
                    if counted:
                        for value in (0, 1):
                            pin_fault[(index, "D", value)] = add_fault(cell, "D", ("pin", [(node, 0)]), value)
                left_out["left-out flop CLK, set and reset pin faults"] += counted * 2 * (len(model.inputs) - 1)
            continue

        # Data logic
        outputs = []
        for pin in model.outputs:
            out = pins.get(pin)
            target = data(out) if out is not None else dangling(pin)
            missing_inputs = [p for p in model.inputs if pins.get(p) is None]
            if missing_inputs:
                raise InputError(f"{cell['name']}.{missing_inputs[0]} is not connected")
            node = builder.node(model.function[pin], model.inputs, [data(pins[p]) for p in model.inputs], target)
            outputs.append(node)
            if counted:
                for value in (0, 1):
                    stem_of[(index, pin, value)] = add_fault(cell, pin, ("net", target), value)
        if counted:
            for k, pin in enumerate(model.inputs):
                for value in (0, 1):
                    pin_fault[(index, pin, value)] = add_fault(cell, pin, ("pin", [(n, k) for n in outputs]), value)

    # Undriven data nets become X
    driven = {net for net, _ in builder.sources} | {output for _, output, _ in builder.nodes}
    undriven = [net for net in range(builder.nets) if net not in driven]
    for net in undriven:
        builder.sources.append((net, "undriven"))

    # Equivalent faults
    parent = list(range(len(faults)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    for index, cell in enumerate(flat.cells):
        model = liberty[cell["master"]]
        if model.kind != "comb" or index in clock_cells or len(model.outputs) != 1:
            continue
        out = model.outputs[0]
        tree = model.function[out]
        for pin in model.inputs:
            for value in (0, 1):
                if (index, pin, value) not in pin_fault:
                    continue
                others = [p for p in model.inputs if p != pin]
                results = set()
                for combination in range(1 << len(others)):
                    values = {p: (combination >> j) & 1 for j, p in enumerate(others)}
                    values[pin] = value
                    results.add(evaluate(tree, values))
                if len(results) == 1 and (index, out, results.pop()) in stem_of:
                    union(pin_fault[(index, pin, value)], stem_of[(index, out, evaluate(tree, values))])
    for net, sinks in readers.items():
        if len(sinks) != 1 or net in port_output or net not in driver:
            continue
        source_cell, source_pin = driver[net]
        sink_cell, sink_pin = sinks[0]
        for value in (0, 1):
            if (source_cell, source_pin, value) in stem_of and (sink_cell, sink_pin, value) in pin_fault:
                union(stem_of[(source_cell, source_pin, value)], pin_fault[(sink_cell, sink_pin, value)])

    # Serial scan path: buffers and inverters between chain elements
    chain_faults = set()
    for order in chain_lists:
        for element in order[1:]:
            if element[0] == "flop":
                cell = flat.cells[cells_by_name[element[1]]]
                net = cell["pins"].get("SI")
            else:
                net = next((n for b, n in flat.outputs if b == element[1]), None)
            while net is not None and net in driver:
                index, pin = driver[net]
                cell = flat.cells[index]
                model = liberty[cell["master"]]
                if model.kind == "flop":
                    for value in (0, 1):
                        if (index, pin, value) in stem_of:
                            chain_faults.add(stem_of[(index, pin, value)])
                    break
                if model.kind != "comb" or len(model.inputs) != 1 or index in clock_cells:
                    break
                for value in (0, 1):
                    for found in (stem_of.get((index, pin, value)), pin_fault.get((index, model.inputs[0], value))):
                        if found is not None:
                            chain_faults.add(found)
                net = cell["pins"][model.inputs[0]]

    # Files for the engine and the report
    representatives = sorted({find(i) for i in range(len(faults))})
    os.makedirs(arguments.out, exist_ok=True)
    model_path = os.path.join(arguments.out, "model.txt")
    with open(model_path, "w") as handle:
        handle.write(f"# Generated by {GENERATOR} for {arguments.top}\n")
        functions = sorted(builder.functions.items(), key=lambda item: item[1])
        handle.write(f"functions {len(functions)}\n")
        for (inputs, program), _ in functions:
            handle.write(f"{inputs} {len(program)} {' '.join(map(str, program))}\n")
        handle.write(f"nets {builder.nets}\n")
        handle.write(f"sources {len(builder.sources)}\n")
        for net, kind in builder.sources:
            handle.write(f"{net} {kind}\n")
        handle.write(f"nodes {len(builder.nodes)}\n")
        for function, output, inputs in builder.nodes:
            handle.write(f"{function} {output} {len(inputs)} {' '.join(map(str, inputs))}\n")
        handle.write(f"observes {len(builder.observes)}\n")
        for net, kind in builder.observes:
            handle.write(f"{net} {kind}\n")
        handle.write(f"checks {len(builder.checks)}\n")
        for net in builder.checks:
            handle.write(f"{net}\n")
        handle.write(f"faults {len(representatives)}\n")
        for i in representatives:
            site = faults[i]["site"]
            if site[0] == "net":
                handle.write(f"{i} net {faults[i]['value']} {site[1]}\n")
            else:
                sites = " ".join(f"{node} {k}" for node, k in site[1])
                handle.write(f"{i} pin {faults[i]['value']} {len(site[1])} {sites}\n")
        handle.write("end\n")

    with open(os.path.join(arguments.out, "faults.tsv"), "w") as handle:
        handle.write(f"# Generated by {GENERATOR} for {arguments.top}: index, class, chain path, cell, master, "
                     f"pin, stuck value\n")
        for i, fault in enumerate(faults):
            handle.write(f"{i}\t{find(i)}\t{int(i in chain_faults)}\t{fault['cell']}\t{fault['master']}\t"
                         f"{fault['pin']}\t{fault['value']}\n")
    with open(os.path.join(arguments.out, "nets.tsv"), "w") as handle:
        handle.write(f"# Generated by {GENERATOR} for {arguments.top}: model net and its netlist name\n")
        for i, name in enumerate(builder.net_names):
            handle.write(f"{i}\t{name}\n")
    summary = {
        "design": arguments.top,
        "cells": len(flat.cells),
        "own cells": sum(own(cell["name"]) for cell in flat.cells),
        "scan flops": len(scan_flops),
        "left-out flops": len(excluded),
        "faults": len(faults),
        "classes": len(representatives),
        "chain path faults": len(chain_faults),
        "undriven nets": len(undriven),
        "clock nets": len(clock_nets),
        "left out": dict(left_out),
        "pulse": arguments.pulse,
        "quiet": arguments.quiet,
        "constrain": arguments.constrain,
        "model nets": builder.nets,
        "model nodes": len(builder.nodes),
    }
    with open(os.path.join(arguments.out, "model.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"model {arguments.top}: {len(flat.cells)} cells ({summary['own cells']} own), {len(scan_flops)} scan "
          f"flops, {len(excluded)} left out, {len(faults)} faults in {len(representatives)} classes, "
          f"{len(chain_faults)} on the serial scan path, {len(undriven)} undriven nets")
    for name, count in sorted(left_out.items()):
        print(f"  left out: {name} {count}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
CLASSES = [
    ("detected", "detected by capture patterns"),
    ("chain", "detected by the chain flush (serial scan path)"),
    ("tied", "untestable, never activated under the capture settings"),
    ("untestable", "untestable, activated but never observed"),
    ("xflop", "blocked by left-out flops (X)"),
    ("sram", "exposed only at the SRAMs (black boxes)"),
    ("aborted", "aborted (SAT time-out)"),
    ("unverified", "SAT pattern that did not detect in simulation"),
    ("undetected", "undetected, not tried"),
]


def read_table(path):
    rows = []
    for line in open(path):
        if not line.startswith("#"):
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def report(arguments):
    summary = json.load(open(os.path.join(arguments.out, "model.json")))
    faults = read_table(os.path.join(arguments.out, "faults.tsv"))
    names = {int(row[0]): row[1] for row in read_table(os.path.join(arguments.out, "nets.tsv"))}
    result = {}
    statistics = {}
    patterns = random_patterns = 0
    with open(os.path.join(arguments.out, "engine.txt")) as handle:
        lines = iter(handle)
        for line in lines:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "free_sources":
                for _ in range(int(fields[1])):
                    next(lines)
            elif fields[0] == "patterns":
                patterns, random_patterns = int(fields[1]), int(fields[3])
                for _ in range(patterns):
                    next(lines)
            elif fields[0] == "faults":
                for _ in range(int(fields[1])):
                    row = next(lines).split()
                    result[int(row[0])] = row[1:]
            elif fields[0] == "statistics":
                statistics = dict(zip(fields[1::2], fields[2::2]))
    chain_class = {int(row[1]) for row in faults if row[2] == "1"}
    classes = {int(row[1]) for row in faults}
    missing = classes - set(result)
    if missing:
        raise InputError(f"engine result lacks {len(missing)} fault classes")

    def status(representative):
        value = result[representative][0]
        if value != "detected" and representative in chain_class:
            return "chain"
        if value == "untestable" and result[representative][4] == "tied":
            return "tied"
        return value

    counts = {"faults": defaultdict(int), "classes": defaultdict(int)}
    with open(os.path.join(arguments.out, "status.tsv"), "w") as handle:
        handle.write(f"# Generated by {GENERATOR} report: index, status, pattern, observed net, good value, cell, "
                     f"pin, stuck value\n")
        for row in faults:
            representative = int(row[1])
            value = status(representative)
            counts["faults"][value] += 1
            _, pattern, observed, good, _ = result[representative]
            observed_name = names.get(int(observed), "-") if observed != "-1" else "-"
            handle.write(f"{row[0]}\t{value}\t{pattern}\t{observed_name}\t{good}\t{row[3]}\t{row[5]}\t{row[6]}\n")
    for representative in classes:
        counts["classes"][status(representative)] += 1

    lines = [f"Stuck-at faults of {summary['design']} (generated by {GENERATOR} report)", ""]
    lines.append(f"{'Class':<58}{'Faults':>10}{'Collapsed':>12}")
    for name, text in CLASSES:
        lines.append(f"{text:<58}{counts['faults'][name]:>10}{counts['classes'][name]:>12}")
    total = {kind: sum(counts[kind].values()) for kind in counts}
    lines.append(f"{'total':<58}{total['faults']:>10}{total['classes']:>12}")
    lines.append("")
    figures = {}
    for kind in ("faults", "classes"):
        detected = counts[kind]["detected"] + counts[kind]["chain"]
        untestable = counts[kind]["untestable"] + counts[kind]["tied"]
        figures[kind] = (100.0 * detected / max(1, total[kind]),
                         100.0 * detected / max(1, total[kind] - untestable))
    lines.append(f"{'fault coverage, detected / total':<58}{figures['faults'][0]:>9.2f}%{figures['classes'][0]:>11.2f}%")
    lines.append(f"{'test coverage, detected / (total - untestable)':<58}{figures['faults'][1]:>9.2f}%"
                 f"{figures['classes'][1]:>11.2f}%")
    lines.append("")
    lines.append(f"patterns                 {patterns} ({random_patterns} random, {patterns - random_patterns} from SAT)")
    lines.append(f"random patterns tried    {statistics.get('random_patterns_simulated', '?')}")
    lines.append(f"SAT calls                {statistics.get('sat_calls', '?')}")
    if statistics.get("blocking_check") == "1":
        lines.append(f"solver calls settled by constant propagation  {statistics.get('blocked_calls', '?')}")
    elif statistics.get("blocking_check") == "0":
        lines.append("constant propagation     off")
    lines.append(f"engine time              {float(statistics.get('seconds', 0)):.1f} s on "
                 f"{statistics.get('threads', '?')} threads")
    lines.append(f"cells                    {summary['cells']} ({summary['own cells']} in the fault list's scope)")
    lines.append(f"scan flops               {summary['scan flops']}, left out {summary['left-out flops']} (X)")
    lines.append(f"undriven nets            {summary['undriven nets']}")
    for name, count in sorted(summary["left out"].items()):
        lines.append(f"left out                 {name} {count}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    # A time-out or an unconfirmed pattern leaves the fault undecided
    undecided = sum(counts["faults"][name] for name in ("aborted", "unverified", "undetected"))
    print(f"report: {'FAIL' if undecided else 'PASS'}, {undecided} faults undecided")
    return 1 if undecided else 0


def compare(arguments):
    expected = {}
    for row in read_table(arguments.expected):
        expected[(row[0], row[1], row[2])] = row[3]
    mismatches = 0
    for row in read_table(os.path.join(arguments.out, "status.tsv")):
        fault = (row[5], row[6], row[7])
        want = expected.pop(fault, "detected")
        if row[1] != want:
            print(f"self-test: {' '.join(fault)} is {row[1]}, expected {want}")
            mismatches += 1
    for fault in expected:
        print(f"self-test: expected fault {' '.join(fault)} is not in the fault list")
        mismatches += 1
    print(f"self-test: {'pass' if not mismatches else 'FAIL'}, {mismatches} faults in another class than expected")
    return 1 if mismatches else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def constraint(text):
    name, _, value = text.partition("=")
    if value not in ("0", "1"):
        raise argparse.ArgumentTypeError(f"constraint {text} is not NAME=0 or NAME=1")
    return name, value


def main():
    parser = argparse.ArgumentParser(description="Full-scan capture model and stuck-at fault list")
    commands = parser.add_subparsers(dest="command", required=True)
    model = commands.add_parser("build")
    model.add_argument("--netlist", action="append", required=True)
    model.add_argument("--top", required=True)
    model.add_argument("--scan", required=True)
    model.add_argument("--block-scan", action="append", default=[])
    model.add_argument("--liberty", required=True)
    model.add_argument("--macro", action="append", default=[])
    model.add_argument("--pulse", action="append", default=[])
    model.add_argument("--quiet", action="append", default=[])
    model.add_argument("--constrain", action="append", type=constraint, default=[])
    model.add_argument("--own-only", action="store_true")
    model.add_argument("--out", required=True)
    summary = commands.add_parser("report")
    summary.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--out", required=True)
    check.add_argument("--expected", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "build":
            arguments.constrain = dict(arguments.constrain)
            build(arguments)
            return 0
        if arguments.command == "compare":
            return compare(arguments)
        return report(arguments)
    except InputError as error:
        fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
