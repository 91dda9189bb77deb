#!/usr/bin/env python3
"""Holds a derivative's renamed hand-off views to the signed-off views of module pfe.

Each text view (netlist, LEF, Liberty at SS and FF, SPEF, SDC by mode), read with the new name
mapped back to pfe, must equal the signed-off view byte for byte, and must declare the new name and
not pfe. The GDS must hold no cell named pfe, one top cell of the new name, the same other cells,
and an XOR of the renamed top against the signed-off top, flattened, must be empty on every layer,
with the same labels. The GDS pins and labels must match the renamed LEF's pins, layer by layer.
Prints one result line, 'handoff_check: PASS' or 'handoff_check: FAIL' with the reasons, and exits 1
on any failure, a missing view or an unreadable file.
"""

import argparse
import re
import sys
from pathlib import Path

OLD = "pfe"
PLATFORM = "/opt/orfs/flow/platforms/asap7"

# declarations of the top's name in each kind of view, as {name}
DECLARATIONS = {
    "v": [r"^module {name} \("],
    "lef": [r"^MACRO {name}$", r"^\s*FOREIGN {name} ", r"^END {name}$"],
    "lib": [r"^library \({name}_(ss|ff)\) \{{", r'^\s*cell \("{name}"\) \{{'],
    "spef": [r'^\*DESIGN "{name}"$'],
    "sdc": [r"^current_design {name}$"],
}


class Failure(Exception):
    pass


def views_of(new):
    """(signed-off file, renamed file, kind)"""
    return [("pfe.v", f"{new}.v", "v"), ("pfe.lef", f"{new}.lef", "lef"), ("pfe_ss.lib", f"{new}_ss.lib", "lib"),
            ("pfe_ff.lib", f"{new}_ff.lib", "lib"), ("pfe.spef", f"{new}.spef", "spef"),
            ("pfe_func.sdc", f"{new}_func.sdc", "sdc"), ("pfe_shift.sdc", f"{new}_shift.sdc", "sdc")]


def read(path):
    try:
        return Path(path).read_text()
    except FileNotFoundError as error:
        raise Failure(f"no {path}") from error
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{path} unreadable: {error}") from error


def check_text(signed_path, renamed_path, kind, new, failures, notes):
    signed = read(signed_path)
    renamed = read(renamed_path)
    if re.search(rf"\b{new}\b", signed):
        failures.append(f"{signed_path} already holds {new}, so the name cannot be mapped back")
        return
    for pattern in DECLARATIONS[kind]:
        old_count = len(re.findall(pattern.format(name=OLD), renamed, re.M))
        new_count = len(re.findall(pattern.format(name=new), renamed, re.M))
        if old_count:
            failures.append(f"{renamed_path.name} still declares {OLD} ({pattern.format(name=OLD)!r}, {old_count})")
        if new_count == 0:
            failures.append(f"{renamed_path.name} does not declare {new} ({pattern.format(name=new)!r})")
    mapped = re.sub(rf"\b{new}(?=\b|_ss\b|_ff\b)", OLD, renamed)
    if mapped == signed:
        notes.append(f"{renamed_path.name} = {signed_path.name} with {new} mapped to {OLD} ({len(signed)} bytes)")
        return
    signed_lines = signed.splitlines()
    mapped_lines = mapped.splitlines()
    first = next((index for index, (a, b) in enumerate(zip(signed_lines, mapped_lines)) if a != b),
                 min(len(signed_lines), len(mapped_lines)))
    differing = sum(1 for a, b in zip(signed_lines, mapped_lines) if a != b) + abs(len(signed_lines) - len(mapped_lines))
    shown = mapped_lines[first] if first < len(mapped_lines) else "(end of file)"
    failures.append(f"{renamed_path.name} differs from {signed_path.name} with the name mapped in {differing} lines, "
                    f"first line {first + 1}: {shown[:100]!r}")


def read_lef_pins(path):
    """{pin: [(layer, x1, y1, x2, y2) in um]} of the one MACRO of a LEF."""
    pins = {}
    pin = layer = None
    in_port = False
    for raw in read(path).splitlines():
        words = raw.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "PORT" and pin:
            in_port = True
        elif words[0] == "LAYER" and pin and in_port:
            layer = words[1]
        elif words[0] == "RECT" and pin and in_port:
            try:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
            except ValueError as error:
                raise Failure(f"{path}: unparsed RECT of pin {pin}: {raw.strip()}") from error
            pins[pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            in_port = False
        elif words[0] == "END" and len(words) == 1 and in_port:
            in_port = False
    if not pins:
        raise Failure(f"{path} has no pins")
    return pins


def read_layer_map(tech):
    import klayout.db as db

    if not Path(tech).is_file():
        raise Failure(f"no layer map: {tech}")
    technology = db.Technology()
    technology.load(str(tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    mapping = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*'?\s*([^\s:']+)\s*:\s*(\d+)/(\d+)\s*'?\s*", line)
        if match:
            mapping[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return mapping


def check_gds(signed_path, renamed_path, new, lef_path, tech, failures, notes):
    import klayout.db as db

    for path in (signed_path, renamed_path):
        if not Path(path).is_file():
            raise Failure(f"no {path}")
    signed = db.Layout()
    signed.read(str(signed_path))
    renamed = db.Layout()
    renamed.read(str(renamed_path))
    if abs(signed.dbu - renamed.dbu) > 1e-12:
        failures.append(f"database units differ: {signed.dbu} and {renamed.dbu}")
        return

    # cells
    problems = len(failures)
    signed_names = {cell.name for cell in signed.each_cell()}
    renamed_names = {cell.name for cell in renamed.each_cell()}
    if OLD in renamed_names:
        failures.append(f"{renamed_path.name} holds a cell named {OLD}")
    tops = [cell.name for cell in renamed.top_cells()]
    if tops != [new]:
        failures.append(f"{renamed_path.name} has top cells {tops}, expected [{new!r}]")
    signed_tops = [cell.name for cell in signed.top_cells()]
    if signed_tops != [OLD]:
        failures.append(f"{signed_path.name} has top cells {signed_tops}, expected [{OLD!r}]")
    mapped = {OLD if name == new else name for name in renamed_names}
    if mapped != signed_names:
        failures.append(f"cells differ: {sorted(mapped ^ signed_names)[:5]}")
    if len(failures) > problems:
        return
    signed_top = signed.cell(OLD)
    renamed_top = renamed.cell(new)

    # XOR of the flattened tops, layer by layer, and their labels
    layers = {(info.layer, info.datatype) for layout in (signed, renamed)
              for info in (layout.get_info(index) for index in layout.layer_indexes())}
    # deep (hierarchical) regions: the cells below the top are XORed once each, not once an instance
    store = db.DeepShapeStore()
    shapes = 0
    differing = []
    for number, datatype in sorted(layers):
        a_index = signed.find_layer(number, datatype)
        b_index = renamed.find_layer(number, datatype)
        a = db.Region(signed_top.begin_shapes_rec(a_index), store) if a_index is not None else db.Region()
        b = db.Region(renamed_top.begin_shapes_rec(b_index), store) if b_index is not None else db.Region()
        shapes += a.hier_count()
        xor = a ^ b
        if not xor.is_empty():
            differing.append(f"{number}/{datatype}: {xor.count()} polygons, first at {xor.bbox()}")

    # labels, cell by cell, since XOR compares polygons only
    for cell in signed.each_cell():
        twin = renamed.cell(new if cell.name == OLD else cell.name)
        for number, datatype in sorted(layers):
            index = signed.find_layer(number, datatype)
            twin_index = renamed.find_layer(number, datatype)
            a_texts = sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                             for shape in cell.shapes(index).each(db.Shapes.STexts)) if index is not None else []
            b_texts = sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                             for shape in twin.shapes(twin_index).each(db.Shapes.STexts)) if twin_index is not None else []
            if a_texts != b_texts:
                differing.append(f"{number}/{datatype}: labels of cell {cell.name} differ "
                                 f"({len(a_texts)} and {len(b_texts)})")
    if differing:
        failures.append(f"XOR of {renamed_path.name} against {signed_path.name}: {len(differing)} layers differ: "
                        f"{'; '.join(differing[:3])}")
    else:
        notes.append(f"XOR of {renamed_path.name} against {signed_path.name}: empty on {len(layers)} layers "
                     f"({shapes} polygons each in the hierarchy), labels equal; cells {len(renamed_names)}, none named {OLD}")

    # pins and labels of the GDS against the LEF
    mapping = read_layer_map(tech)
    pins = read_lef_pins(lef_path)
    dbu = renamed.dbu
    missing_shapes = []
    missing_labels = []
    expected_boxes = {}
    for pin, rects in pins.items():
        labelled = False
        for layer, x1, y1, x2, y2 in rects:
            for purpose in ("PIN", "LABEL"):
                if f"{layer}.{purpose}" not in mapping:
                    raise Failure(f"layer map has no {layer}.{purpose}")
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            expected_boxes.setdefault(layer, set()).add((box.left, box.bottom, box.right, box.top))
            pin_index = renamed.find_layer(*mapping[f"{layer}.PIN"])
            found = pin_index is not None and any(
                shape.box == box for shape in renamed_top.shapes(pin_index).each_overlapping(box) if shape.is_box())
            if not found:
                missing_shapes.append(f"{pin} {layer} {x1} {y1} {x2} {y2}")
            label_index = renamed.find_layer(*mapping[f"{layer}.LABEL"])
            if label_index is not None:
                for shape in renamed_top.shapes(label_index).each_touching(box):
                    if shape.is_text() and shape.text_string == pin:
                        labelled = True
        if not labelled:
            missing_labels.append(pin)
    stray = []
    for key, (number, datatype) in mapping.items():
        match = re.fullmatch(r"(M\d+)\.(PIN|LABEL)", key)
        index = renamed.find_layer(number, datatype) if match else None
        if index is None:
            continue
        for shape in renamed_top.shapes(index).each():
            if match.group(2) == "LABEL" and shape.is_text() and shape.text_string not in pins:
                stray.append(f"label {shape.text_string} on {key}")
            if match.group(2) == "PIN" and shape.is_box():
                box = shape.box
                if (box.left, box.bottom, box.right, box.top) not in expected_boxes.get(match.group(1), set()):
                    stray.append(f"pin shape on {key} at {box} in no LEF pin")
    if missing_shapes:
        failures.append(f"{len(missing_shapes)} LEF pin shapes without their GDS pin shape, first {missing_shapes[0]}")
    if missing_labels:
        failures.append(f"{len(missing_labels)} LEF pins without a GDS label on their shapes, first {missing_labels[0]}")
    if stray:
        failures.append(f"{len(stray)} GDS pins or labels that the LEF lacks, first {stray[0]}")
    if not (missing_shapes or missing_labels or stray):
        count = sum(len(rects) for rects in pins.values())
        notes.append(f"GDS pins against {Path(lef_path).name}: {len(pins)} pins, {count} shapes, each with its pin shape "
                     f"and label, no other")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signed", required=True, help="signed-off views of module pfe")
    parser.add_argument("--handoff", required=True, help="renamed views")
    parser.add_argument("--name", required=True, help="the derivative's macro name")
    parser.add_argument("--tech", default=f"{PLATFORM}/KLayout/asap7.lyt", help="KLayout technology with the layer map")
    args = parser.parse_args()
    failures = []
    notes = []
    signed = Path(args.signed)
    handoff = Path(args.handoff)
    try:
        for signed_name, renamed_name, kind in views_of(args.name):
            check_text(signed / signed_name, handoff / renamed_name, kind, args.name, failures, notes)
        check_gds(signed / "pfe.gds", handoff / f"{args.name}.gds", args.name, handoff / f"{args.name}.lef", args.tech,
                  failures, notes)
    except Failure as error:
        failures.append(str(error))
    except Exception as error:  # an unreadable GDS or a crash is a failure, never a pass
        failures.append(f"{type(error).__name__}: {error}")
    for note in notes:
        print(f"  {note}")
    if failures:
        print(f"handoff_check: FAIL {len(failures)} problems: {'; '.join(failures)}")
        return 1
    print(f"handoff_check: PASS {len(notes)} comparisons: the views of {args.name} in {handoff} equal those of {OLD} "
          f"in {signed} but for the name")
    return 0


if __name__ == "__main__":
    sys.exit(main())
