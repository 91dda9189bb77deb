#!/usr/bin/env python3
"""Rewrites the obstructions of the block's abstract so that the monitor's square at the southwest corner is open."""

import argparse
import re
import sys
from pathlib import Path

IMPLANTS = ["LVTN", "LVTP", "SLVTN", "SLVTP"]
OPEN_LAYERS = IMPLANTS + ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
CLOSED_LAYERS = ["V7", "M8", "V8", "M9"]
ABSTRACT_LAYERS = IMPLANTS + [f"M{number}" for number in range(1, 10)]


class LefError(Exception):
    pass


def setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)\s*$", Path(path).read_text(), re.M)
    if not match:
        raise LefError(f"no {name} in {path}")
    return match.group(1)


def to_units(text, units, what):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        raise LefError(f"{what} {text} um is off the {units} per um grid")
    return round(value)


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def find_obs(lines, start, end):
    """Returns the line numbers of the macro's OBS statement and of the END that closes it."""
    opening = [number for number in range(start, end) if lines[number].split() == ["OBS"]]
    if not opening:
        raise LefError("no OBS section in the macro")
    if len(opening) > 1:
        raise LefError(f"{len(opening)} OBS sections in the macro")
    for number in range(opening[0] + 1, end):
        if lines[number].split() == ["END"]:
            return opening[0], number
    raise LefError("the OBS section has no END")


def open_square(text, square):
    lines = text.splitlines(keepends=True)

    units_match = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units_match:
        raise LefError("no DATABASE MICRONS in UNITS")
    units = int(units_match.group(1))

    # the one macro
    macros = [(number, line.split()[1]) for number, line in enumerate(lines) if re.match(r"MACRO\s+\S+", line)]
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, not one")
    start, name = macros[0]
    end = next((number for number in range(start + 1, len(lines)) if lines[number].split() == ["END", name]), None)
    if end is None:
        raise LefError(f"MACRO {name} has no END {name}")
    body = "".join(lines[start:end])

    # outline
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise LefError(f"no SIZE in MACRO {name}")
    width = to_units(size.group(1), units, "width")
    height = to_units(size.group(2), units, "height")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise LefError(f"MACRO {name} has ORIGIN {origin.group(1)} {origin.group(2)}, not 0 0")
    side = to_units(square, units, "keepout_size")
    if not 0 < side < min(width, height):
        raise LefError(f"a square of {square} um does not fit the outline of {size.group(1)} x {size.group(2)} um")

    # obstructions as written
    first, last = find_obs(lines, start, end)
    found = []
    for number in range(first + 1, last):
        words = lines[number].split()
        if not words:
            continue
        if words[0] == "LAYER":
            found.append(words[1])
        elif words[0] != "RECT" or len(found) == 0:
            raise LefError(f"line {number + 1}: unexpected OBS statement {lines[number].strip()}")
    missing = [layer for layer in ABSTRACT_LAYERS if layer not in found]
    if missing:
        raise LefError(f"the OBS section lacks {', '.join(missing)}")
    others = sorted(set(found) - set(OPEN_LAYERS + CLOSED_LAYERS))
    if others:
        raise LefError(f"the OBS section holds {', '.join(others)}, which this step does not place")

    # open layers around the square, closed layers over the outline
    indent = re.match(r"\s*", lines[first]).group(0)
    whole = [(0, 0, width, height)]
    around = [(side, 0, width, height), (0, side, side, height)]
    obs = [f"{indent}OBS\n"]
    for layer in OPEN_LAYERS + CLOSED_LAYERS:
        obs.append(f"{indent}  LAYER {layer} ;\n")
        for rect in (around if layer in OPEN_LAYERS else whole):
            obs.append(f"{indent}    RECT {' '.join(microns(value, units) for value in rect)} ;\n")
    obs.append(lines[last])

    note = f"# obstructions opened over the {square} um square at the southwest corner by flow/lef_open.py\n"
    head = 0
    while head < len(lines) and lines[head].startswith("#"):
        head += 1
    result = lines[:head] + [note] + lines[head:first] + obs + lines[last + 1:]
    return "".join(result), microns(width, units), microns(height, units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--settings", required=True, help="flow settings holding keepout_size")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    try:
        square = setting(args.settings, "keepout_size")
        text, width, height = open_square(Path(args.lef).read_text(), square)
    except (LefError, OSError, ValueError) as error:
        print(f"lef_open: FAIL {args.lef}: {error}", file=sys.stderr)
        return 1

    partial = out.with_name(out.name + ".part")
    partial.write_text(text)
    partial.replace(out)
    print(f"lef_open: wrote {out}, {width} x {height} um, open over 0 0 {square} {square} um on "
          f"{' '.join(OPEN_LAYERS)}, closed over the outline on {' '.join(CLOSED_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
