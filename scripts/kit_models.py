"""Kit cell models for simulation"""

# The kit has behavioural models of its RVT cells only. LVT and SLVT cells have the same function, so each one
# used gets a small module that instantiates its RVT twin, written into the run's work folder.

import glob
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(L|R|SL)\b")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)

# Icarus leaves out three specify paths of the sequential models with a 'sorry'; the cells' function does not
# depend on them.
HARMLESS = "ifnone with an edge-sensitive path"


def model_files():
    return sorted(glob.glob(CELL_MODELS))


def kit_cells():
    """Ports of every kit cell model, as {name: [(direction, port), ...]}"""
    cells = {}
    for path in model_files():
        with open(path) as text:
            for name, ports, body in MODULE.findall(text.read()):
                directions = {}
                for direction, names in DIRECTION.findall(body):
                    for port in names.split(","):
                        directions[port.strip()] = direction
                cells[name] = [(directions.get(port.strip(), "input"), port.strip()) for port in ports.split(",")]
    return cells


def write_twins(sources, cells, path):
    """Write a module for every LVT or SLVT cell that the sources use; return the cells without a model"""
    used = set()
    for source in sources:
        with open(source) as text:
            used.update(CELL.findall(text.read()))
    missing = []
    with open(path, "w") as out:
        out.write("// Flavour twins of kit cells\n\n")
        for base, flavour in sorted(used):
            twin = f"{base}_ASAP7_75t_R"
            if twin not in cells:
                missing.append(f"{base}_ASAP7_75t_{flavour}")
                continue
            if flavour == "R":
                continue
            ports = cells[twin]
            out.write(f"module {base}_ASAP7_75t_{flavour} ({', '.join(port for _, port in ports)});\n")
            for direction, port in ports:
                out.write(f"  {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for _, port in ports)
            out.write(f"  {twin} u_cell ({connections});\n")
            out.write("endmodule\n\n")
    return missing
