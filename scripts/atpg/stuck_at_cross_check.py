#!/usr/bin/env python3
# ============================================================================
# stuck_at_cross_check.py    Detected faults replayed on the netlist in Icarus
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stuck_at_model  # noqa: E402

GENERATOR = "scripts/atpg/stuck_at_cross_check.py"
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL)\b")
FLOP_DELAY_NS = 0.01


def fail(message):
    print(f"stuck_at_cross_check: FAIL ({message})")
    sys.exit(1)


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def read_run(run):
    names = {int(row[0]): row[1] for row in stuck_at_model.read_table(os.path.join(run, "nets.tsv"))}
    status = stuck_at_model.read_table(os.path.join(run, "status.tsv"))
    with open(os.path.join(run, "engine.txt")) as handle:
        lines = iter(handle)
        free, patterns = [], []
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "free_sources":
                free = [names[int(next(lines))] for _ in range(int(fields[1]))]
            elif fields and fields[0] == "patterns":
                patterns = [next(lines).strip() for _ in range(int(fields[1]))]
                break
    return status, free, patterns


def instance_spans(lines):
    spans = {}
    start = None
    for number, line in enumerate(lines):
        if start is None:
            found = re.match(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                start, name = number, stuck_at_model.key(found.group(2))
        if start is not None and line.rstrip().endswith(");"):
            spans[name] = (start, number)
            start = None
    return spans


def inject(netlist, faults, work):
    lines = open(netlist).read().split("\n")
    spans = instance_spans(lines)
    declarations, assignments = ["  integer fault_select = 0;"], []
    for number, (cell, pin, value, output) in enumerate(faults, 1):
        if cell not in spans:
            fail(f"instance {cell} not found in {netlist}")
        start, end = spans[cell]
        text = "\n".join(lines[start:end + 1])
        found = re.search(rf"\.{re.escape(pin)}\(((?:\\\S+\s|[^()])*?)\)", text)
        if not found:
            fail(f"pin {cell}.{pin} not found")
        connection = found.group(1).strip()
        if output:
            raw = f"stuck_at_raw_{number}"
            text = text[:found.start(1)] + raw + text[found.end(1):]
            declarations.append(f"  wire {raw};")
            assignments.append(f"  assign {connection} = (fault_select == {number}) ? 1'b{value} : {raw};")
        else:
            forced = f"(fault_select == {number}) ? 1'b{value} : ({connection} )"
            text = text[:found.start(1)] + forced + text[found.end(1):]
        lines[start:end + 1] = text.split("\n")
    # Declarations after the port list, assignments after the nets they drive
    end = max(i for i, line in enumerate(lines) if line.strip() == "endmodule")
    lines[end:end] = assignments
    header_end = next(i for i, line in enumerate(lines) if line.rstrip().endswith(");"))
    lines[header_end + 1:header_end + 1] = declarations
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Replay detected stuck-at faults in Icarus")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--pulse", action="append", default=[])
    parser.add_argument("--constrain", action="append", type=stuck_at_model.constraint, default=[])
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    constrain = dict(arguments.constrain)
    work = os.path.abspath(os.path.join(arguments.run, "cross_check"))
    os.makedirs(work, exist_ok=True)

    status, free, patterns = read_run(arguments.run)
    detected = [row for row in status if row[1] == "detected" and row[3] != "-"]
    if len(detected) < arguments.count:
        fail(f"only {len(detected)} detected faults to sample")
    # One fault per pin, so that each rewrite sees the original connection
    random.Random(arguments.seed).shuffle(detected)
    sample, pins = [], set()
    for row in detected:
        if (row[5], row[6]) not in pins and len(sample) < arguments.count:
            pins.add((row[5], row[6]))
            sample.append(row)

    modules, _ = stuck_at_model.read_verilog(arguments.netlist)
    module = modules[arguments.top]
    masters = {stuck_at_model.key(master) for master, _, _, _ in module.instances}
    flops = {}
    for master, name, connections, _ in module.instances:
        if master.startswith("SDFH"):
            flops[stuck_at_model.key(name)] = FLAVOUR.sub("_ASAP7_75t_R", master)

    # Faulty copy with every sampled fault behind fault_select
    faults = [(row[5], row[6], row[7], row[6] in ("Y", "QN", "Q", "CON", "SN")) for row in sample]
    text = inject(arguments.netlist, faults, work)
    text = FLAVOUR.sub("_ASAP7_75t_R", text)
    for master in sorted(set(flops.values())):
        text = re.sub(rf"(^|\s){master}(\s)", rf"\1load_{master}\2", text)
    netlist_copy = os.path.join(work, "faulty_netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n" + text)

    # The kit's flops update with zero delay, so each scan flop sits in a wrapper
    # that delays its output by 10 ps and loads its state through SI with SE high.
    wrappers = os.path.join(work, "load_flops.v")
    with open(wrappers, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n")
        for master in sorted(set(flops.values())):
            handle.write(f"module load_{master} (CLK, D, SE, SI, QN);\n"
                         f"  input CLK, D, SE, SI;\n  output QN;\n  wire cell_QN;\n"
                         f"  reg load_value = 1'b0;\n"
                         f"  wire se_used = stuck_at_bench.load ? 1'b1 : SE;\n"
                         f"  wire si_used = stuck_at_bench.load ? load_value : SI;\n"
                         f"  {master} u_cell (.CLK(CLK), .D(D), .SE(se_used), .SI(si_used), .QN(cell_QN));\n"
                         f"  assign #{FLOP_DELAY_NS} QN = cell_QN;\nendmodule\n")

    # Bench
    state_of = {name[:-len("/IQN")]: index for index, name in enumerate(free) if name.endswith("/IQN")}
    input_of = {name: index for index, name in enumerate(free) if "/" not in name}
    bench = ["`timescale 1ns / 1ps", "module stuck_at_bench;", "  reg load = 1'b0;", "  integer errors = 0;"]
    connections = []
    for port in module.ports:
        kind, msb, lsb = module.declared[port]
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        bench.append(f"  {'reg' if kind == 'input' else 'wire'} {width}{port};")
        connections.append(f".{port}({port})")
    bench.append(f"  {arguments.top} dut ({', '.join(connections)});")
    bench.append("  initial begin")
    for index, row in enumerate(sample, 1):
        pattern = patterns[int(row[2])]
        observed, good = row[3], int(row[4])
        for run, select in (("good", 0), ("faulty", index)):
            bench.append(f"    dut.fault_select = {select};")
            bench.append("    load = 1'b1;")
            for name, slot in state_of.items():
                # SI with SE high loads IQN = !SI, and QN shows IQN
                bench.append(f"    dut.{reference(name)}.load_value = 1'b{1 - int(pattern[slot])};")
            for name, slot in input_of.items():
                bench.append(f"    {name} = 1'b{pattern[slot]};")
            for name, value in constrain.items():
                bench.append(f"    {name} = 1'b{value};")
            for name in arguments.pulse:
                bench.append(f"    {name} = 1'b0;")
            bench.append("    scan_en = 1'b1;")
            bench.append("    #5 " + " ".join(f"{name} = 1'b1;" for name in arguments.pulse))
            bench.append("    #5 " + " ".join(f"{name} = 1'b0;" for name in arguments.pulse))
            bench.append("    load = 1'b0;")
            for name, value in constrain.items():
                bench.append(f"    {name} = 1'b{value};")
            bench.append("    #5;")
            if observed.endswith("/captured"):
                flop = observed[:-len("/captured")]
                bench.append("    " + " ".join(f"{name} = 1'b1;" for name in arguments.pulse))
                bench.append("    #5 " + " ".join(f"{name} = 1'b0;" for name in arguments.pulse))
                bench.append("    #5;")
                probe = f"dut.{reference(flop)}.QN"
            else:
                probe = observed
            bench.append(f'    $display("CHECK {index} {run} %b", {probe});')
    bench += ["    $finish;", "  end", "endmodule", ""]
    bench_path = os.path.join(work, "stuck_at_bench.v")
    with open(bench_path, "w") as handle:
        handle.write("\n".join(bench))

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    models = sorted(os.path.join(cells, name) for name in os.listdir(cells)
                    if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    compiled = os.path.join(work, "bench.vvp")
    command = ["iverilog", "-o", compiled, "-s", "stuck_at_bench", bench_path, netlist_copy, wrappers] + models
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        print("\n".join(line for line in result.stderr.splitlines() if "sorry: ifnone" not in line)[-3000:])
        fail("iverilog could not compile the bench")
    result = subprocess.run(["vvp", "-n", compiled], capture_output=True, text=True, cwd=work)
    seen = {}
    for line in result.stdout.splitlines():
        if line.startswith("CHECK "):
            _, index, run, value = line.split()
            seen[(int(index), run)] = value
    if result.returncode or len(seen) != 2 * len(sample):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("the simulation did not finish every check")

    # Table
    lines = [f"# Generated by {GENERATOR}: detected faults of {arguments.top} replayed in Icarus "
             f"with the kit's cell models",
             f"{'Cell':<44}{'Pin':<5}{'SA':<4}{'Pattern':>8}  {'Observed at':<52}{'ATPG good':>10}"
             f"{'Icarus good':>12}{'Icarus faulty':>14}  Verdict"]
    passed = 0
    for index, row in enumerate(sample, 1):
        good = row[4]
        simulated_good, simulated_faulty = seen[(index, "good")], seen[(index, "faulty")]
        ok = simulated_good == good and simulated_faulty in "01" and simulated_faulty != simulated_good
        passed += ok
        lines.append(f"{row[5]:<44}{row[6]:<5}{row[7]:<4}{row[2]:>8}  {row[3]:<52}{good:>10}"
                     f"{simulated_good:>12}{simulated_faulty:>14}  {'pass' if ok else 'FAIL'}")
    lines.append(f"cross-check: {passed} of {len(sample)} detected faults confirmed")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.run, "cross_check.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if passed == len(sample) else 1


if __name__ == "__main__":
    sys.exit(main())
