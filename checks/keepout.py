#!/usr/bin/env python3
"""The southwest keep-out and its band hold none of the block's shapes or cells."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

METALS = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(1, 7)]
LAYERS = METALS + CUTS
# the layer map's purposes of a layer that carry shapes of the block: drawing and pin
PURPOSES = ("", ".PIN")
DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"


class Failure(Exception):
    """A reason for FAIL that is not an offending shape."""


def um(value, dbu):
    return f"{value * dbu:.3f}"


def box_um(box, dbu):
    return f"({um(box.left, dbu)},{um(box.bottom, dbu)})-({um(box.right, dbu)},{um(box.top, dbu)})"


def overlaps(a, b):
    """Boxes (x1, y1, x2, y2) with an area in common; touching edges do not overlap."""
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


# inputs: bands and layer map

def read_bands(path):
    """Band of each of M1..M7, V1..V6 in microns, from flow/keepout_band.tcl's JSON file."""
    try:
        data = json.loads(Path(path).read_text())
    except OSError as error:
        raise Failure(f"band file {path}: {error.strerror}") from error
    except ValueError as error:
        raise Failure(f"band file {path} is not JSON: {error}") from error
    bands = data.get("band_um") if isinstance(data, dict) else None
    if not isinstance(bands, dict):
        raise Failure(f"band file {path} has no band_um table")
    missing = [name for name in LAYERS if name not in bands]
    if missing:
        raise Failure(f"band file {path} lacks {' '.join(missing)}")
    result = {}
    for name in LAYERS:
        value = bands[name]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
            raise Failure(f"band file {path}: band of {name} is {value!r}, not a positive number of microns")
        result[name] = float(value)
    return result


def read_layer_map(tech_path):
    """GDS (layer, datatype) of every name in the LEF/DEF layer map of the KLayout technology."""
    import klayout.db as db

    if not Path(tech_path).is_file():
        raise Failure(f"no layer map: {tech_path} does not exist")
    technology = db.Technology()
    technology.load(str(tech_path))
    options = technology.load_layout_options
    config = options.lefdef_config
    text = config.layer_map.to_string()
    mapping = {}
    for line in text.splitlines():
        match = re.fullmatch(r"\s*'?\s*([^\s:']+)\s*:\s*(\d+)/(\d+)\s*'?\s*", line)
        if match:
            mapping[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in LAYERS if name not in mapping]
    if missing:
        raise Failure(f"unknown layer map: {tech_path} maps no {' '.join(missing)}")
    return mapping


# DEF: rows, placed components and pins

def pin_box(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2), "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }[orient]
    return (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)


def def_statements(path, sections):
    """Header statements, and the entries of the named sections; stops once all are read."""
    pending = set(sections)
    current = None
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in pending and len(words) > 1:
                    current = words[0]
                    yield current, "START " + line
                    continue
                yield None, line
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                if entry:
                    yield current, " ".join(entry)
                    entry = []
                yield current, "END"
                pending.discard(current)
                current = None
                if not pending:
                    return
                continue
            if words[0] == "-" and entry:
                yield current, " ".join(entry)
                entry = []
            entry.append(line.strip())
    if pending:
        raise Failure(f"DEF {path} has no {' '.join(sorted(pending))} section")


def check_def(path, size_um, bands):
    """Rows, placed components and pins of the DEF in the square; pins with their layer's band."""
    if not Path(path).is_file():
        raise Failure(f"no DEF {path}")
    found = []
    units = None
    design = None
    die = None
    counts = Counter()
    declared = {}
    masters = Counter()
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for section, text in def_statements(path, ("COMPONENTS", "PINS")):
        if section is None:
            words = text.split()
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
                square = round(size_um * units)
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                die = (min(p[0] for p in points), min(p[1] for p in points))
            elif words[0] == "ROW":
                if units is None or die is None:
                    raise Failure("DEF rows before its UNITS or DIEAREA")
                if die != (0, 0):
                    raise Failure(f"the DEF's die starts at ({die[0] / units:g},{die[1] / units:g}), not (0,0)")
                # ROW name site x y orient DO n BY m STEP sx sy: (x, y) is the first site's lower left
                name, x, y, count, rows = words[1], int(words[3]), int(words[4]), int(words[7]), int(words[9])
                counts["rows"] += 1
                if x < 0 or y < 0:
                    raise Failure(f"row {name} starts outside the die at ({x / units:g},{y / units:g})")
                if count > 0 and rows > 0 and x < square and y < square:
                    found.append({"kind": "row", "name": name, "at_um": [x / units, y / units]})
            continue
        if text.startswith("START"):
            if units is None or die is None or design is None:
                raise Failure("DEF sections before its DESIGN, UNITS or DIEAREA")
            if die != (0, 0):
                raise Failure(f"the DEF's die starts at ({die[0] / units:g},{die[1] / units:g}), not (0,0)")
            declared[section] = int(text.split()[2])
            continue
        if text == "END":
            continue
        words = text.split()
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            counts["components"] += 1
            masters[master] += 1
            match = placement.search(text)
            if not match:
                raise Failure(f"component {name} is not placed")
            x, y = int(match.group(2)), int(match.group(3))
            if x < 0 or y < 0:
                raise Failure(f"component {name} lies outside the die at ({x / units:g},{y / units:g})")
            # The placed component's lower left is (x, y), and the square is the die's corner, so
            # it overlaps the square exactly when (x, y) lies below and left of the square's corner.
            if x < square and y < square:
                found.append({"kind": "component", "name": name, "cell": master, "at_um": [x / units, y / units]})
        else:
            name = words[1]
            counts["pins"] += 1
            match = placement.search(text)
            if not match:
                raise Failure(f"pin {name} is not placed")
            x, y, orient = int(match.group(2)), int(match.group(3)), match.group(4)
            if "POLYGON" in text:
                raise Failure(f"pin {name}: POLYGON shapes are not understood")
            for layer, *rect in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                if layer not in METALS:
                    continue
                reach = round((size_um + bands[layer]) * units)
                box = pin_box(tuple(int(value) for value in rect), x, y, orient)
                if overlaps(box, (0, 0, reach, reach)):
                    found.append({"kind": "pin", "name": name, "layer": layer,
                                  "box_um": [value / units for value in box]})
    for section in ("COMPONENTS", "PINS"):
        listed = counts[section.lower()]
        if declared.get(section) != listed:
            raise Failure(f"DEF {section} declares {declared.get(section)} entries and lists {listed}")
    return {"design": design, "found": found, "counts": counts, "masters": masters}


# GDS: shapes on M1..M7, V1..V6 in each layer's zone, and cells in the square

def check_gds(path, design, masters, size_um, bands, mapping, control_um):
    import klayout.db as db

    if not Path(path).is_file():
        raise Failure(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        raise Failure(f"GDS {path} has top cells {' '.join(cell.name for cell in tops) or 'none'}, not just {design}")
    top = tops[0]

    def to_dbu(value_um, name):
        exact = value_um / dbu
        if abs(exact - round(exact)) > 1e-6:
            raise Failure(f"{name} {value_um} um is not on the GDS grid of {dbu} um")
        return round(exact)

    square = to_dbu(size_um, "square side")
    control = to_dbu(control_um, "control area side")

    # the die's corner, where the layout draws the die area
    if "DIEAREA" in mapping:
        index = layout.find_layer(*mapping["DIEAREA"])
        if index is not None and not top.bbox_per_layer(index).empty():
            corner = top.bbox_per_layer(index)
            if (corner.left, corner.bottom) != (0, 0):
                raise Failure(f"the GDS die area starts at ({um(corner.left, dbu)},{um(corner.bottom, dbu)}), not (0,0)")

    found = []
    looked = Counter()
    seen = Counter()
    for name in LAYERS:
        reach = square + to_dbu(bands[name], f"band of {name}")
        if control <= reach:
            raise Failure(f"control area side {control_um} um does not reach beyond the zone of {name}")
        zone = db.Box(0, 0, reach, reach)
        zone_region = db.Region(zone)
        for purpose in PURPOSES:
            key = name + purpose
            if key not in mapping:
                if purpose:
                    continue
                raise Failure(f"unknown layer map: no {key}")
            index = layout.find_layer(*mapping[key])
            if index is None:
                continue
            shapes = top.begin_shapes_rec_overlapping(index, db.Box(0, 0, control, control))
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_text() or shape.is_user_object() or shape.is_edge() or shape.is_edge_pair() or shape.is_point():
                    shapes.next()
                    continue
                polygon = shape.polygon.transformed(shapes.trans())
                bbox = polygon.bbox()
                looked[name] += 1
                hit = bbox.left < zone.right and bbox.bottom < zone.top and bbox.right > 0 and bbox.top > 0
                if hit and not polygon.is_box():
                    hit = (db.Region(polygon) & zone_region).area() > 0
                if hit:
                    found.append({"kind": "shape", "layer": key, "cell": shapes.cell().name,
                                  "box_um": [round(value * dbu, 6) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top)],
                                  "text": f"{key} {box_um(bbox, dbu)} um in {shapes.cell().name}"})
                else:
                    seen[name] += 1
                shapes.next()
    unseen = [name for name in LAYERS if seen[name] == 0]
    if unseen:
        raise Failure(f"no shape on {' '.join(unseen)} in the {control_um:g} um control area outside the band; "
                      f"the layer map ({'/'.join(str(n) for n in mapping[unseen[0]])} for {unseen[0]}) or the GDS is wrong")

    # Cells: a via cell has shapes on the metal and cut layers of the map only; any other cell,
    # an empty one (an SRAM black box), or one with cells of its own, is a standard cell or macro.
    wiring = {layout.find_layer(*numbers) for key, numbers in mapping.items() if re.fullmatch(r"[MV]\d+(\..*)?", key)}
    wiring.discard(None)
    others = [index for index in layout.layer_indexes() if index not in wiring]
    placed = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        placed[cell.cell_index()] = (cell.is_empty() or cell.child_cells() > 0
                                     or any(not cell.shapes(index).is_empty() for index in others))
    instances = top.begin_instances_rec_overlapping(db.Box(0, 0, control, control))
    black_boxes = 0
    looked_cells = 0
    while not instances.at_end():
        cell = instances.inst_cell()
        if placed.get(cell.cell_index()):
            looked_cells += 1
            bbox = cell.bbox().transformed(instances.trans() * instances.inst_trans())
            if cell.bbox().empty():
                # an SRAM black box has no extent in the GDS; the DEF's components cover it
                black_boxes += 1
            elif bbox.left < square and bbox.bottom < square and bbox.right > 0 and bbox.top > 0:
                found.append({"kind": "cell", "cell": cell.name,
                              "box_um": [round(value * dbu, 6) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top)],
                              "text": f"cell {cell.name} {box_um(bbox, dbu)} um"})
        instances.next()

    # The GDS is the DEF's: its placed cells are the DEF's components, master by master.
    gds_masters = Counter()
    top_index = top.cell_index()
    for index, is_placed in placed.items():
        if not is_placed:
            continue
        cell = layout.cell(index)
        gds_masters[cell.name] += sum(parent.child_inst().size() for parent in cell.each_parent_inst()
                                      if parent.parent_cell_index() == top_index)
    differ = sorted(set(gds_masters) | set(masters), key=lambda name: (gds_masters[name] == masters[name], name))
    mismatch = None
    if differ and gds_masters[differ[0]] != masters[differ[0]]:
        name = differ[0]
        mismatch = (f"GDS and DEF disagree: {sum(gds_masters.values())} placed cells in the GDS, "
                    f"{sum(masters.values())} components in the DEF, first {name} {gds_masters[name]} against {masters[name]}")
    return {"dbu": dbu, "found": found, "looked": looked, "seen": seen, "looked_cells": looked_cells,
            "black_boxes": black_boxes, "mismatch": mismatch}



def band_classes(bands):
    """'M1-M3 0.031, M4-M7 0.072, ...': runs of layers with the same band."""
    parts = []
    for group in (METALS, CUTS):
        start = 0
        for index in range(1, len(group) + 1):
            if index == len(group) or bands[group[index]] != bands[group[start]]:
                names = group[start] if index - 1 == start else f"{group[start]}-{group[index - 1]}"
                parts.append(f"{names} {bands[group[start]]:.3f}")
                start = index
    return ", ".join(parts) + " um"


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def first_text(item):
    if "text" in item:
        return item["text"]
    if item["kind"] == "pin":
        x1, y1, x2, y2 = item["box_um"]
        return f"DEF pin {item['name']} {item['layer']} ({x1:.3f},{y1:.3f})-({x2:.3f},{y2:.3f}) um"
    cell = f" {item['cell']}" if "cell" in item else ""
    return f"DEF {item['kind']} {item['name']}{cell} at ({item['at_um'][0]:.3f},{item['at_um'][1]:.3f}) um"


def run(args):
    if not Path(args.gds).is_file():
        raise Failure(f"no GDS {args.gds}")
    bands = read_bands(args.band)
    mapping = read_layer_map(args.layer_map)
    def_result = check_def(args.def_file, args.size, bands)
    control = args.control if args.control is not None else 1.5 * args.size
    gds_result = check_gds(args.gds, def_result["design"], def_result["masters"], args.size, bands, mapping, control)

    order = {name: index for index, name in enumerate(LAYERS)}
    shapes = sorted((item for item in gds_result["found"] if item["kind"] == "shape"),
                    key=lambda item: (order[item["layer"].split(".")[0]], item["layer"], item["box_um"][1], item["box_um"][0]))
    cells = sorted((item for item in gds_result["found"] if item["kind"] == "cell"),
                   key=lambda item: (item["box_um"][1], item["box_um"][0]))
    def_found = def_result["found"]
    offenders = shapes + cells + def_found
    report = {"gds": args.gds, "def": args.def_file, "band": args.band, "layer_map": str(args.layer_map),
              "square_um": [0, 0, args.size, args.size], "band_um": bands,
              "shapes_looked_at": dict(gds_result["looked"]), "control_shapes": dict(gds_result["seen"]),
              "offenders": offenders, "mismatch": gds_result["mismatch"]}
    square = f"{args.size:g} x {args.size:g} um square at (0,0)"
    looked = sum(gds_result["looked"].values())
    if offenders or gds_result["mismatch"]:
        per_layer = Counter(item["layer"] for item in shapes)
        layer_counts = ", ".join(f"{layer} {count}" for layer, count in
                                 sorted(per_layer.items(), key=lambda pair: (order[pair[0].split('.')[0]], pair[0])))
        parts = [plural(len(shapes), "shape") + (f" ({layer_counts})" if layer_counts else ""), plural(len(cells), "cell")]
        def_counts = Counter(item["kind"] for item in def_found)
        parts.append("DEF " + ", ".join(plural(def_counts[kind], kind) for kind in ("row", "component", "pin")))
        firsts = [f"first {kind}: {first_text(group[0])}" for kind, group in
                  (("shape", shapes), ("cell", cells), ("DEF item", def_found)) if group]
        if gds_result["mismatch"]:
            firsts.append(gds_result["mismatch"])
        line = (f"keepout: FAIL {plural(len(offenders), 'offender')} in the {square} or its band ({band_classes(bands)}): "
                f"{'; '.join(parts)}; {'; '.join(firsts)}")
        report["result"] = "FAIL"
        status = 1
    else:
        fewest = min(LAYERS, key=lambda name: gds_result["seen"][name])
        line = (f"keepout: PASS the {square} holds no cell, and neither it nor its band ({band_classes(bands)}) "
                f"any shape on M1-M7, V1-V6; {looked} shapes and {gds_result['looked_cells']} cells looked at "
                f"within {control:g} um of the corner, every layer seen outside the band (fewest: {fewest} "
                f"{gds_result['seen'][fewest]}); DEF: no row, component or pin in the square "
                f"({def_result['counts']['rows']} rows, {def_result['counts']['components']} components as in the GDS, "
                f"{def_result['counts']['pins']} pins)")
        report["result"] = "PASS"
        status = 0
    return status, line, report


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"keepout: FAIL usage: {message}")
        sys.exit(2)


def main():
    parser = Parser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--band", required=True, help="keepout_band.json written by flow/keepout_band.tcl")
    parser.add_argument("--size", type=float, default=18.0, help="side of the square, in microns")
    platform = os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM)
    parser.add_argument("--layer-map", default=f"{platform}/KLayout/asap7.lyt",
                        help="KLayout technology whose LEF/DEF layer map names the GDS layers (default: the platform's)")
    parser.add_argument("--control", type=float, default=None,
                        help="side of the control area at the corner, in microns, where every layer must have shapes "
                             "outside the band (default 1.5 times the square)")
    parser.add_argument("--report", help="write every offender and the counts to this JSON file")
    args = parser.parse_args()

    try:
        status, line, report = run(args)
    except Failure as error:
        status, line, report = 1, f"keepout: FAIL {error}", {"result": "FAIL", "error": str(error)}
    except Exception as error:  # any error is a FAIL, never a PASS
        status, line, report = 1, f"keepout: FAIL {type(error).__name__}: {error}", {"result": "FAIL", "error": str(error)}
    if args.report:
        try:
            Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
        except OSError as error:
            status, line = 1, f"keepout: FAIL cannot write report {args.report}: {error.strerror}"
    print(line.replace("\n", " "))
    return status


if __name__ == "__main__":
    sys.exit(main())
