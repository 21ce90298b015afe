#!/usr/bin/env python3
# ============================================================================
# slvt_share.py    Threshold flavour count of a mapped netlist
# ============================================================================

import argparse
import re
import sys
import tempfile
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")

# Fill, tap and decap cells carry no logic, and counting them would let
# filler lower the share, so they are listed but left out of the total.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP)")

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0",
                "supply1", "assign", "parameter", "localparam", "defparam")
INSTANCE = re.compile(
    r"^(?P<master>[A-Za-z_]\w*)\s*(?:#\s*\(.*\))?\s*"
    r"(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(.*\)$", re.S)
MODULE = re.compile(r"^module\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\b", re.S)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def read_modules(path):
    """Instance masters of each module, with every statement accounted for."""
    with open(path) as handle:
        text = strip_comments(handle.read())

    modules = {}
    current = None
    for raw in text.split(";"):
        statement = " ".join(raw.split())
        while statement.startswith("endmodule"):
            if current is None:
                raise NetlistError("endmodule outside a module")
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue

        found = MODULE.match(statement)
        if found:
            if current is not None:
                raise NetlistError(f"module {found['name']} inside module {current}")
            current = found["name"]
            modules[current] = Counter()
            continue
        if current is None:
            raise NetlistError(f"statement outside a module: {statement[:80]}")
        if statement.split()[0].split("[")[0] in DECLARATIONS:
            continue

        found = INSTANCE.match(statement)
        if not found:
            raise NetlistError(f"unparsed statement in {current}: {statement[:80]}")
        modules[current][found["master"]] += 1

    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError("no module found")
    return modules


def flatten(modules, top):
    """Leaf masters under top, each instance of a netlist module expanded."""
    cache = {}

    def leaves(name, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        if name not in cache:
            total = Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, leaf_count in leaves(master, path + [name]).items():
                        total[leaf] += count * leaf_count
                else:
                    total[master] += count
            cache[name] = total
        return cache[name]

    return leaves(top, [])


def pick_top(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"top module {requested} is not in the netlist")
        return requested
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"top module is ambiguous ({', '.join(tops) or 'none'}): give --top")
    return tops[0]


# ----------------------------------------------------------------------------
# Count and report
# ----------------------------------------------------------------------------
def check(paths, top, limit):
    path = " ".join(paths)
    try:
        modules = {}
        # A black-box stub of a block gives way to the block's own netlist.
        for netlist in paths:
            for name, counts in read_modules(netlist).items():
                if sum(counts.values()) >= sum(modules.get(name, Counter()).values()):
                    modules[name] = counts
        top = pick_top(modules, top)
        leaves = flatten(modules, top)
    except (OSError, NetlistError) as error:
        print(f"slvt_share: FAIL ({path}: {error})")
        return 1

    by_flavour = Counter()
    physical = Counter()
    others = Counter()
    for master, count in leaves.items():
        found = CELL_NAME.match(master)
        if not found:
            others[master] += count
        elif PHYSICAL_ONLY.match(found["base"]):
            physical[FLAVOURS[found["flavour"]]] += count
        else:
            by_flavour[FLAVOURS[found["flavour"]]] += count

    counted = sum(by_flavour.values())
    print(f"Netlist {path}, top module {top}, each block netlist counted once per instance")
    print()
    print("Flavour      Cells    Share")
    for flavour in FLAVOURS.values():
        share = 100.0 * by_flavour[flavour] / counted if counted else 0.0
        print(f"{flavour:<8} {by_flavour[flavour]:>9}  {share:6.2f}%")
    print(f"{'Counted':<8} {counted:>9}")
    print()
    print(f"Fill, tap and decap cells are not counted: {sum(physical.values())} "
          f"({', '.join(f'{k} {v}' for k, v in sorted(physical.items())) or 'none'})")
    if others:
        listed = ", ".join(f"{master} x{count}" for master, count in sorted(others.items()))
        print(f"Macros and blocks are not counted: {listed}")

    if counted == 0:
        print("slvt_share: FAIL (no kit standard cells found)")
        return 1
    share = 100.0 * by_flavour["SLVT"] / counted
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"SLVT share {share:.2f}% of {counted} cells, limit {limit:.2f}% (the specification's)")
    print(f"slvt_share: {verdict}")
    return 0 if verdict == "PASS" else 1


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Two SLVT cells of five, plus fill that must not dilute the share (40%).
SELF_TEST_NETLIST = """
module leaf(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_SL u_inverter (.A(a), .Y(y));
endmodule
module top(a, y);
  input a;
  output y;
  wire [1:0] n;
  leaf u_leaf_0 (.a(a), .y(n[0]));
  leaf u_leaf_1 (.a(n[0]), .y(n[1]));
  BUFx2_ASAP7_75t_R \\u_buffer[0] (.A(n[1]), .Y(y));
  NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(n[0]), .Y());
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(a), .D(n[1]), .QN());
  FILLER_ASAP7_75t_R FILLER_0 ();
  FILLER_ASAP7_75t_R FILLER_1 ();
  TAPCELL_ASAP7_75t_R TAP_0 ();
  fakeram_256x128 u_ram (.clk(a));
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a mapped ASAP7 netlist")
    parser.add_argument("netlist", nargs="*",
                        help="mapped netlist, and the netlists of hardened blocks to count inside it")
    parser.add_argument("--top", help="top module (default: the one no other module uses)")
    parser.add_argument("--limit", type=float, default=35.0,
                        help="SLVT share limit in percent (default: the specification's 35)")
    parser.add_argument("--self-test", action="store_true",
                        help="run on a built-in netlist with 40%% SLVT, which must fail")
    arguments = parser.parse_args()

    if arguments.self_test:
        with tempfile.NamedTemporaryFile("w", suffix=".v", prefix="slvt_self_test_") as handle:
            handle.write(SELF_TEST_NETLIST)
            handle.flush()
            return check([handle.name], None, arguments.limit)
    if not arguments.netlist:
        parser.print_usage()
        print("slvt_share: FAIL (no netlist given)")
        return 2
    return check(arguments.netlist, arguments.top, arguments.limit)


if __name__ == "__main__":
    sys.exit(main())
