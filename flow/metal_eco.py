#!/usr/bin/env python3
"""Metal-only ECO on the routed base layers, from a patch list written by hand.

Spares are taken by query, the edits are made by the layout tool, the changed nets are routed in a
scratch copy in which every other net is held as special wiring, and their wires are spliced back
into the patched DEF. The result must differ from the base only in the changed nets."""

import argparse
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SPARE_OUTPUT = "Y"
DRC_COLUMNS = 20
DRC_ROWS = 15


def fail(message):
    sys.exit(f"metal_eco: FAIL {message}")


def sections(lines):
    """First and last line of each top-level DEF section."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES|NONDEFAULTRULES) ", line)
        if match:
            found[match.group(1)] = [index, None]
        match = re.match(r"^END (COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES|NONDEFAULTRULES)\b", line)
        if match:
            found[match.group(1)][1] = index
    return found


def net_entries(lines, span):
    """Net name to its lines, in order, for the NETS section."""
    entries = {}
    order = []
    name = None
    for line in lines[span[0] + 1:span[1]]:
        match = re.match(r"^    - (\S+)", line)
        if match:
            name = match.group(1)
            entries[name] = []
            order.append(name)
        entries[name].append(line)
    return entries, order


def connections(entry):
    text = " ".join(entry)
    head = re.split(r"\s\+\s", text.split(" - ", 1)[1], maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def components(lines, span):
    placed = {}
    for line in lines[span[0] + 1:span[1]]:
        match = re.match(r"^    - (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            placed[name] = (master, int(x), int(y), orient)
    return placed


def pin_places(lines, span):
    places = {}
    name = None
    for line in lines[span[0] + 1:span[1]]:
        match = re.match(r"^    - (\S+)", line)
        if match:
            name = match.group(1)
        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if match and name:
            places[name] = (int(match.group(1)), int(match.group(2)))
    return places


def macro_sizes(lef_files, dbu):
    sizes = {}
    for path in lef_files:
        master = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^MACRO (\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"^\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and master:
                sizes[master] = (round(float(match.group(1)) * dbu), round(float(match.group(2)) * dbu))
    return sizes


def run_tool(pnr, script, log, env):
    with open(log, "w") as stream:
        status = subprocess.run(pnr.split() + [script], stdout=stream, stderr=subprocess.STDOUT, env=env).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        fail(f"{script} exited with {status}, log {log}:\n" + "\n".join(tail))


def route_points(entry):
    """Corner points of each routed segment and via of a net, in DEF units."""
    points = []
    for line in entry:
        body = re.sub(r"^\s*(?:\+ ROUTED|NEW)\s+", "", line)
        if body == line and not re.match(r"^\s*(\+ ROUTED|NEW)", line):
            continue
        layer = body.split()[0] if body.split() else ""
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
            if last is None and x == "*":
                continue
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and "RECT" not in body:
                points.append((layer, last, (x, y)))
            else:
                points.append((layer, (x, y), (x, y)))
            last = (x, y)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="spliced DEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    args = parser.parse_args()

    patch = tomllib.loads(Path(args.patch).read_text())
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    base_lines = Path(args.base_def).read_text().splitlines()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(base_lines[:40])).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "\n".join(base_lines[:80]))
    die_width, die_height = int(die.group(3)), int(die.group(4))
    base_sections = sections(base_lines)
    placed = components(base_lines, base_sections["COMPONENTS"])
    ports = pin_places(base_lines, base_sections["PINS"])
    base_nets, _ = net_entries(base_lines, base_sections["NETS"])
    sizes = macro_sizes(args.lef, dbu)
    report = []

    # pins in use
    net_size = {}
    for entry in base_nets.values():
        pins = connections(entry)
        for pin in pins:
            net_size[pin] = len(pins)
    used = set(net_size)

    def centre(name):
        if name in chosen:
            name = chosen[name]
        if name in placed:
            master, x, y, orient = placed[name]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            return x + width / 2, y + height / 2
        if name in ports:
            return ports[name]
        fail(f"{name} is neither a cell, a port nor an earlier spare")

    # spares by query
    # A spare is free while its output is on no net. The distance runs from the mean of what it
    # serves to the spare's centre, along x and y.
    chosen = {}
    edits = []
    for item in patch.get("reconnect", []):
        instance, pin = item["pin"].split("/")
        if instance not in placed:
            fail(f"no cell {instance} in the base")
        edits.append((instance, pin, item["net"]))
    taken = set()
    for spare in patch.get("spare", []):
        points = [centre(name) for name in spare["near"]]
        target_x = sum(point[0] for point in points) / len(points)
        target_y = sum(point[1] for point in points) / len(points)
        pattern = re.compile(rf"spare_\d+_{spare['kind']}(_\d+)?")
        best = None
        for name in sorted(placed):
            if not pattern.fullmatch(name) or name in taken or (name, SPARE_OUTPUT) in used:
                continue
            x, y = centre(name)
            distance = abs(x - target_x) + abs(y - target_y)
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            fail(f"no free spare of kind {spare['kind']}")
        distance, name = best
        taken.add(name)
        chosen[spare["label"]] = name
        for pin, net in spare["pins"].items():
            edits.append((name, pin, net))
        report.append(f"spare {spare['label']}: {name} ({placed[name][0]}), {distance / dbu:.1f} um from what it serves")

    # revision ties, found by name
    # The base must read the patch's base revision, and the moves must give its new one.
    def driving_level(bit):
        levels = []
        for level, pin in (("hi", "H"), ("lo", "L")):
            key = (f"u_ahb_regs.u_revision.bit{bit}_tie_{level}", pin)
            if net_size.get(key, 0) > 1:
                levels.append(level)
        if len(levels) != 1:
            fail(f"revision bit {bit} has {len(levels)} driving ties in the base")
        return levels[0]

    levels = {bit: driving_level(bit) for bit in range(8)}
    base_revision = sum(1 << bit for bit, level in levels.items() if level == "hi")
    if base_revision != patch["base_revision"]:
        fail(f"the base reads revision {base_revision:#04x}, not {patch['base_revision']:#04x}")
    for tie in patch.get("tie", []):
        levels[tie["bit"]] = tie["to"]
    new_revision = sum(1 << bit for bit, level in levels.items() if level == "hi")
    if new_revision != patch["revision"]:
        fail(f"the tie moves give revision {new_revision:#04x}, not {patch['revision']:#04x}")
    report.append(f"base {patch['base_commit']}, revision {base_revision:#04x} to {new_revision:#04x}")
    for tie in patch.get("tie", []):
        prefix = f"u_ahb_regs.u_revision.bit{tie['bit']}_tie_"
        target, other = (prefix + tie["to"], prefix + ("hi" if tie["to"] == "lo" else "lo"))
        target_pin, other_pin = ("L", "H") if tie["to"] == "lo" else ("H", "L")
        nets = {}
        for name, entry in base_nets.items():
            pins = connections(entry)
            if (other, other_pin) in pins:
                nets["driving"] = (name, len(pins))
            if (target, target_pin) in pins:
                nets["open"] = (name, len(pins))
        if "driving" not in nets or nets["driving"][1] < 2:
            fail(f"revision bit {tie['bit']} is not driven by {other} in the base")
        if "open" in nets and nets["open"][1] > 1:
            fail(f"revision bit {tie['bit']}: {target} already drives a load")
        edits.append((target, target_pin, nets["driving"][0]))
        edits.append((other, other_pin, nets["open"][0] if "open" in nets else f"eco_revision_{tie['bit']}_open"))
        report.append(f"tie bit {tie['bit']}: {nets['driving'][0]} moves from {other} to {target}")

    # edits and the scratch copy, then the changed nets alone
    edit_file = work / "edits.tcl"
    with open(edit_file, "w") as stream:
        stream.write("set eco_edits {\n")
        for instance, pin, net in edits:
            stream.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        stream.write("}\n")
    env = dict(os.environ, BASE_DEF=args.base_def, ECO_EDITS=str(edit_file), ECO_CHANGED=str(work / "changed.txt"),
               ECO_PATCHED=str(work / "patched.def"), ECO_SCRATCH=str(work / "scratch.def"),
               ECO_ROUTED=str(work / "routed.def"), ECO_ROUTED_DRC=str(work / "routed_drc.rpt"))
    run_tool(args.pnr, "flow/eco_edit.tcl", work / "edit.log", env)
    run_tool(args.pnr, "flow/eco_route.tcl", work / "route.log", env)
    changed = Path(env["ECO_CHANGED"]).read_text().split()
    drc_lines = Path(env["ECO_ROUTED_DRC"]).read_text().splitlines() if Path(env["ECO_ROUTED_DRC"]).exists() else []
    violations = sum(1 for line in drc_lines if line.startswith("violation type"))
    if violations:
        fail(f"the router left {violations} violations, {env['ECO_ROUTED_DRC']}")

    # splice
    patched_lines = Path(env["ECO_PATCHED"]).read_text().splitlines()
    routed_lines = Path(env["ECO_ROUTED"]).read_text().splitlines()
    patched_sections = sections(patched_lines)
    routed_sections = sections(routed_lines)
    patched_nets, patched_order = net_entries(patched_lines, patched_sections["NETS"])
    routed_nets, _ = net_entries(routed_lines, routed_sections["NETS"])
    for name in changed:
        if name not in routed_nets or name not in patched_nets:
            fail(f"changed net {name} is missing from the routed or the patched DEF")
        if connections(routed_nets[name]) != connections(patched_nets[name]):
            fail(f"changed net {name} has other pins in the routed copy")
        if len(connections(routed_nets[name])) > 1 and not any("ROUTED" in line for line in routed_nets[name]):
            fail(f"changed net {name} was not routed")
    if "VIAS" in routed_sections:
        routed_vias = routed_lines[routed_sections["VIAS"][0] + 1:routed_sections["VIAS"][1]]
        patched_vias = patched_lines[patched_sections["VIAS"][0] + 1:patched_sections["VIAS"][1]]
        if routed_vias != patched_vias:
            fail("the router made vias that the base does not define")
    nets_start, nets_end = patched_sections["NETS"]
    spliced = patched_lines[:nets_start + 1]
    for name in patched_order:
        spliced += routed_nets[name] if name in changed else patched_nets[name]
    spliced += patched_lines[nets_end:]

    # the base, line for line, outside the changed nets
    if base_lines[:base_sections["NETS"][0]] != patched_lines[:nets_start]:
        fail("the DEF differs from the base ahead of its nets (cells, pins, rows, tracks, vias or supply wires)")
    if base_lines[base_sections["NETS"][1]:] != patched_lines[nets_end:]:
        fail("the DEF differs from the base after its nets")
    spliced_sections = sections(spliced)
    spliced_nets, _ = net_entries(spliced, spliced_sections["NETS"])
    for name, entry in base_nets.items():
        if name not in changed and spliced_nets.get(name) != entry:
            fail(f"net {name} is not in the patch but differs from the base")
    added = sorted(set(spliced_nets) - set(base_nets))
    if set(added) - set(changed):
        fail(f"nets {' '.join(sorted(set(added) - set(changed)))} are new but not routed by the patch")
    Path(args.out).write_text("\n".join(spliced) + "\n")

    # layers and DRC windows of the new wiring
    tile_width = die_width / DRC_COLUMNS
    tile_height = die_height / DRC_ROWS
    layers = set()
    windows = set()
    report.append("")
    report.append("net\tpins\tlayers\twire_um")
    for name in changed:
        segments = route_points(spliced_nets[name])
        net_layers = sorted({layer for layer, _, _ in segments})
        layers.update(net_layers)
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for _, a, b in segments) / dbu
        for _, a, b in segments:
            steps = max(1, math.ceil(max(abs(a[0] - b[0]) / tile_width, abs(a[1] - b[1]) / tile_height) * 4))
            for step in range(steps + 1):
                x = a[0] + (b[0] - a[0]) * step / steps
                y = a[1] + (b[1] - a[1]) * step / steps
                column = min(DRC_COLUMNS - 1, int(x // tile_width))
                row = min(DRC_ROWS - 1, int(y // tile_height))
                windows.add(row * DRC_COLUMNS + column)
        report.append(f"{name}\t{len(connections(spliced_nets[name]))}\t{','.join(net_layers)}\t{length:.1f}")
    report.append("")
    report.append(f"layers of the new wiring: {' '.join(sorted(layers))}")
    report.append(f"drc windows crossed ({len(windows)}): {' '.join(str(window) for window in sorted(windows))}")
    (work / "windows.txt").write_text("\n".join(str(window) for window in sorted(windows)) + "\n")
    report.append(f"metal_eco: PASS {len(edits)} pin edits, {len(chosen)} spares, {len(changed)} nets rerouted, "
                  "cells and every other net as in the base")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
