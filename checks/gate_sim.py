"""Netlist reading and simulation set-up shared by the gate-level checks."""

import re
import shlex
import subprocess
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

# The kit's models are written for its RVT cells, and the LVT and SLVT cells behave the same.
FLAVORS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
MODEL_FLAVOR = "_ASAP7_75t_R"


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    """Instances of the top module as (cell, name, {pin: net}), with its assigns as {target: source}."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise CheckError(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CheckError(f"{path}: module {top} has no end")
    body = text[start.end():end]
    header_end = body.find(";")
    body = body[header_end + 1:]

    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net.strip()}
        instances.append((cell, net_name(name), connections))

    assigns = {}
    for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
        assigns[net_name(target)] = net_name(source)

    statements = len(re.findall(r";", body))
    declarations = len(re.findall(r"^\s*(?:input|output|inout|wire)\b", body, re.M))
    if len(instances) + len(assigns) + declarations != statements:
        raise CheckError(f"{path}: {statements - len(instances) - len(assigns) - declarations} statements of {top} not understood")
    if not instances:
        raise CheckError(f"{path}: module {top} has no instances")
    return instances, assigns


def read_models(model_dir):
    """Module name to its ports with their directions, from every model file of the kit."""
    model_dir = Path(model_dir)
    files = sorted(model_dir.glob("asap7sc7p5t_*.v"))
    if not files:
        raise CheckError(f"no cell models in {model_dir}")
    modules = {}
    for path in files:
        for name, _ports, body in MODULE.findall(path.read_text()):
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.replace("\n", " ").split(","):
                    port = port.strip()
                    if port:
                        directions[port] = direction
            modules[name] = (path, directions)
    return modules


def write_cell_shims(cells, model_dir, path, output_delay):
    """Modules for the LVT and SLVT cells that wrap the kit's model of the same cell, and the files that hold those models.

    Register outputs get a small delay because the clock tree's buffers have none here: without it a
    flop whose clock arrives a few buffers later could take its neighbour's new value.
    """
    modules = read_models(model_dir)
    needed_files = set()
    lines = []
    missing = []
    for cell in sorted(cells):
        flavor = next((flavor for flavor in FLAVORS if cell.endswith(flavor)), None)
        if flavor is None:
            continue
        model = cell[: -len(flavor)] + MODEL_FLAVOR
        if model not in modules:
            missing.append(cell)
            continue
        model_path, directions = modules[model]
        needed_files.add(model_path)
        sequential = "SEQ" in model_path.name and not cell.startswith("ICG")
        ports = list(directions)
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        if sequential:
            outputs = [port for port in ports if directions[port] == "output"]
            for port in outputs:
                lines.append(f"  wire {port}_model;")
            connections = ", ".join(f".{port}({port}_model)" if port in outputs else f".{port}({port})" for port in ports)
            lines.append(f"  {model} kit_cell ({connections});")
            for port in outputs:
                lines.append(f"  assign #{output_delay} {port} = {port}_model;")
        else:
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {model} kit_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise CheckError(f"no model for {' '.join(missing)}")
    Path(path).write_text(f"// generated by checks/gate_sim.py for the cells of one netlist\n`timescale 1ns/1ps\n\n" + "\n".join(lines))
    return sorted(needed_files)


def run_simulator(simulator, files, top, work, log_name):
    """Runs the simulator command on a file list and returns its printed lines."""
    work = Path(work)
    file_list = (work / f"{top}.f").resolve()
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", top]
    log = work / log_name
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError as error:
        raise CheckError(f"simulator not found: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulator ran past 30 minutes, log {log}")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"simulator exited with {result.returncode}, log {log}")
    return (result.stdout + result.stderr).splitlines()
