#!/usr/bin/env python3
"""Holds the placed pfe and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# DEF orientation names: pins on the left edge in N (R0) and FS (MX), on the right in FN (MY) and S (R180)
PINS_LEFT = {"N", "FS"}
PINS_RIGHT = {"FN", "S"}


def read_settings(paths):
    """Settings of the flow, a later file overriding an earlier one."""
    settings = {}
    for line in "\n".join(Path(path).read_text() for path in paths).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size and pin directions of every cell and macro."""
    cells = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif words[0] == "SIZE" and name:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and name and pin:
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def pin_box(rect, x, y, orient, units):
    """A pin's shape in microns, from its DEF rectangle turned by the pin's orientation."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
            "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}[orient]
    points = [turn(a, b) for a, b in corners]
    xs = [x + a for a, _ in points]
    ys = [y + b for _, b in points]
    return (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, lines, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units, (y + 270) / units))
    components = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        entry = {"master": master, "status": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / units, y=int(place.group(3)) / units, orient=place.group(4))
        components[name.replace("\\", "")] = entry
    pins = {}
    for match in re.finditer(r"^\s+- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        box = None
        if layer and place:
            box = pin_box([int(value) for value in layer.groups()[1:]], int(place.group(1)), int(place.group(2)),
                          place.group(3), units)
        pins[name.replace("\\", "")] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "box": box,
            "special": "+ SPECIAL" in rest,
        }
    blockages = []
    for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        kind = match.group(2) or "PLACEMENT"
        blockages.append((kind, [int(value) / units for value in match.groups()[2:]]))
    nets = {}
    for match in re.finditer(r"^\s+- (\S+)((?:\s*\( [^)]* \))*)", section(text, "NETS"), re.M):
        name, body = match.groups()
        nets[name.replace("\\", "")] = [tuple(term.replace("\\", "").split()) for term in re.findall(r"\( ([^)]*) \)", body)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages, "nets": nets}


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] + 1e-6 and box[1] <= other[1] + 1e-6 and box[2] >= other[2] - 1e-6 and box[3] >= other[3] - 1e-6


def outline(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def start_utilization(design, cells):
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    area = 0.0
    for component in design["components"].values():
        if component["master"].startswith("TAPCELL"):
            continue
        width, height = cells[component["master"]]["size"]
        area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def connectivity(design, cells):
    """Driver and loads of every net, and the nets on each component's pins."""
    drivers = {}
    loads = {}
    pin_nets = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner == "PIN":
                if design["pins"][pin]["direction"] == "OUTPUT":
                    loads.setdefault(net, []).append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
                continue
            master = design["components"][owner]["master"]
            direction = cells[master]["pins"].get(pin, "INPUT")
            pin_nets[(owner, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    return drivers, loads, pin_nets


def clock_port(design, drivers, pin_nets, flop):
    net = pin_nets.get((flop, "CLK"))
    for _ in range(32):
        if net is None or net not in drivers:
            return None
        owner, pin = drivers[net]
        if owner == "PIN":
            return pin
        master = design["components"][owner]["master"]
        if master.startswith("ICG"):
            net = pin_nets.get((owner, "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = pin_nets.get((owner, "A"))
        else:
            return None
    return None


def driving_flop(design, drivers, pin_nets, net):
    for _ in range(32):
        if net is None or net not in drivers:
            return None
        owner, pin = drivers[net]
        if owner == "PIN":
            return None
        master = design["components"][owner]["master"]
        if re.match(r"(SDFH|DFF)", master):
            return owner
        if not re.match(r"(BUF|INV|HB)", master):
            return None
        net = pin_nets.get((owner, "A"))
    return None


def scan_loads(design, loads, pin_nets, net, chain):
    """Scan inputs and the chain's scan output that a net reaches through buffers and inverters."""
    following = []
    ends_here = False
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                ends_here = ends_here or pin == f"scan_out[{chain}]"
            elif pin == "SI":
                following.append(owner)
            elif re.match(r"(BUF|INV|HB)", design["components"][owner]["master"]):
                pending.append(pin_nets.get((owner, "Y")))
    return following, ends_here


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, a later one overriding")
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after global placement and stitching")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    cells = read_lef(args.lef)
    start = read_def(args.start)
    placed = read_def(args.placed)
    report = Report()
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # outline, and the starting utilization that it gives: the frozen outline of pfe, or a
    # derivative's core at its target utilization and aspect ratio, to within one site and one row
    margin = settings["core_margin"]
    utilization = start_utilization(start, cells)
    if "target_utilization" in settings:
        core = (margin, margin, die[2] - margin, die[3] - margin)
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        aspect = settings["core_aspect_x"] / settings["core_aspect_y"]
        report.check(f"core {core_width:.3f} x {core_height:.3f} um at {settings['core_aspect_x']:g}:{settings['core_aspect_y']:g}",
                     abs(core_height - core_width / aspect) <= ROW_HEIGHT / 2 + 1e-6,
                     f"height {core_height:.3f} um, not {core_width / aspect:.3f} um to within half a row")
        target = settings["target_utilization"]
        # one site column or one row more or less moves the utilization by about this much
        step = utilization * max(SITE_WIDTH / core_width, ROW_HEIGHT / core_height)
        report.check(f"starting utilization {utilization:.4f} at the target {target}", abs(utilization - target) <= step,
                     f"more than {step:.4f} from it")
        report.check(f"die {width:.3f} x {height:.3f} um from the origin, the core {margin} um inside it",
                     abs(die[0]) < 1e-6 and abs(die[1]) < 1e-6, f"die origin {die[0]}, {die[1]}")
    else:
        frozen = (0.0, 0.0, settings["die_width"], settings["die_height"])
        report.check(f"outline {width:.3f} x {height:.3f} um",
                     all(abs(value - target) < 1e-3 for value, target in zip(die, frozen)),
                     f"not the frozen {frozen[2]:.3f} x {frozen[3]:.3f} um")
        core = (margin, margin, frozen[2] - margin, frozen[3] - margin)
    rows = placed["rows"]
    extent = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    report.check("core rows within the core", extent[0] >= core[0] - 1e-3 and extent[1] >= core[1] - 1e-3
                 and extent[2] <= core[2] + 1e-3 and extent[3] <= core[3] + 1e-3, f"rows span {extent}")
    report.check(f"starting utilization {utilization:.4f}", utilization <= settings["place_density"],
                 f"above the placement density {settings['place_density']}")

    # keep-out: no rows, cells, macros or pins, and blockages for placement and every signal layer
    size = settings["keepout_size"]
    keepout = (die[0], die[1], die[0] + size, die[1] + size)
    inside_rows = [row for row in placed["rows"] if overlaps(row, keepout)]
    report.check("keep-out has no rows", not inside_rows, f"{len(inside_rows)} rows")
    inside = [name for name, component in placed["components"].items()
              if component["status"] and overlaps(outline(component, cells), keepout)]
    report.check("keep-out has no cells or macros", not inside, ", ".join(inside[:5]))
    inside_pins = [name for name, pin in placed["pins"].items() if pin["box"] is not None and overlaps(pin["box"], keepout)]
    report.check("keep-out has no pins", not inside_pins, ", ".join(inside_pins[:5]))
    for layer in ["PLACEMENT"] + SIGNAL_LAYERS:
        blocked = any(kind == layer and covers(box, keepout) for kind, box in placed["blockages"])
        report.check(f"keep-out blocked on {layer}", blocked)

    # pin sides and layers
    wrong_side = []
    wrong_layer = []
    outside = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        box = pin["box"]
        if box is None:
            wrong_side.append(name)
            continue
        if name.startswith("s_axis_"):
            ok = abs(box[0] - die[0]) < 1e-3
        elif name.startswith("m_axis_"):
            ok = abs(box[2] - die[2]) < 1e-3
        else:
            ok = abs(box[3] - die[3]) < 1e-3
        if not ok:
            wrong_side.append(name)
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            outside.append(name)
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong_layer.append(name)
    report.check("point input west, feature output east, the rest north", not wrong_side, ", ".join(wrong_side[:5]))
    report.check("pin shapes inside the die", not outside, ", ".join(outside[:5]))
    report.check("signal pins on M1 to M7", not wrong_layer, ", ".join(wrong_layer[:5]))

    # routing layers of the flow
    for kind in ("signal", "clock"):
        layers = (settings[f"min_{kind}_layer"], settings[f"max_{kind}_layer"])
        report.check(f"{kind} routing on {layers[0]} to {layers[1]}", all(layer in SIGNAL_LAYERS for layer in layers))

    # macros: banks in mirrored pairs whose pin edges face a shared channel, weights with pins east
    bank_macro = settings["bank_macro"]
    halves = int(settings["bank_halves"])
    banks = {name: component for name, component in placed["components"].items() if component["master"] == bank_macro}
    weights = {name: component for name, component in placed["components"].items() if component["master"] == settings["weights_macro"]}
    report.check(f"{8 * halves} {bank_macro} and one weight macro", len(banks) == 8 * halves and len(weights) == 1,
                 f"{len(banks)} and {len(weights)}")
    middle = (die[1] + die[3]) / 2
    bank_width, half_height = cells[bank_macro]["size"]

    # a bank of two halves is a stack of them, stack_gap apart, with one orientation
    stack_gap = settings.get("stack_gap", 0.0)
    if halves == 2:
        for bank in range(8):
            pair = [component for name, component in banks.items()
                    if re.search(rf"g_bank\\?\[{bank}\\?\]\.u_bank\.u_(low|high)$", name)]
            ok = (len(pair) == 2 and abs(pair[0]["x"] - pair[1]["x"]) < 1e-3 and pair[0]["orient"] == pair[1]["orient"]
                  and abs(abs(pair[0]["y"] - pair[1]["y"]) - half_height - stack_gap) < 1e-3)
            report.check(f"bank {bank}: halves stacked {stack_gap} um apart", ok, f"{len(pair)} halves")
    mirrored = settings.get("stack_order", "same") == "mirrored"
    for name, bank in sorted(banks.items()):
        south = bank["y"] < middle
        flipped = bank["orient"] in ("FS", "S")
        if halves == 2 and mirrored and name.endswith("u_high"):
            report.check(f"bank half {name} turned from its inner half", flipped != south, f"orientation {bank['orient']}")
        else:
            report.check(f"bank {name} read pins face the band", flipped == south, f"orientation {bank['orient']}")
        if bank["orient"] in PINS_LEFT:
            edge = bank["x"]
            partners = [other["x"] + bank_width for other in banks.values()
                        if other is not bank and other["orient"] in PINS_RIGHT and abs(other["y"] - bank["y"]) < 1e-3
                        and other["x"] < bank["x"]]
            gap = edge - max(partners) if partners else None
        elif bank["orient"] in PINS_RIGHT:
            edge = bank["x"] + bank_width
            partners = [other["x"] for other in banks.values()
                        if other is not bank and other["orient"] in PINS_LEFT and abs(other["y"] - bank["y"]) < 1e-3
                        and other["x"] > bank["x"]]
            gap = min(partners) - edge if partners else None
        else:
            gap = None
        report.check(f"bank {name} pins share a channel of 6 um or more", gap is not None and gap >= 6.0 - 1e-6,
                     f"channel {gap}")
    for name, weight in weights.items():
        report.check(f"weight macro {name} pins face east", weight["orient"] == "FN", f"orientation {weight['orient']}")

    # scan chains: count, clock domains, all scan flops stitched, no chain ending on a first stage
    drivers, loads, pin_nets = connectivity(placed, cells)
    flops = [name for name, component in placed["components"].items() if component["master"].startswith("SDFH")]
    domain = {flop: clock_port(placed, drivers, pin_nets, flop) for flop in flops}
    chains = int(settings["scan_chains"])
    hclk_chains = int(settings["scan_chains_hclk"])
    stitched = set()
    domains = {"clk": 0, "hclk": 0}
    for chain in range(chains):
        net = next((net for net, terms in placed["nets"].items() if ("PIN", f"scan_in[{chain}]") in terms), None)
        members = []
        ended = False
        for _ in range(len(flops) + 1):
            following, ends_here = scan_loads(placed, loads, pin_nets, net, chain)
            if ends_here and not following:
                ended = True
                break
            if len(following) != 1:
                break
            members.append(following[0])
            net = pin_nets.get((following[0], "QN"))
        clocks = {domain[member] for member in members}
        ok = ended and len(clocks) == 1 and not stitched.intersection(members)
        report.check(f"chain {chain}: {len(members)} flops on {', '.join(sorted(map(str, clocks)))}", ok,
                     "broken" if not ended else "mixed clocks or shared flops")
        stitched.update(members)
        if len(clocks) == 1:
            clock = next(iter(clocks))
            domains[clock] = domains.get(clock, 0) + 1
        if members:
            last = members[-1]
            source = driving_flop(placed, drivers, pin_nets, pin_nets.get((last, "D")))
            first_stage = source is not None and source in domain and domain[source] != domain[last]
            report.check(f"chain {chain} ends on {last}, no synchronizer's first stage", not first_stage)
    report.check(f"{chains - hclk_chains} chains on clk and {hclk_chains} on hclk",
                 domains.get("clk") == chains - hclk_chains and domains.get("hclk") == hclk_chains, str(domains))
    report.check(f"every scan flop in a chain ({len(stitched)} of {len(flops)})", len(stitched) == len(flops))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
