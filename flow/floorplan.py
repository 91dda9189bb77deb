#!/usr/bin/env python3
"""Outline, macro and pin plan of pfe, written as Tcl for the floorplan stage."""

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048
PIN_WIDTH, PIN_LENGTH = 0.024, 0.084


def read_settings(paths):
    """Settings of the flow, a later file overriding an earlier one."""
    settings = {}
    for line in "\n".join(Path(path).read_text() for path in paths).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_macros(paths):
    """Size of every macro, and the centres of the SRAMs' read data pins above their origin."""
    sizes = {}
    read_pins = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin and pin.startswith("rd_out["):
                read_pins.setdefault(name, []).append((float(words[2]) + float(words[4])) / 2)
    return sizes, {name: (min(ys), max(ys)) for name, ys in read_pins.items()}


def read_netlist(path):
    """Instance count by cell, and the ports with their widths and directions."""
    text = Path(path).read_text()
    module = text[text.index("module pfe"):]
    module = module[:module.index("endmodule")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
        size = 1
        if width:
            high, low = map(int, width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    cells = {}
    for cell in re.findall(r"^\s*([A-Za-z][\w]*)\s+(?:\\\S+|\w+)\s*\(", module, re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[cell] = cells.get(cell, 0) + 1
    return cells, ports


def snap(value, step, origin=0.0, mode="nearest"):
    count = (value - origin) / step
    if mode == "up":
        count = math.ceil(count - 1e-6)
    elif mode == "down":
        count = math.floor(count + 1e-6)
    else:
        count = round(count)
    return round(origin + count * step, 4)


def macro_y(desired, pin_offset, mode):
    """A row position near desired at which the macro's M4 pins sit on M4 tracks."""
    base = snap(desired, ROW_HEIGHT, mode=mode)
    step = -ROW_HEIGHT if mode == "down" else ROW_HEIGHT
    for attempt in range(64):
        y = round(base + attempt * step, 4)
        phase = (y + pin_offset - M4_OFFSET) / M4_PITCH
        if abs(phase - round(phase)) < 1e-6:
            return y
    raise SystemExit(f"no track-aligned row near {desired}")


def pin_offset(size, first, orientation):
    """Centre of rd_out[0] above the macro's origin after orientation."""
    return size[1] - first if orientation in ("MX", "R180") else first


class Edge:
    """Free tracks along one die edge."""

    def __init__(self, low, high, offset, pitch):
        self.offset = offset
        self.pitch = pitch
        self.first = math.ceil((low - offset) / pitch)
        self.last = math.floor((high - offset) / pitch)
        self.used = set()

    def position(self, track):
        return round(self.offset + track * self.pitch, 4)

    def block(self, centre, count, spacing):
        """Contiguous tracks for count pins spacing tracks apart, centred as near centre as is free."""
        span = (count - 1) * spacing
        start = round((centre - self.offset) / self.pitch) - span // 2
        start = min(max(start, self.first), self.last - span)
        for shift in range(0, self.last - self.first):
            for candidate in (start + shift, start - shift):
                tracks = [candidate + index * spacing for index in range(count)]
                if tracks[0] < self.first or tracks[-1] > self.last:
                    continue
                if all(not self.near(track, spacing) for track in tracks):
                    self.used.update(tracks)
                    return [self.position(track) for track in tracks]
        raise SystemExit(f"edge full: {count} pins near {centre}")

    def near(self, track, spacing):
        return any(abs(track - other) < spacing for other in self.used)


def bits(ports, name):
    direction, size = ports[name]
    return [name] if size == 1 else [f"{name}[{index}]" for index in range(size)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, a later one overriding")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--pins-from", help="plan whose pins a drop-in takes unchanged, outline included")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    bank_macro = settings["bank_macro"]
    weights_macro = settings["weights_macro"]
    halves = int(settings["bank_halves"])
    sizes, read_pins = read_lef_macros(args.lef)
    cells, ports = read_netlist(args.netlist)

    # area with scan flops in
    cell_area = 0.0
    macro_area = 0.0
    scan_flops = 0
    for cell, count in cells.items():
        if cell not in sizes:
            raise SystemExit(f"no LEF size for {cell}")
        if cell in (bank_macro, weights_macro):
            macro_area += count * sizes[cell][0] * sizes[cell][1]
            continue
        swapped = re.sub(r"^DFFHQN(x\d)_", r"SDFH\1_", cell)
        if swapped != cell:
            scan_flops += count
        width, height = sizes[swapped]
        cell_area += count * width * height
    if cells.get(bank_macro) != 8 * halves or cells.get(weights_macro) != 1:
        raise SystemExit(f"expected {8 * halves} {bank_macro} and 1 {weights_macro}, "
                         f"found {cells.get(bank_macro)} and {cells.get(weights_macro)}")

    # outline: frozen, or a core of the target utilization at the aspect ratio, snapped to the site
    # width and row height, checked against what the netlist needs at the placement density
    margin = settings["core_margin"]
    if "target_utilization" in settings:
        aspect = settings["core_aspect_x"] / settings["core_aspect_y"]
        target_area = (cell_area + macro_area) / settings["target_utilization"]
        core_width = snap(math.sqrt(target_area * aspect), SITE_WIDTH)
        core_height = snap(core_width / aspect, ROW_HEIGHT)
        die_width = round(core_width + 2 * margin, 4)
        die_height = round(core_height + 2 * margin, 4)
        print(f"outline: {(cell_area + macro_area):.1f} um2 / {settings['target_utilization']} = {target_area:.1f} um2 of core, "
              f"aspect {aspect:.4f}, snapped to {core_width} x {core_height} um, die {die_width} x {die_height} um")
    else:
        die_width = settings["die_width"]
        die_height = settings["die_height"]
        core_width = round(die_width - 2 * margin, 4)
        core_height = round(die_height - 2 * margin, 4)
    core = (margin, margin, round(margin + core_width, 4), round(margin + core_height, 4))
    core_area = core_width * core_height
    density = cell_area / (core_area - macro_area)
    print(f"starting utilization {(cell_area + macro_area) / core_area:.4f}, "
          f"cell density outside the macros {density:.4f}, placement density {settings['place_density']}")
    if density > settings["place_density"]:
        raise SystemExit(f"cells of {cell_area:.1f} um2 do not fit the core at density {settings['place_density']}")
    keepout = settings["keepout_size"]

    # banks: two rows of two mirrored pairs, pin edges facing a channel, read pins facing the band
    # A bank of two halves is a stack of them, the low half on the band side, stack_gap apart.
    bank_width, half_height = sizes[bank_macro]
    stack_gap = settings.get("stack_gap", 0.0)
    bank_height = round(halves * half_height + (halves - 1) * stack_gap, 4)
    channel = snap(settings["bank_channel"], SITE_WIDTH, mode="up")
    gap = snap(settings["macro_gap"], SITE_WIDTH, mode="up")
    halo = settings["macro_halo"]
    row_offsets = {}
    for row, start in (("south", keepout + halo), ("north", core[0])):
        x = snap(start, SITE_WIDTH, core[0], "up")
        row_offsets[row] = []
        for pair in range(2):
            row_offsets[row].append(x)
            x = snap(x + bank_width + channel, SITE_WIDTH, core[0], "up")
            row_offsets[row].append(x)
            x = snap(x + bank_width + gap, SITE_WIDTH, core[0], "up")
    # In a mirrored stack the outer half is flipped against the inner one, so that their pin-free ends
    # meet, and the south row's outer half stands unflipped at the core's edge.
    stack = settings.get("stack_order", "same")
    if stack not in ("same", "mirrored"):
        raise SystemExit(f"no stack order {stack}")
    south_first = "R0" if halves > 1 and stack == "mirrored" else "MX"
    south_y = macro_y(core[1], pin_offset(sizes[bank_macro], read_pins[bank_macro][0], south_first), "up")
    north_y = macro_y(core[3] - bank_height, pin_offset(sizes[bank_macro], read_pins[bank_macro][0], "R0"), "down")
    step_height = half_height + stack_gap
    # Bank b holds ring[2:0] = b and gather reads three adjacent rings, so the banks run round
    # the band: 0 to 3 west to east along the south row, 4 to 7 east to west along the north row.
    # Read data leave at the bottom of an unflipped bank, so the south row is flipped to face the band.
    macros = []
    south_orient = ["R180", "MX", "R180", "MX"]
    north_orient = ["MY", "R0", "MY", "R0"]
    for slot in range(4):
        for row, bank, y, orient in (("south", slot, south_y, south_orient[slot]), ("north", 7 - slot, north_y, north_orient[slot])):
            if halves == 1:
                macros.append({"role": "bank", "index": bank, "x": row_offsets[row][slot], "y": y, "orient": orient})
                continue
            flipped = {"R0": "MX", "MY": "R180", "MX": "R0", "R180": "MY"}
            for half, name in enumerate(("low", "high")):
                step = half if row == "north" else halves - 1 - half
                outer = half == halves - 1
                turned = flipped[orient] if stack == "mirrored" and outer else orient
                macros.append({"role": "half", "index": f"{bank}.{name}", "x": row_offsets[row][slot],
                               "y": round(y + step * step_height, 4), "orient": turned})
    for macro in macros:
        centre = macro["y"] + pin_offset(sizes[bank_macro], read_pins[bank_macro][0], macro["orient"])
        phase = (centre - M4_OFFSET) / M4_PITCH
        if abs(phase - round(phase)) > 1e-6:
            raise SystemExit(f"bank {macro['index']} at {macro['y']} um {macro['orient']} has its pins off the M4 tracks")
    macros.sort(key=lambda macro: str(macro["index"]))
    band = (round(south_y + bank_height, 4), north_y)

    # weight macro: pins east, read pins as near the die's middle height as the rows allow, in the
    # middle of the die or, where the core is too narrow for that, just east of the north row
    weight_width, weight_height = sizes[weights_macro]
    read_centre = sum(read_pins[weights_macro]) / 2
    column = settings.get("weight_column", "centre")
    if column == "centre":
        weight_x = snap(die_width / 2 - weight_width / 2, SITE_WIDTH, core[0])
    elif column == "after_north_row":
        weight_x = snap(row_offsets["north"][-1] + bank_width + gap, SITE_WIDTH, core[0], "up")
    else:
        raise SystemExit(f"no weight column {column}")
    if weight_x + weight_width + halo > core[2]:
        raise SystemExit("weight macro does not fit the core's width")
    lowest = core[1]
    highest = core[3] - weight_height
    for row, y in (("south", south_y), ("north", north_y)):
        start = row_offsets[row][0]
        end = row_offsets[row][-1] + bank_width
        if weight_x - halo < end and weight_x + weight_width + halo > start:
            if row == "south":
                lowest = max(lowest, y + bank_height + halo)
            else:
                highest = min(highest, y - halo - weight_height)
    if lowest > highest:
        raise SystemExit("weight macro does not fit between the bank rows")
    desired = min(max(die_height / 2 - read_centre, lowest), highest)
    pin_shift = pin_offset(sizes[weights_macro], read_pins[weights_macro][0], "MY")
    weight_y = macro_y(desired, pin_shift, "up" if desired == lowest else "down" if desired == highest else "nearest")
    if not lowest - 1e-6 <= weight_y <= highest + 1e-6:
        raise SystemExit("no track-aligned place for the weight macro between the bank rows")
    macros.append({"role": "weights", "index": 0, "x": weight_x, "y": weight_y, "orient": "MY"})
    read_y = round(weight_y + read_centre, 3)

    # pins
    pins = []
    west = Edge(keepout + 2.0, die_height - 2.0, M4_OFFSET, M4_PITCH)
    east = Edge(2.0, die_height - 2.0, M4_OFFSET, M4_PITCH)
    north = Edge(2.0, die_width - 2.0, M5_OFFSET, M5_PITCH)

    # A pin's shape lies wholly inside the die with its outer end on the edge, since a shape
    # that crosses the edge leaves the router no access for a later incremental route.
    inset = PIN_LENGTH / 2
    sizes = {"west": (PIN_LENGTH, PIN_WIDTH), "east": (PIN_LENGTH, PIN_WIDTH), "north": (PIN_WIDTH, PIN_LENGTH)}

    def place(edge_name, edge, layer, names, centre, pitch):
        spacing = max(1, round(pitch / edge.pitch))
        for name, position in zip(names, edge.block(centre, len(names), spacing)):
            x, y = {
                "west": (inset, position),
                "east": (round(die_width - inset, 4), position),
                "north": (position, round(die_height - inset, 4)),
            }[edge_name]
            width, height = sizes[edge_name]
            pins.append({"name": name, "edge": edge_name, "layer": layer, "x": x, "y": y, "width": width, "height": height})

    # point input: beside the binning band
    point = bits(ports, "s_axis_tdata") + ["s_axis_tvalid", "s_axis_tlast", "s_axis_tready"]
    place("west", west, "M4", point, (band[0] + band[1]) / 2, settings["west_pin_pitch"])

    # feature output: level with the lane groups
    feature = ["m_axis_tvalid", "m_axis_tready", "m_axis_tlast"] + bits(ports, "m_axis_tuser") + bits(ports, "m_axis_tdata")
    east_pitch = min(settings["east_pin_pitch"], (die_height - 6.0) / len(feature))
    place("east", east, "M4", feature, read_y, east_pitch)

    # AHB above the weight macro, with its clock and reset beside it
    ahb = ["hsel"] + bits(ports, "htrans") + ["hwrite", "hready"] + bits(ports, "hsize") + bits(ports, "haddr")
    ahb += bits(ports, "hwdata") + ["hreadyout", "hresp"] + bits(ports, "hrdata")
    weight_centre = weight_x + weight_width / 2
    place("north", north, "M5", ahb, weight_centre, settings["north_pin_pitch"])
    place("north", north, "M5", ["hclk", "hresetn"], weight_centre - weight_width, 1.0)

    # compute clock, reset and test controls at the middle of the north edge
    place("north", north, "M5", ["clk", "rst_n", "scan_en", "test_mode"], die_width / 2, 1.0)

    # one pin pair for each chain, above the strip of die that the chain covers
    chains = int(settings["scan_chains"])
    hclk_chains = int(settings["scan_chains_hclk"])
    clk_chains = chains - hclk_chains
    for chain in range(clk_chains):
        centre = core[0] + (chain + 0.5) * core_width / clk_chains
        place("north", north, "M5", [f"scan_in[{chain}]", f"scan_out[{chain}]"], centre, 1.0)
    for chain in range(clk_chains, chains):
        place("north", north, "M5", [f"scan_in[{chain}]", f"scan_out[{chain}]"], weight_centre + weight_width, 1.0)

    # a drop-in keeps the pins of the macro that it replaces, shape for shape
    if args.pins_from:
        source = json.loads(Path(args.pins_from).read_text())
        if source["die"] != [0.0, 0.0, die_width, die_height]:
            raise SystemExit(f"outline {die_width} x {die_height} um differs from {args.pins_from}'s {source['die']}")
        pins = source["pins"]
        print(f"pins: {len(pins)} taken from {args.pins_from}")

    named = {pin["name"] for pin in pins}
    every = {bit for port in ports for bit in bits(ports, port)}
    if named != every:
        raise SystemExit(f"pins without a place: {sorted(every - named)}; places without a port: {sorted(named - every)}")

    plan = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": list(core),
        "keepout": [0.0, 0.0, keepout, keepout],
        "cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "core_area_um2": round(core_area, 3),
        "utilization": round((cell_area + macro_area) / core_area, 4),
        "scan_flops": scan_flops,
        "band": list(band),
        "read_span_y": read_y,
        "macros": macros,
        "pins": pins,
    }
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")

    lines = [
        f"# generated by flow/floorplan.py from {args.netlist}",
        "",
        "# outline",
        f"# cells {cell_area:.1f} um2 with {scan_flops} scan flops, macros {macro_area:.1f} um2,",
        f"# core {core_width} x {core_height} um = {core_area:.1f} um2, utilization {plan['utilization']:.4f}",
        f"set die_area {{0 0 {die_width} {die_height}}}",
        f"set core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}}",
        f"set keepout {{0 0 {keepout} {keepout}}}",
        "",
        "# macros: role, index, x, y, orientation",
        "set macro_places {",
    ]
    for macro in macros:
        lines.append(f"  {{{macro['role']} {macro['index']} {macro['x']} {macro['y']} {macro['orient']}}}")
    lines += ["}", "", "# pins: port, layer, centre x and y, width, height", "set pin_places {"]
    for pin in pins:
        lines.append(f"  {{{pin['name']} {pin['layer']} {pin['x']} {pin['y']} {pin['width']} {pin['height']}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"die {die_width} x {die_height} um, core {core_area:.1f} um2, utilization {plan['utilization']:.4f}")


if __name__ == "__main__":
    main()
