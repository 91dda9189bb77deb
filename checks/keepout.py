#!/usr/bin/env python3
"""The southwest keep-out of a DEF holds no row, cell, pin or signal wire on M1 to M7."""

import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]


def read_lef(paths):
    """Macro sizes and the default wire width of each routing layer, in microns."""
    sizes = {}
    widths = {}
    for path in paths:
        layer = None
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1 and macro is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] in ("MACRO", "SITE") and len(words) > 1:
                macro = words[1]
                layer = None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, widths


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_box(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2), "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }[orient]
    return (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    entries = [entry for entry in re.split(r"^\s*-\s+", match.group(2), flags=re.M)[1:]]
    if len(entries) != int(match.group(1)):
        raise ValueError(f"{name} declares {match.group(1)} entries and lists {len(entries)}")
    return entries


def check(def_path, lef_paths, area_um):
    sizes, widths = read_lef(lef_paths)
    text = Path(def_path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError("no UNITS")
    scale = int(units.group(1))
    area = tuple(value * scale for value in area_um)
    found = {"rows": [], "cells": [], "pins": [], "wires": []}

    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        name, site, x, y, count, _rows, step = match.groups()
        if site not in sizes:
            raise ValueError(f"no LEF size for site {site}")
        box = (int(x), int(y), int(x) + int(count) * int(step), int(y) + round(sizes[site][1] * scale))
        if overlaps(box, area):
            found["rows"].append(name)

    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        name, master = words[0], words[1]
        placement = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not placement:
            if "UNPLACED" in entry:
                raise ValueError(f"{name} is not placed")
            raise ValueError(f"component {name} not understood")
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = (round(value * scale) for value in sizes[master])
        box = placed_box(int(placement.group(2)), int(placement.group(3)), placement.group(4), width, height)
        if overlaps(box, area):
            found["cells"].append(name)

    for entry in section(text, "PINS"):
        name = entry.split()[0]
        placement = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not placement:
            raise ValueError(f"pin {name} is not placed")
        x, y, orient = int(placement.group(2)), int(placement.group(3)), placement.group(4)
        for layer, *rect in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if layer in SIGNAL_LAYERS and overlaps(pin_box(tuple(int(value) for value in rect), x, y, orient), area):
                found["pins"].append(f"{name} ({layer})")

    for entry in section(text, "NETS"):
        name = entry.split()[0]
        for segment in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b|\+\s*NOSHIELD\b", entry)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            if layer not in SIGNAL_LAYERS:
                continue
            half = round(widths.get(layer, 0.0) * scale / 2)
            points = []
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                last = points[-1] if points else (None, None)
                points.append((int(px) if px != "*" else last[0], int(py) if py != "*" else last[1]))
            if not points:
                raise ValueError(f"net {name}: segment '{segment.strip()[:60]}' not understood")
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            box = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", segment)
            if rect:
                dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
                box = (xs[0] + dx1, ys[0] + dy1, xs[0] + dx2, ys[0] + dy2)
            if overlaps(box, area):
                found["wires"].append(f"{name} ({layer})")
                break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--size", type=float, default=18.0, help="side of the square, in microns")
    args = parser.parse_args()

    try:
        found = check(args.def_file, args.lef, (0.0, 0.0, args.size, args.size))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"keepout: FAIL {error}")
        return 1
    counts = ", ".join(f"{len(names)} {kind}" for kind, names in found.items())
    if any(found.values()):
        first = next(f"{kind[:-1]} {names[0]}" for kind, names in found.items() if names)
        print(f"keepout: FAIL {args.size:g} x {args.size:g} um at the southwest corner holds {counts}; first: {first}")
        return 1
    print(f"keepout: PASS {args.size:g} x {args.size:g} um at the southwest corner holds no row, cell, pin or signal wire on M1 to M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
