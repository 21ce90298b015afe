#!/usr/bin/env python3
# ############################################################################
# mutant_miter.py    Original and mutant instances for a miter
# ############################################################################

import argparse
import json
import re

FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$aldff", "$ff", "$dlatch")


def module_of(path, name):
    with open(path) as file:
        return json.load(file)["modules"][name]


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


# Clock port of each flop-driven wire, read before the tick map
def register_clocks(module, inputs):
    clock_ports = {module["ports"][name]["bits"][0]: name for name in inputs
                   if len(module["ports"][name]["bits"]) == 1}
    clock_of_bit = {}
    for cell in module["cells"].values():
        if cell["type"] not in FLOPS:
            continue
        if cell["type"] != "$dff" or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise SystemExit(f"{cell['type']} flops are outside the tick model")
        clock = cell["connections"]["CLK"][0]
        if clock not in clock_ports:
            raise SystemExit("a flop is clocked by an internal net")
        for bit in cell["connections"]["Q"]:
            clock_of_bit[bit] = clock_ports[clock]
    clocks = {}
    for name, net in module["netnames"].items():
        found = {clock_of_bit.get(bit) for bit in net["bits"]}
        if len(found) == 1 and None not in found:
            clocks[name] = found.pop()
    return clocks, len(clock_of_bit)


# Registers cut by expose: output NAME from the flops, input NAME.i to the
# readers
def registers(module, clocks, flop_bits):
    found = {}
    for name, port in module["ports"].items():
        if port["direction"] != "input" or not name.endswith(".i"):
            continue
        register = name[:-2]
        if register not in clocks:
            raise SystemExit(f"{register} is not driven by flops of one clock")
        found[register] = (len(port["bits"]), clocks[register])
    if sum(width for width, _ in found.values()) != flop_bits:
        raise SystemExit("some flop bits were not cut")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--ports", required=True)
parser.add_argument("--gold", required=True)
parser.add_argument("--gate", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--qualified", nargs="*", default=[],
                    help="outputs that the proof file compares itself, in the steps where they are read")
parser.add_argument("--equal-state", nargs="*", default=None, metavar="EXCEPT",
                    help="also assert that every register but the ones named is equal in both copies, "
                         "as the invariant for an induction engine")
parser.add_argument("--signals", action="store_true",
                    help="the copies keep their clocked flops and latches (sby multiclock), with every "
                         "register exposed as an output; both start from one state")
arguments = parser.parse_args()


# Signals model: every flop and latch output exposed by 'expose -dff'. Both
# copies are assumed equal in the first step, and every register but the
# ones named in --equal-state is asserted equal in every step.
def signals_miter():
    original = module_of(arguments.ports, "gold")
    gold = module_of(arguments.gold, "gold")
    gate = module_of(arguments.gate, "gate")
    inputs = [name for name, port in original["ports"].items() if port["direction"] == "input"]
    outputs = [name for name, port in original["ports"].items() if port["direction"] == "output"]
    exposed = {name: len(port["bits"]) for name, port in gold["ports"].items() if port["direction"] == "output"}
    if {name: len(port["bits"]) for name, port in gate["ports"].items() if port["direction"] == "output"} != exposed:
        raise SystemExit("the original and the mutant have different registers")
    registers = [name for name in exposed if name not in outputs]
    differ = arguments.equal_state or []
    for name in differ + arguments.qualified:
        if name not in exposed:
            raise SystemExit(f"{name} is not a register or output")
    lines = []
    connections = {"gold": [], "gate": []}
    for name in inputs:
        for side in connections:
            connections[side].append(f".{escaped(name)}({escaped(name)})")
    for name, width in exposed.items():
        for side in connections:
            lines.append(f"  wire [{width - 1}:0] {side}_{plain(name)};")
            connections[side].append(f".{escaped(name)}({side}_{plain(name)})")
    for side in connections:
        lines.append(f"  {side} u_{side} (")
        lines.append("    " + ",\n    ".join(connections[side]))
        lines.append("  );")
    lines.append("  always @* begin")
    lines.append("    if ($initstate) begin")
    for name in exposed:
        lines.append(f"      assume (gold_{plain(name)} == gate_{plain(name)});")
    lines.append("    end")
    for name in exposed:
        if name not in differ and name not in arguments.qualified:
            lines.append(f"    assert (gold_{plain(name)} == gate_{plain(name)});")
    lines.append("  end")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{len(inputs)} inputs, {len(outputs)} outputs, {len(registers)} registers exposed")


if arguments.signals:
    signals_miter()
    raise SystemExit(0)

original = module_of(arguments.ports, "gold")
gold = module_of(arguments.gold, "gold")
gate = module_of(arguments.gate, "gate")

inputs = [name for name, port in original["ports"].items() if port["direction"] == "input"]
outputs = [name for name, port in original["ports"].items() if port["direction"] == "output"]
for name in arguments.qualified:
    if name not in outputs:
        raise SystemExit(f"{name} is not an output")
clocks, flop_bits = register_clocks(original, inputs)
state = registers(gold, clocks, flop_bits)
if registers(gate, clocks, flop_bits) != state:
    raise SystemExit("the original and the mutant have different registers")
observed = [name for name, port in gold["ports"].items()
            if port["direction"] == "output" and name not in outputs and name not in state]

lines = []

# Power-up state, shared by both copies until the first edge of its clock
for clock in sorted({clock for _, clock in state.values()}):
    lines.append(f"  reg fresh_{clock} = 1'b1;")
    lines.append(f"  always @($global_clock) if ({clock}) fresh_{clock} <= 1'b0;")
for register, (width, clock) in state.items():
    lines.append(f"  (* anyconst *) reg [{width - 1}:0] start_{plain(register)};")

connections = {"gold": [], "gate": []}
for name in inputs:
    for side in connections:
        connections[side].append(f".{escaped(name)}({escaped(name)})")
for register, (width, clock) in state.items():
    for side in connections:
        value = f"{side}_{plain(register)}"
        lines.append(f"  wire [{width - 1}:0] {value}_flop;")
        lines.append(f"  wire [{width - 1}:0] {value} = fresh_{clock} ? start_{plain(register)} : {value}_flop;")
        connections[side].append(f".{escaped(register)}({value}_flop)")
        connections[side].append(f".{escaped(register + '.i')}({value})")
for name in outputs + observed:
    if name in state:
        continue
    width = len(gold["ports"][name]["bits"])
    for side in connections:
        lines.append(f"  wire [{width - 1}:0] {side}_{plain(name)};")
        connections[side].append(f".{escaped(name)}({side}_{plain(name)})")

for side in connections:
    lines.append(f"  {side} u_{side} (")
    lines.append("    " + ",\n    ".join(connections[side]))
    lines.append("  );")

# Every output in every step
lines.append("  always @* begin")
for name in outputs:
    if name not in arguments.qualified:
        lines.append(f"    assert (gold_{plain(name)} == gate_{plain(name)});")
if arguments.equal_state is not None:
    for name in arguments.equal_state:
        if name not in state:
            raise SystemExit(f"{name} is not a register")
    for register in state:
        if register not in arguments.equal_state:
            lines.append(f"    assert (gold_{plain(register)} == gate_{plain(register)});")
lines.append("  end")

with open(arguments.output, "w") as file:
    file.write("\n".join(lines) + "\n")

print(f"{len(inputs)} inputs, {len(outputs)} outputs, {flop_bits} register bits")
