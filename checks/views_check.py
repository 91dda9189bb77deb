#!/usr/bin/env python3
"""Reads the hand-off views of pfe back and holds them to the final netlist, its routed timing and the monitor's open square."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MODEL_MODES = ["func"]

# pin edges and layers
EDGES = [
    (r"s_axis_", "west", "M4"),
    (r"m_axis_", "east", "M4"),
    (r"(h\w+|clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)", "north", "M5"),
]

# obstructions of the abstract
# The SoC's monitor takes the square at the southwest corner on these layers, while the M8 and M9
# grid crosses it.
OPEN_LAYERS = ["LVTN", "LVTP", "SLVTN", "SLVTP", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6",
               "V6", "M7"]
CLOSED_LAYERS = ["V7", "M8", "V8", "M9"]

LEF_READBACK = r"""set result [open $::env(READBACK_RESULT) w]
foreach {kind path} [list tech $::env(READBACK_TECH_LEF) block $::env(READBACK_BLOCK_LEF)] {
  puts "lef_readback: reading $kind"
  read_lef $path
}
puts "lef_readback: queries"
puts $result "units\t[[ord::get_db_tech] getDbUnitsPerMicron]"
set master [[ord::get_db] findMaster pfe]
if {$master eq "NULL"} {
  error "lef_readback: no master pfe"
}
puts $result "outline\t[$master getWidth]\t[$master getHeight]\t[concat {*}[$master getOrigin]]"
foreach box [$master getObstructions] {
  if {[$box isVia]} {
    puts $result "via\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  } else {
    puts $result "box\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
close $result
puts "lef_readback: done"
"""

# port groups of the timing comparison, first match wins
GROUPS = [
    ("clocks", r"(clk|hclk)$"),
    ("s_axis inputs", r"s_axis_(tvalid|tdata|tlast)(\[|$)"),
    ("s_axis_tready", r"s_axis_tready$"),
    ("m_axis_tready", r"m_axis_tready$"),
    ("m_axis outputs", r"m_axis_(tvalid|tdata|tuser|tlast)(\[|$)"),
    ("AHB inputs", r"(hsel|haddr|htrans|hwrite|hsize|hwdata|hready)(\[|$)"),
    ("AHB outputs", r"(hreadyout|hrdata|hresp)(\[|$)"),
    ("resets", r"(rst_n|hresetn)$"),
    ("scan_in", r"scan_in\["),
    ("scan_out", r"scan_out\["),
    ("scan_en, test_mode", r"(scan_en|test_mode)$"),
]

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
}


def bits(name, high, low):
    step = 1 if low >= high else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# final netlist
def read_verilog_ports(path):
    ports = {}
    buses = {}
    inside = False
    for line in Path(path).open():
        if line.startswith("module pfe "):
            inside = True
            continue
        if not inside:
            continue
        match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
        if match:
            direction, high, low, names = match.groups()
            for name in names.replace(",", " ").split():
                if high is None:
                    ports[name] = direction
                else:
                    buses[name] = (int(high), int(low))
                    for bit in bits(name, int(high), int(low)):
                        ports[bit] = direction
        elif re.match(r"\s*(wire|endmodule|\w+\s+\S+\s*\()", line):
            break
    if not ports:
        raise ValueError(f"no module pfe ports in {path}")
    return ports, buses


# abstract
def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO pfe\n(.*?)^END pfe", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO pfe in {path}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    if not size:
        raise ValueError(f"no SIZE in MACRO pfe of {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))), pins


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    touches = [edge for edge, hit in (("west", x1 <= 0.0005), ("east", x2 >= width - 0.0005),
                                      ("south", y1 <= 0.0005), ("north", y2 >= height - 0.0005)) if hit]
    return touches[0] if len(touches) == 1 else None


# obstructions as the LEF reader builds them
def setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)\s*$", Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f"no {name} in {path}")
    return float(match.group(1))


def gaps(clip, rects):
    """Boxes of clip that no rectangle covers, found one column between rectangle edges at a time."""
    x0, y0, x1, y1 = clip
    parts = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    parts = [part for part in parts if part[0] < part[2] and part[1] < part[3]]
    edges = sorted({x0, x1} | {part[0] for part in parts} | {part[2] for part in parts})
    found = []
    for left, right in zip(edges, edges[1:]):
        reach = y0
        for low, high in sorted((part[1], part[3]) for part in parts if part[0] <= left and part[2] >= right):
            if low > reach:
                found.append((left, reach, right, low))
            reach = max(reach, high)
        if reach < y1:
            found.append((left, reach, right, y1))
    return found


def area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def read_back_lef(args, times):
    """Reads the technology LEF and pfe.lef in the LEF reader, returning its messages by file and its records."""
    work = Path(args.work)
    script = work / "lef_readback.tcl"
    script.write_text(LEF_READBACK)
    result = work / "lef_readback.txt"
    log = work / "lef_readback.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, READBACK_RESULT=str(result.resolve()),
                       READBACK_TECH_LEF=str(Path(args.tech_lef).resolve()),
                       READBACK_BLOCK_LEF=str((Path(args.views) / "pfe.lef").resolve()))
    start = time.monotonic()
    with log.open("w") as output:
        try:
            code = subprocess.run(shlex.split(args.lef_reader) + [script.name], cwd=work, env=environment,
                                  stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    times["lef_readback"] = time.monotonic() - start

    # every line after a file's marker belongs to that file's reading
    messages = {"tech": [], "block": []}
    reading = None
    finished = False
    for line in log.read_text(errors="replace").splitlines():
        marker = re.match(r"lef_readback: (reading (\w+)|queries|done)$", line)
        if marker:
            reading = marker.group(2)
            finished = finished or marker.group(1) == "done"
            continue
        if reading and line.strip():
            message = re.match(r"\[(\w+) (\w+-\d+)\]\s*(.*)", line)
            if message:
                messages[reading].append(list(message.groups()))
            elif messages[reading]:
                messages[reading][-1][2] += " " + line.strip()
            else:
                messages[reading].append(["TEXT", "-", line.strip()])
    records = {}
    if result.exists():
        for line in result.read_text().splitlines():
            fields = line.split("\t")
            records.setdefault(fields[0], []).append(fields[1:])
    if code != 0 or not finished:
        last = [line for line in log.read_text(errors="replace").splitlines() if line.strip()][-1:] or ["no output"]
        messages.setdefault("session", []).append(["ERROR", "-", f"the LEF reader ended with {code}: {last[0]}"])
    return messages, records


def check_obstructions(args, failures, report, times):
    """Holds the obstructions of pfe.lef, as the LEF reader reads them, to the open square and the closed outline."""
    messages, records = read_back_lef(args, times)
    report.append("obstructions of pfe.lef read back after the technology LEF\n")

    # reader messages
    # The reader gives an undefined layer as a warning, drops the rest of that OBS block and still
    # returns, so a message that names a layer fails the check whatever its level.
    names = {"tech": Path(args.tech_lef).name, "block": "pfe.lef", "session": "LEF read-back"}
    for source, listed in messages.items():
        for level, code, text in listed:
            line = f"{names[source]}: [{level} {code}] {text}"
            report.append(line)
            names_layer = level != "INFO" and re.search(r"\blayers?\b", text, re.I)
            if names_layer or level in ("ERROR", "CRITICAL") or re.search(r"\berror|discarded", text, re.I):
                failures.append(f"LEF reader on {line}")
    if not any(messages.values()):
        report.append("no reader messages")
    if "outline" not in records or "units" not in records:
        failures.append("LEF read-back gave no outline of pfe")
        return None

    # outline and square in database units
    units = int(records["units"][0][0])
    width, height, origin = records["outline"][0]
    width, height = int(width), int(height)
    origin_x, origin_y = (int(value) for value in origin.split())
    if (origin_x, origin_y) != (0, 0):
        failures.append(f"pfe.lef gives the origin {origin_x} {origin_y}, not 0 0")
    # the frozen outline of the settings, or a derivative's outline from its floorplan plan
    if args.outline:
        die = json.loads(Path(args.outline).read_text())["die"]
        outline_wanted = {"die_width": die[2] - die[0], "die_height": die[3] - die[1]}
        source = f"the plan {Path(args.outline).name}"
    else:
        outline_wanted = {name: setting(args.settings, name) for name in ("die_width", "die_height")}
        source = "the settings"
    for name, value in (("die_width", width), ("die_height", height)):
        wanted = round(outline_wanted[name] * units)
        if value != wanted:
            failures.append(f"pfe.lef gives {value / units} um for {name}, {source} {wanted / units} um")
    side = round(setting(args.settings, "keepout_size") * units)
    outline = (0, 0, width, height)
    square = (0, 0, side, side)
    beside = [(side, 0, width, height), (0, side, side, height)]
    microns = lambda box: " ".join(f"{value / units:g}" for value in box)
    square_area = area([square])

    boxes = {}
    for layer, *corners in records.get("box", []):
        boxes.setdefault(layer, []).append(tuple(int(value) for value in corners))
    for corners in records.get("via", []):
        failures.append(f"pfe.lef has a via among its obstructions at {microns(int(value) for value in corners)} um")
    for layer in sorted(set(boxes) - set(OPEN_LAYERS + CLOSED_LAYERS)):
        failures.append(f"pfe.lef obstructs {layer}, which is neither open in the square nor closed over it")

    # coverage by layer, exact in database units
    header = ("layer", "rule", "boxes", "left open um2", "in square um2", "result")
    widths = [6, 6, 5, 13, 13, 6]
    report.append("\n" + "  ".join(f"{word:<{width}}" for word, width in zip(header, widths)))
    for layer in OPEN_LAYERS + CLOSED_LAYERS:
        rects = boxes.get(layer, [])
        before = len(failures)
        inside = square_area - area(gaps(square, rects))
        if not rects:
            failures.append(f"pfe.lef has no obstruction on {layer}")
        outside = [rect for rect in rects if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height]
        if outside:
            failures.append(f"pfe.lef obstructs {layer} beyond the outline, first at {microns(outside[0])} um")
        if layer in OPEN_LAYERS:
            holes = [hole for region in beside for hole in gaps(region, rects)]
            if inside:
                first = next(rect for rect in rects if gaps(square, [rect]) != [square])
                failures.append(f"pfe.lef obstructs {inside / units ** 2:g} um2 of the square on {layer}, "
                                f"first box {microns(first)} um")
        else:
            holes = gaps(outline, rects)
        if holes and rects:
            failures.append(f"pfe.lef leaves {area(holes) / units ** 2:g} um2 of the outline "
                            f"{'beside the square ' if layer in OPEN_LAYERS else ''}unobstructed on {layer}, "
                            f"first at {microns(holes[0])} um")
        row = (layer, "open" if layer in OPEN_LAYERS else "closed", len(rects), f"{area(holes) / units ** 2:g}",
               f"{inside / units ** 2:g}", "ok" if len(failures) == before else "FAIL")
        report.append("  ".join(f"{str(word):<{width}}" for word, width in zip(row, widths)))
    report.append(f"\noutline {width / units:g} x {height / units:g} um, square {microns(square)} um; open layers "
                  f"must cover the outline but the square, closed layers the whole outline\n")
    return side / units


# timing models
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    position = 0
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        tokens.append(next(group for group in match.groups() if group is not None))
        position = match.end()
    if text[position:].strip():
        raise ValueError(f"unreadable Liberty text at character {position}")
    return tokens


def liberty_group(tokens, start):
    """Parses one group body from after its '{' to its '}', returning (attributes, groups, next index)."""
    attributes, groups = {}, []
    index = start
    while tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            end = tokens.index(";", index)
            attributes[name] = " ".join(token.strip('"') for token in tokens[index + 2:end])
            index = end + 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            index = end + 1
            if tokens[index] == "{":
                inner_attributes, inner_groups, index = liberty_group(tokens, index + 1)
                groups.append((name, arguments, inner_attributes, inner_groups))
            elif tokens[index] == ";":
                index += 1
        else:
            raise ValueError(f"unexpected Liberty token {tokens[index]!r} after {tokens[index - 1]!r}")
    return attributes, groups, index + 1


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    if tokens[:2] != ["library", "("] or tokens[4] != "{":
        raise ValueError(f"{path} does not open with a library group")
    _, groups, _ = liberty_group(tokens, 5)
    library = {"name": tokens[2].strip('"'), "ports": {}, "buses": {}}
    types = {arguments[0]: inner for name, arguments, inner, _ in groups if name == "type"}
    cells = [group for group in groups if group[0] == "cell" and group[1] == ["pfe"]]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells named pfe")
    for name, arguments, inner, children in cells[0][3]:
        if name == "pin":
            library["ports"][arguments[0]] = inner.get("direction")
        elif name == "bus":
            bus_type = types.get(inner.get("bus_type"))
            if not bus_type:
                raise ValueError(f"{path}: bus {arguments[0]} has no type")
            library["buses"][arguments[0]] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            for child, child_arguments, child_inner, _ in children:
                if child == "pin":
                    library["ports"][child_arguments[0]] = child_inner.get("direction", inner.get("direction"))
    return library


# constraints
def sdc_commands(path):
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if stripped and not stripped.startswith("#"):
            yield number, stripped


def sdc_ports(line, all_ports):
    names = set()
    for match in re.finditer(r"\[get_ports (?:\{([^}]*)\}|(\S+?))\]", line):
        names.update((match.group(1) or match.group(2)).split())
    if "[all_inputs]" in line:
        names.update(name for name, direction in all_ports.items() if direction == "input")
    if "[all_outputs]" in line:
        names.update(name for name, direction in all_ports.items() if direction == "output")
    return names


def read_sdc(path, all_ports, failures):
    named = {}
    for number, line in sdc_commands(path):
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            failures.append(f"{Path(path).name} line {number}: no rule for {command}")
            continue
        for port in sdc_ports(line, all_ports):
            named.setdefault(port, set()).add(command)
    return named


def comparison_sdc(path, arrivals, target, failures):
    """The mode's constraints in a form that both the flat netlist and the model can take."""
    lines = []
    for number, line in sdc_commands(path):
        command = line.split()[0]
        if command == "current_design":
            continue

        # The models count the clock tree into every arc, so neither side may ignore clock latency.
        if command == "set_max_delay":
            line = line.replace(" -ignore_clock_latency", "")

        # A budget that counts from a register's clock arrival takes that arrival at this corner into
        # its delay instead, late at the launch and early at the capture, since the model has no such pin.
        reference = re.search(r" -reference_pin \[get_pins \{([^}]*)\}\]", line)
        if reference:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            value = re.match(r"set_(input|output)_delay (-?[\d.]+) ", line)
            if not clock or not value or "-clock_fall" in line or (reference.group(1), clock.group(1)) not in arrivals:
                failures.append(f"{Path(path).name} line {number}: reference pin delay not understood")
                continue
            early, late = arrivals[(reference.group(1), clock.group(1))]
            kind, delay = value.group(1), float(value.group(2))
            rest = line[value.end():].replace(reference.group(0), "")
            sides = [side for side in ("-max", "-min") if side in rest.split()] or ["-max", "-min"]
            rest = " ".join(word for word in rest.split() if word not in ("-max", "-min"))
            for side in sides:
                if kind == "input":
                    shifted = delay + (late if side == "-max" else early)
                else:
                    shifted = delay - (early if side == "-max" else late)
                lines.append(f"set_{kind}_delay {shifted:.4f} {side} {rest}")
            continue
        lines.append(line)
    Path(target).write_text("\n".join(lines) + "\n")


def wrapper(ports, buses, target):
    scalars = [name for name in ports if "[" not in name]
    names = scalars + list(buses)
    text = [f"module pfe_top ({', '.join(names)});"]
    for name in scalars:
        text.append(f"  {ports[name]} {name};")
    for name, (high, low) in buses.items():
        text.append(f"  {ports[f'{name}[{high}]']} [{high}:{low}] {name};")
    text.append(f"  pfe u_pfe ({', '.join(f'.{name}({name})' for name in names)});")
    text.append("endmodule")
    Path(target).write_text("\n".join(text) + "\n")


# timing sessions
def run_session(args, label, settings, times):
    result = Path(args.work) / f"{label}.txt"
    log = Path(args.work) / f"{label}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, VIEWS_DIR=str(Path(args.views).resolve()), VIEWS_RESULT=str(result.resolve()),
                       BUILD_DIR=os.environ.get("BUILD_DIR", str(Path(args.work).resolve())),
                       THREADS=os.environ.get("THREADS", "4"), **settings)
    command = shlex.split(args.pnr) + [str(REPOSITORY / "checks" / "views_timing.tcl")]
    start = time.monotonic()
    with log.open("w") as output:
        try:
            code = subprocess.run(command, cwd=REPOSITORY, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    times[label] = time.monotonic() - start
    text = log.read_text(errors="replace")
    if code != 0 or "views_timing: done" not in text or not result.exists():
        last = [line for line in text.splitlines() if line.startswith("views_timing:")] or text.splitlines()[-1:] or ["no output"]
        raise RuntimeError(f"session {label} ended with {code}: {last[-1]}")
    records = {}
    for line in result.read_text().splitlines():
        fields = line.split("\t")
        records.setdefault(fields[0], []).append(fields[1:])
    return records


def slacks(records):
    table = {}
    for name, direction, setup, hold in records.get("slack", []):
        table[name] = (None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    return table


def group_of(port):
    for group, pattern in GROUPS:
        if re.match(pattern, port):
            return group
    return "other"


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def check_ports(args, failures, report):
    ports, buses = read_verilog_ports(Path(args.views) / "pfe.v")
    (width, height), lef = read_lef(Path(args.views) / "pfe.lef")
    libraries = {corner: read_liberty(Path(args.views) / f"pfe_{corner}.lib") for corner in args.corners}
    named = {mode: read_sdc(Path(args.views) / f"pfe_{mode}.sdc", ports, failures) for mode in args.modes}

    # LEF pins, edges and layers
    edges = {}
    signal_pins = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal_pins) - set(ports)):
        failures.append(f"pfe.lef has pin {name}, which pfe.v lacks")
    for name, direction in ports.items():
        pin = signal_pins.get(name)
        if not pin:
            failures.append(f"pfe.lef lacks pin {name}")
            continue
        if pin["direction"] != direction:
            failures.append(f"pfe.lef gives {name} as {pin['direction']}, pfe.v as {direction}")
        rule = next(((edge, layer) for pattern, edge, layer in EDGES if re.match(pattern, name)), None)
        if not rule:
            failures.append(f"{name} has no edge")
            continue
        if not pin["shapes"]:
            failures.append(f"pfe.lef pin {name} has no shape")
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, width, height)
            if (edge, layer) != rule:
                failures.append(f"pfe.lef pin {name} lies on {edge or 'no edge'} in {layer}, not {rule[0]} in {rule[1]}")
        edges[rule[0]] = edges.get(rule[0], 0) + 1

    # Liberty pins and buses
    for corner, library in libraries.items():
        lib = f"pfe_{corner}.lib"
        if library["name"] != f"pfe_{corner}":
            failures.append(f"{lib} holds library {library['name']}")
        for name in sorted(set(library["ports"]) - set(ports)):
            failures.append(f"{lib} has pin {name}, which pfe.v lacks")
        for name, direction in ports.items():
            if name not in library["ports"]:
                failures.append(f"{lib} lacks pin {name}")
            elif library["ports"][name] != direction:
                failures.append(f"{lib} gives {name} as {library['ports'][name]}, pfe.v as {direction}")
        for name, span in buses.items():
            if library["buses"].get(name) != span:
                failures.append(f"{lib} gives bus {name} as {library['buses'].get(name)}, pfe.v as {span}")

    # constraints naming every port
    for mode, names in named.items():
        sdc = f"pfe_{mode}.sdc"
        for name in sorted(set(names) - set(ports)):
            failures.append(f"{sdc} names port {name}, which pfe.v lacks")
        for name, direction in ports.items():
            commands = names.get(name, set())
            wanted = {"create_clock", "set_input_delay", "set_case_analysis"} if direction == "input" else {"set_output_delay"}
            wrong = {"set_output_delay"} if direction == "input" else {"set_input_delay", "set_case_analysis", "create_clock"}
            if not commands & wanted:
                failures.append(f"{sdc} leaves {direction} {name} unconstrained")
            if commands & wrong:
                failures.append(f"{sdc} gives {direction} {name} {', '.join(sorted(commands & wrong))}")

    report.append("ports\n")
    report.append(f"pfe.v: {len(ports)} ports, {sum(1 for d in ports.values() if d == 'input')} in, "
                  f"{sum(1 for d in ports.values() if d == 'output')} out, buses "
                  + ", ".join(f"{name}[{high}:{low}]" for name, (high, low) in buses.items()))
    report.append(f"pfe.lef: {width} x {height} um, " + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())))
    report.append("pfe_*.lib, pfe_*.sdc: read against the same list\n")
    return ports, buses


def check_constraints(records, mode, corner, failures, report, unused):
    label = f"pfe_{mode}.sdc at {corner}"
    for (message,) in records.get("link_message", []):
        failures.append(f"pfe.v at {corner}: {message}")
    for (message,) in records.get("sdc_message", []):
        failures.append(f"{label}: {message}")
    for (message,) in records.get("spef_message", []):
        failures.append(f"pfe.spef at {corner}: {message}")
    for name, dangling in records.get("unannotated", []):
        if dangling != "1":
            failures.append(f"pfe.spef has no parasitics for the net of {name}")
    items = {}
    for heading, name, is_unused in records.get("setup_item", []):
        items.setdefault(heading, []).append((name, is_unused == "1"))
    for (heading,) in records.get("setup_warning", []):
        listed = items.get(heading, [])
        if "unconstrained endpoint" in heading and listed and all(is_unused for _, is_unused in listed):
            unused.update(name for name, _ in listed)
            continue
        # spare flops keep their clock pins on a tie cell until an ECO wires them
        if "unclocked register" in heading and listed and all(name.startswith("spare_") for name, _ in listed):
            continue
        names = [name for name, is_unused in listed if not is_unused] or ["(none listed)"]
        failures.append(f"{label}: {heading} {' '.join(names[:5])}{' ...' if len(names) > 5 else ''}")
    report.append(f"{label:22} {len(records.get('sdc_message', []))} messages, "
                  f"{len(records.get('setup_warning', []))} setup warnings, "
                  f"{sum(1 for _, dangling in records.get('unannotated', []) if dangling == '1')} unloaded drivers without parasitics")


def compare(corner, signed, flat, model, tolerance, failures, rows):
    worst = (0.0, "")
    for port in sorted(set(flat) | set(model)):
        if group_of(port) == "other":
            failures.append(f"{port} belongs to no port group")
    for group, _ in GROUPS:
        if group == "clocks":
            continue
        members = [port for port in flat if group_of(port) == group]
        for index, check in enumerate(("setup", "hold")):
            timed = [port for port in members if flat[port][index] is not None]
            largest, where = 0.0, "-"
            for port in members:
                if port not in model:
                    failures.append(f"model at {corner} lacks port {port}")
                    continue
                ours, theirs = flat[port][index], model[port][index]
                if (ours is None) != (theirs is None):
                    side = "flat netlist" if theirs is None else "model"
                    failures.append(f"{corner} {check} at {port} is timed in the {side} only")
                    continue
                if ours is None:
                    continue
                difference = theirs - ours
                if abs(difference) > abs(largest):
                    largest, where = difference, port
                if abs(difference) > tolerance:
                    failures.append(f"{corner} {check} at {port}: model slack {theirs:.1f} ps, flat {ours:.1f} ps, "
                                 f"off by {difference:+.1f} ps")
            pick = lambda table: min((table[port][index] for port in timed if port in table and table[port][index] is not None),
                                     default=None)
            rows.append((corner, group, check, len(timed), fmt(pick(signed)), fmt(pick(flat)), fmt(pick(model)),
                         f"{largest:+.1f}" if timed else "-", where if timed else "-"))
            if abs(largest) > abs(worst[0]):
                worst = (largest, f"{group} {check} at {corner}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pnr", required=True, help="layout tool command that runs a Tcl file")
    parser.add_argument("--tech-lef", required=True, help="technology LEF read ahead of pfe.lef")
    parser.add_argument("--lef-reader", default="openroad -no_init -exit", help="OpenROAD command that runs a Tcl file")
    parser.add_argument("--settings", default=str(REPOSITORY / "flow" / "settings.tcl"),
                        help="flow settings holding the outline and keepout_size")
    parser.add_argument("--outline", help="floorplan plan (JSON) whose die is the outline, for a derivative whose outline is computed")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--model-modes", nargs="+", default=MODEL_MODES,
                        help="modes, among --modes, under which the models are compared with the flat timing")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--timeout", type=float, default=1800, help="s for one session")
    args = parser.parse_args()

    start = time.monotonic()
    failures = []
    report = []
    times = {}
    rows = []
    unused = set()
    worst = (0.0, "")
    square = None
    try:
        Path(args.work).mkdir(parents=True, exist_ok=True)
        for name in ["pfe.v", "pfe.lef", "pfe.spef"] + [f"pfe_{c}.lib" for c in args.corners] + [f"pfe_{m}.sdc" for m in args.modes]:
            if not (Path(args.views) / name).is_file():
                raise FileNotFoundError(f"no {name} in {args.views}")
        ports, buses = check_ports(args, failures, report)
        square = check_obstructions(args, failures, report, times)
        wrapper(ports, buses, Path(args.work) / "pfe_top.v")

        # constraints on the final netlist, one mode and corner a session
        report.append("constraints on pfe.v with pfe.spef\n")
        mode_records = {}
        for corner in args.corners:
            for mode in args.modes:
                settings = {"VIEWS_SIDE": "flat", "MODES": mode, "CORNERS": corner,
                            "VIEWS_SDC": str((Path(args.views) / f"pfe_{mode}.sdc").resolve())}
                if mode in args.model_modes:
                    pins = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]",
                                                 (Path(args.views) / f"pfe_{mode}.sdc").read_text())))
                    pin_list = Path(args.work) / f"reference_pins_{mode}.txt"
                    pin_list.write_text("\n".join(pins) + "\n")
                    settings["VIEWS_REFERENCE_PINS"] = str(pin_list.resolve())
                records = run_session(args, f"flat_{mode}_{corner}", settings, times)
                check_constraints(records, mode, corner, failures, report, unused)
                mode_records[(mode, corner)] = records
        if unused:
            report.append(f"inputs that meet no cell, left out as unconstrained endpoints: {' '.join(sorted(unused, key=str))}")

        # models against the flat timing, both under the same constraints
        for mode in args.model_modes:
            if mode not in args.modes:
                raise ValueError(f"model mode {mode} is not among the modes {' '.join(args.modes)}")
            for corner in args.corners:
                records = mode_records[(mode, corner)]
                arrivals = {(pin, clock): (float(early), float(late)) for pin, clock, early, late in records.get("reference", [])}
                target = Path(args.work) / f"compare_{mode}_{corner}.sdc"
                comparison_sdc(Path(args.views) / f"pfe_{mode}.sdc", arrivals, target, failures)
                common = {"MODES": mode, "CORNERS": corner, "VIEWS_SDC": str(target.resolve())}
                flat = run_session(args, f"compare_flat_{mode}_{corner}", dict(common, VIEWS_SIDE="flat"), times)
                model = run_session(args, f"compare_model_{mode}_{corner}",
                                    dict(common, VIEWS_SIDE="model", VIEWS_WRAPPER=str((Path(args.work) / "pfe_top.v").resolve())), times)
                for (message,) in model.get("link_message", []):
                    failures.append(f"model at {corner}: {message}")
                for (message,) in model.get("sdc_message", []):
                    failures.append(f"comparison constraints on the model at {corner}: {message}")
                found = compare(f"{mode} {corner}", slacks(records), slacks(flat), slacks(model), args.tolerance, failures, rows)
                if abs(found[0]) >= abs(worst[0]):
                    worst = found
    except Exception as error:
        failures.append(f"crashed: {error}")

    # report
    elapsed = time.monotonic() - start
    report.append(f"\nmodel slack against flat slack in ps, modes {' '.join(args.model_modes)}, tolerance {args.tolerance} ps")
    report.append("flat: the mode's SDC as written; compared: reference pins resolved at the corner, latency counted in "
                  "every maximum delay, read by both sides\n")
    header = ("mode, corner", "group", "check", "ports", "flat", "compared", "model", "largest", "at")
    widths = [13, 18, 5, 5, 8, 8, 8, 7, 24]
    report.append("  ".join(f"{word:<{width}}" for word, width in zip(header, widths)))
    for row in rows:
        report.append("  ".join(f"{str(word):<{width}}" for word, width in zip(row, widths)))
    report.append("\nsessions in s: " + ", ".join(f"{label} {seconds:.1f}" for label, seconds in times.items())
                  + f"; whole check {elapsed:.1f}")
    if failures:
        report.append(f"\n{len(failures)} failures")
        report.extend(failures)
    try:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(report) + "\n")
    except OSError as error:
        failures.append(f"no report: {error}")

    if failures:
        more = f" (and {len(failures) - 1} more, {args.report})" if len(failures) > 1 else ""
        print(f"views_check: FAIL {failures[0]}{more}")
        return 1
    print(f"views_check: PASS {len(ports)} ports alike in pfe.v, pfe.lef, {len(args.corners)} models and "
          f"{len(args.modes)} SDC; pfe.lef read back clean, open in the {square:g} um square on {len(OPEN_LAYERS)} "
          f"layers and closed on {len(CLOSED_LAYERS)}; SDC clean on pfe.v at {', '.join(args.corners)}; "
          f"models within {args.tolerance} ps of the flat timing (largest {worst[0]:+.1f} ps, {worst[1]}); {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
