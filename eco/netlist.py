# ============================================================================
# netlist.py : gate netlists read through Yosys for the ECO
# ============================================================================

import glob
import json
import os
import re
import subprocess
import sys

TOP = "hameln_rlt"

# The libraries that synthesis maps to, at SS, and the two SRAM views
LIBERTY = [f"asap7sc7p5t_{group}_{vt}_SS_nldm_*" for vt in ("LVT", "SLVT")
           for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")] + ["fakeram_256x128.lib", "fakeram_256x64.lib"]

# Yosys names a register after its RTL signal and the cell type it inferred,
# such as u_ring.irq$_SDFF_PP0_. The type may differ between two releases.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$|\$_[A-Z]+_$")


def fail(message):
    """A run that cannot finish exits with 2, apart from a found difference."""
    print(f"{os.path.basename(sys.argv[0])}: ERROR: {message}", flush=True)
    sys.exit(2)


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def liberty_files(platform):
    files = []
    for pattern in LIBERTY:
        found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", pattern)))
        if not found:
            fail(f"no Liberty file {pattern} under {platform}")
        files += found
    return files


def yosys(script, log):
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"yosys failed ({status}), see {log}.full")


def logic_files(libs):
    """The SRAM views have buses, which Yosys reads only as black boxes."""
    return [lib for lib in libs if not os.path.basename(lib).startswith("fakeram")]


def cell_library(platform, work):
    """Ports of every cell, and the cells that are plain logic."""
    libs = liberty_files(platform)
    ports_json = os.path.join(work, "cells_ports.json")
    logic_json = os.path.join(work, "cells_logic.json")
    yosys("; ".join([f"read_liberty -lib {lib}" for lib in libs]) + f"; write_json {ports_json}",
          os.path.join(work, "cells_ports.log"))
    yosys("; ".join([f"read_liberty -ignore_miss_func {lib}" for lib in logic_files(libs)])
          + f"; write_json {logic_json}", os.path.join(work, "cells_logic.log"))
    ports = {name: {pin: port["direction"] for pin, port in module["ports"].items()}
             for name, module in json.load(open(ports_json))["modules"].items()}

    # A cell is logic when its model holds gates only and drives every output.
    # Flops, latches, clock gates (absent from the functional read) and the
    # SRAMs are cut.
    logic = set()
    for name, module in json.load(open(logic_json))["modules"].items():
        types = {cell["type"] for cell in module["cells"].values()}
        if module.get("attributes", {}).get("blackbox") or any(
                not re.fullmatch(r"\$_(AND|OR|XOR|NOT|NAND|NOR|XNOR|ANDNOT|ORNOT|MUX|BUF)_", kind)
                for kind in types):
            continue
        driven = set()
        for cell in module["cells"].values():
            for pin, bits in cell["connections"].items():
                if pin == "Y":
                    driven.update(bits)
        for netname in module["netnames"].values():
            driven.update(bit for bit in netname["bits"] if isinstance(bit, str))
        outputs = [bit for port in module["ports"].values() if port["direction"] == "output"
                   for bit in port["bits"]]
        inputs = {bit for port in module["ports"].values() if port["direction"] == "input"
                  for bit in port["bits"]}
        if all(bit in driven or bit in inputs or isinstance(bit, str) for bit in outputs):
            logic.add(name)
    return libs, ports, logic


def read(netlist, libs, work, stem):
    """The flat top module of a gate netlist as Yosys JSON."""
    out = os.path.join(work, stem + ".json")
    script = "; ".join([f"read_liberty -lib {lib}" for lib in libs] + [
        f"read_verilog {netlist}",
        f"hierarchy -check -top {TOP}",
        "opt_clean",
        f"write_json {out}"])
    yosys(script, os.path.join(work, stem + ".log"))
    return json.load(open(out))["modules"][TOP]


class Graph:
    """Drivers and loads of every bit of a flat netlist."""

    def __init__(self, module, ports):
        self.module = module
        self.cells = module["cells"]
        self.ports = ports
        self.driver = {}
        self.loads = {}
        self.names = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.set_driver(bit, ("port", label))
                else:
                    self.loads.setdefault(bit, []).append(("port", label))
        for name, cell in self.cells.items():
            if cell["type"] not in ports:
                fail(f"cell {name} has the unknown master {cell['type']}")
            directions = ports[cell["type"]]
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if directions[pin] == "output":
                        self.set_driver(bit, (name, label))
                    else:
                        self.loads.setdefault(bit, []).append((name, label))
        for name, netname in module["netnames"].items():
            for index, bit in enumerate(netname["bits"]):
                label = name if len(netname["bits"]) == 1 else f"{name}[{index}]"
                if bit not in self.names or (self.names[bit].startswith("$") and not name.startswith("$")):
                    self.names[bit] = label

    def outputs_of(self, cell):
        return {pin for pin, direction in self.ports[self.cells[cell]["type"]].items() if direction == "output"}

    def set_driver(self, bit, source):
        if isinstance(bit, str):
            return
        if bit in self.driver:
            fail(f"bit {bit} has two drivers, {self.driver[bit]} and {source}")
        self.driver[bit] = source

    def support(self, bit, logic, stops):
        """The cut inputs that a bit depends on through plain logic."""
        found, seen, pending = set(), set(), [bit]
        while pending:
            bit = pending.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in stops:
                found.add(stops[bit])
                continue
            cell, _ = self.driver.get(bit, ("port", None))
            if cell == "port" or self.cells[cell]["type"] not in logic:
                continue
            for pin, bits in self.cells[cell]["connections"].items():
                if pin not in self.outputs_of(cell):
                    pending += bits
        return found
