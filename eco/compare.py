# ============================================================================
# compare.py : register-by-register next-state check of two netlists
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--gold", required=True)
parser.add_argument("--gate", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1")
parser.add_argument("--extra", default="", help="points that only the gate may have")
parser.add_argument("--zero", default="", help="extra points that must be 0")
parser.add_argument("--conflicts", type=int, default=100000)
parser.add_argument("--registers", help="list of changed and new registers to write")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
start = time.time()

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

libs, ports, logic = netlist.cell_library(args.platform, args.work)
held = {}
for item in args.hold:
    port, value = item.split("=")
    held[port] = "1'b1" if value == "1" else "1'b0"

sides = {}
for side, path in (("gold", args.gold), ("gate", args.gate)):
    graph = netlist.Graph(netlist.read(path, libs, args.work, side), ports)
    for port in held:
        if port not in graph.module["ports"]:
            netlist.fail(f"held port {port} is not in {path}")
    sides[side] = graph
read_time = time.time() - start

# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------

# Every cell that is not plain logic is cut: its outputs become free inputs
# and its inputs become compared points, both named by the cell and pin.
# Register names lose Yosys's type suffix, so that a register whose inferred
# type changed keeps its point.


def point(cell, pin):
    return f"{netlist.register_key(cell)}/{pin}"


cuts = {}
for side, graph in sides.items():
    inputs, outputs = {}, {}
    for bit, (cell, pin) in graph.driver.items():
        name = f"port:{pin}" if cell == "port" else point(cell, pin)
        if cell == "port" and pin.split("[")[0] in held:
            continue
        if cell != "port" and graph.cells[cell]["type"] in logic:
            continue
        if name in inputs:
            netlist.fail(f"two cut outputs named {name} in {side}")
        inputs[name] = bit
    for bit, loads in graph.loads.items():
        for cell, pin in loads:
            if cell == "port":
                outputs[f"port:{pin}"] = bit
            elif graph.cells[cell]["type"] not in logic:
                name = point(cell, pin)
                if name in outputs:
                    netlist.fail(f"two cut inputs named {name} in {side}")
                outputs[name] = bit
    cuts[side] = (inputs, outputs)

# ----------------------------------------------------------------------------
# Registers under other names
# ----------------------------------------------------------------------------

# Synthesis merges equal registers and keeps the name of one of them, which
# need not be the same in two runs. A register that only one side has is
# paired with one of the other side whose next state reads the same shared
# cut inputs, when no other register has that support. The proof then
# decides whether the pair holds.


def lone_registers(side, other):
    outputs = cuts[side][1]
    return {name.rsplit("/", 1)[0]: bit for name, bit in outputs.items()
            if name.endswith("/D") and name not in cuts[other][1]}


shared = set(cuts["gold"][0]) & set(cuts["gate"][0])
signatures = {}
for side, other in (("gold", "gate"), ("gate", "gold")):
    graph = sides[side]
    stops = {bit: name for name, bit in cuts[side][0].items()}
    found = {}
    for register, bit in lone_registers(side, other).items():
        key = frozenset(graph.support(bit, logic, stops) & shared)
        found.setdefault(key, []).append(register)
    signatures[side] = found
renamed = []
for key, gold_registers in signatures["gold"].items():
    gate_registers = signatures["gate"].get(key, [])
    if len(gold_registers) == 1 and len(gate_registers) == 1:
        renamed.append((gold_registers[0], gate_registers[0]))
for gold_register, gate_register in renamed:
    for table in cuts["gate"]:
        for name in [name for name in table if name.rsplit("/", 1)[0] == gate_register]:
            table[gold_register + "/" + name.rsplit("/", 1)[1]] = table.pop(name)

gold_outputs, gate_outputs = cuts["gold"][1], cuts["gate"][1]
extra = re.compile(args.extra) if args.extra else None
zero = re.compile(args.zero) if args.zero else None
matched = sorted(set(gold_outputs) & set(gate_outputs))
gold_only = sorted(set(gold_outputs) - set(gate_outputs))
gate_only = sorted(set(gate_outputs) - set(gold_outputs))
zero_points = [name for name in gate_only if zero and zero.search(name)]
free_inputs = sorted(set(cuts["gold"][0]) | set(cuts["gate"][0]))

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

miter_v = os.path.join(args.work, "miter.v")
input_index = {name: index for index, name in enumerate(free_inputs)}
undriven = []


def signal(side, bit):
    if bit in ("0", "x", "z"):
        return "1'b0"
    if bit == "1":
        return "1'b1"
    return f"{side}_{bit}"


# Both sides read the same free inputs. An undriven bit becomes a free input
# of its own, so nothing that reads it can be proved.
points = [("diff", name) for name in matched] + [("zero", name) for name in zero_points]
body = []
for side, graph in sides.items():
    inputs = cuts[side][0]
    bits = sorted(bit for bit in set(graph.driver) | set(graph.loads) if not isinstance(bit, str))
    body += [f"  wire {side}_{bit};" for bit in bits]
    body += [f"  assign {side}_{bit} = i{input_index[name]};" for name, bit in inputs.items()]
    for port, value in held.items():
        body += [f"  assign {side}_{bit} = {value};" for bit in graph.module["ports"][port]["bits"]
                 if not isinstance(bit, str)]
    for bit in bits:
        if bit not in graph.driver:
            body.append(f"  assign {side}_{bit} = u{len(undriven)};")
            undriven.append(f"{side}:{graph.names.get(bit, bit)}")
    for index, (name, cell) in enumerate(graph.cells.items()):
        if cell["type"] in logic:
            pins = ", ".join(f".{pin}({{{', '.join(signal(side, bit) for bit in reversed(bits_of))}}})"
                             for pin, bits_of in cell["connections"].items())
            body.append(f"  {cell['type']} {side}_c{index} ({pins});")
for index, (kind, name) in enumerate(points):
    if kind == "diff":
        body.append(f"  assign o{index} = {signal('gold', gold_outputs[name])}"
                    f" ^ {signal('gate', gate_outputs[name])};")
    else:
        body.append(f"  assign o{index} = {signal('gate', gate_outputs[name])};")

with open(miter_v, "w") as out:
    out.write("// Generated by eco/compare.py\n")
    out.write("module miter (\n")
    out.write(",\n".join([f"  input i{index}" for index in range(len(free_inputs))]
                         + [f"  input u{index}" for index in range(len(undriven))]
                         + [f"  output o{index}" for index in range(len(points))]))
    out.write("\n);\n")
    out.write("\n".join(body))
    out.write("\nendmodule\n")

miter_aig = os.path.join(args.work, "miter.aig")
netlist.yosys("; ".join([f"read_liberty -ignore_miss_func {lib}" for lib in netlist.logic_files(libs)] + [
    f"read_verilog {miter_v}",
    "hierarchy -check -top miter",
    "flatten",
    "aigmap",
    "opt_clean",
    f"write_aiger -zinit {miter_aig}"]), os.path.join(args.work, "miter.log"))
build_time = time.time() - start - read_time

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# SAT sweeping merges the two sides and proves most points constant 0. Each
# point that remains is then solved alone on its cone.
swept = os.path.join(args.work, "swept.aig")
abc_log = os.path.join(args.work, "abc_sweep.log")
with open(abc_log, "w") as log:
    status = subprocess.run(["yosys-abc", "-c", f"&r {miter_aig}; &ps; &fraig -C {args.conflicts}; &ps; &w {swept}"],
                            stdout=log, stderr=subprocess.STDOUT).returncode
if status or not os.path.exists(swept):
    netlist.fail(f"ABC sweep failed ({status}), see {abc_log}")


def aiger_outputs(path):
    with open(path, "rb") as file:
        header = file.readline().split()
        if header[0] != b"aig":
            netlist.fail(f"{path} is not binary AIGER")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            file.readline()
        return [int(file.readline()) for _ in range(outputs)]


literals = aiger_outputs(swept)
if len(literals) != len(points):
    netlist.fail(f"{len(literals)} outputs in {swept}, {len(points)} points")
result = {}
open_indices = []
for index, literal in enumerate(literals):
    if literal == 0:
        result[index] = "proved"
    else:
        open_indices.append(index)
sweep_time = time.time() - start - read_time - build_time

if open_indices:
    commands = "; ".join(f"read {swept}; strash; cone -O {index}; dsat -C {args.conflicts * 10}"
                         for index in open_indices)
    solve_log = os.path.join(args.work, "abc_solve.log")
    with open(solve_log, "w") as log:
        subprocess.run(["yosys-abc", "-c", commands], stdout=log, stderr=subprocess.STDOUT)
    answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", open(solve_log).read(), re.M)
    if len(answers) != len(open_indices):
        netlist.fail(f"{len(answers)} answers for {len(open_indices)} points, see {solve_log}")
    for index, answer in zip(open_indices, answers):
        result[index] = {"SATISFIABLE": "differs", "UNSATISFIABLE": "proved"}.get(answer, "undecided")
solve_time = time.time() - start - read_time - build_time - sweep_time

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

counts = {"proved": 0, "differs": 0, "undecided": 0}
failures = []
with open(args.report, "w") as out:
    out.write("# Generated by eco/compare.py\n")
    out.write(f"# gold {args.gold}\n# gate {args.gate}\n")
    out.write(f"# held {' '.join(args.hold) or 'none'}\n")
    out.write(f"# free inputs {len(free_inputs)}, points {len(points)}, undriven bits {len(undriven)}\n")
    out.write(f"# time: read {read_time:.0f} s, miter {build_time:.0f} s, sweep {sweep_time:.0f} s,"
              f" solve {solve_time:.0f} s\n")
    for gold_register, gate_register in renamed:
        out.write(f"{'renamed':10s} {gold_register} = {gate_register}\n")
    for index, (kind, name) in enumerate(points):
        counts[result[index]] += 1
        if result[index] != "proved":
            label = "not zero" if kind == "zero" and result[index] == "differs" else result[index]
            out.write(f"{label:10s} {name}\n")
            failures.append(name)
    for name in gold_only:
        out.write(f"{'gold only':10s} {name}\n")
        failures.append(name)
    for name in gate_only:
        if extra and extra.search(name):
            continue
        out.write(f"{'gate only':10s} {name}\n")
        failures.append(name)
    for name in undriven:
        out.write(f"{'undriven':10s} {name}\n")
    summary = (f"compare: {counts['proved']} of {len(points)} points proved, {counts['differs']} differ,"
               f" {counts['undecided']} undecided, {len(renamed)} registers renamed, {len(gold_only)} only in gold,"
               f" {len([name for name in gate_only if not (extra and extra.search(name))])} unexpected"
               f" only in gate, {time.time() - start:.0f} s")
    out.write(summary + "\n")
print(summary)

# Registers of the gate whose next state differs, is undecided or is new
if args.registers:
    results = collections.defaultdict(set)
    for index, (kind, name) in enumerate(points):
        if kind == "diff" and not name.startswith("port:"):
            results[name.rsplit("/", 1)[0]].add(result[index])
    status = {register: "changed" if "differs" in found else "undecided"
              for register, found in results.items() if found != {"proved"}}
    for name in gate_only:
        if name.endswith("/D") and not (extra and extra.search(name)):
            status[name.rsplit("/", 1)[0]] = "new"
    reasons = {"changed": "next state differs", "undecided": "next state undecided, taken as changed",
               "new": "only in the gate"}
    with open(args.registers, "w") as out:
        out.write("# Generated by eco/compare.py\n")
        out.write(f"# gold {args.gold}\n# gate {args.gate}\n")
        out.write(f"# {summary}\n")
        for kind in ("changed", "undecided", "new"):
            for register in sorted(name for name, value in status.items() if value == kind):
                out.write(f"{kind:10s} {register:40s} {reasons[kind]}\n")
        for gold_register, gate_register in renamed:
            out.write(f"{'renamed':10s} {gold_register} = {gate_register}\n")
sys.exit(1 if failures else 0)
