#!/usr/bin/env python3
"""The hand-off LEF keeps the SIZE, PIN shapes and OBS of a reference taken from an earlier release's LEF."""

import argparse
import hashlib
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

# lines of the MACRO kept besides its pins and obstructions
HEADER = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
SHOWN = 4


class Failure(Exception):
    """A reason for FAIL that is not a difference from the reference."""


class Macro:
    def __init__(self, name):
        self.name = name
        self.header = {}
        self.pins = {}
        self.obs = None
        self.lines = [f"MACRO {name}"]

    def shapes(self):
        return sum(len(port) for pin in self.pins.values() for port in pin["ports"])

    def summary(self):
        return (f"{self.name} {self.header['SIZE'][0][:-2]}, {len(self.pins)} pins, {self.shapes()} shapes, "
                f"{len(self.obs)} OBS shapes")


def number(word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        return None
    return value if value.is_finite() else None


def canonical(line):
    """Words of a line with its numbers as values, so that 18 and 18.000 are the same."""
    return tuple(number(word) if number(word) is not None else word for word in line.split())


def rect(words):
    """(written text, corners as values) of a RECT line of exactly four numbers."""
    if len(words) != 6 or words[5] != ";":
        return None
    values = [number(word) for word in words[1:5]]
    if None in values:
        return None
    x1, y1, x2, y2 = values
    return " ".join(words[1:5]), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def header_line(words):
    """CLASS, ORIGIN, SYMMETRY or SITE with its words and a semicolon, or SIZE w BY h ;"""
    if words[0] == "SIZE":
        return len(words) == 5 and words[2] == "BY" and words[4] == ";" and None not in (number(words[1]), number(words[3]))
    return len(words) >= 3 and words[-1] == ";"


def pin_line(words):
    """DIRECTION with one or two words (OUTPUT TRISTATE), or USE with one."""
    most = {"DIRECTION": 4, "USE": 3}.get(words[0], 0)
    return 3 <= len(words) <= most and words[-1] == ";"


# reading: a LEF, or a reference written by --extract, which is a LEF of the kept lines

def read_macro(path, kind="LEF"):
    """The one MACRO of a LEF with its header lines, pins (DIRECTION, USE, ports of shapes) and OBS."""
    try:
        text = Path(path).read_text()
    except FileNotFoundError as error:
        raise Failure(f"no {kind} {path}") from error
    except OSError as error:
        raise Failure(f"{kind} {path}: {error.strerror}") from error
    except UnicodeDecodeError as error:
        raise Failure(f"{kind} {path} is not text") from error
    macro = None
    done = False
    state = None
    pin = layer = None
    for index, raw in enumerate(text.splitlines(), 1):
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        line = " ".join(words)

        def bad(where):
            return Failure(f"{kind} {path} line {index}: cannot parse in {where}: {line}")

        if state is None:
            if words[0] == "MACRO":
                if len(words) != 2:
                    raise bad("the LEF")
                if done:
                    raise Failure(f"{kind} {path} has more than one MACRO ({macro.name}, {words[1]})")
                macro = Macro(words[1])
                state = "MACRO"
            continue
        if state == "MACRO":
            if words == ["END", macro.name]:
                macro.lines.append(line)
                state, done = None, True
            elif words[0] == "END":
                raise bad(f"MACRO {macro.name}")
            elif words[0] == "PIN":
                if len(words) != 2:
                    raise bad(f"MACRO {macro.name}")
                if words[1] in macro.pins:
                    raise Failure(f"{kind} {path} line {index}: pin {words[1]} is defined twice")
                pin = {"name": words[1], "DIRECTION": None, "USE": None, "ports": []}
                macro.pins[words[1]] = pin
                macro.lines.append(line)
                state = "PIN"
            elif words == ["OBS"]:
                if macro.obs is not None:
                    raise Failure(f"{kind} {path} line {index}: a second OBS section")
                macro.obs = []
                macro.lines.append(line)
                state, layer = "OBS", None
            elif words[0] in HEADER:
                if not header_line(words):
                    raise bad(f"MACRO {macro.name}")
                if words[0] in macro.header and words[0] != "SITE":
                    raise Failure(f"{kind} {path} line {index}: a second {words[0]} line")
                macro.header.setdefault(words[0], []).append(line)
                macro.lines.append(line)
            # FOREIGN, PROPERTY and the like are not compared
        elif state == "PIN":
            if pin_line(words):
                if pin[words[0]] is not None:
                    raise Failure(f"{kind} {path} line {index}: a second {words[0]} in PIN {pin['name']}")
                pin[words[0]] = " ".join(words[1:-1])
            elif words == ["PORT"]:
                pin["ports"].append([])
                state, layer = "PORT", None
            elif words == ["END", pin["name"]]:
                state = "MACRO"
            else:
                raise bad(f"PIN {pin['name']}")
            macro.lines.append(line)
        else:
            where = f"PIN {pin['name']} PORT" if state == "PORT" else "OBS"
            if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif words[0] == "RECT" and rect(words) and layer:
                shape = (layer,) + rect(words)
                (pin["ports"][-1] if state == "PORT" else macro.obs).append(shape)
            elif words == ["END"]:
                state = "PIN" if state == "PORT" else "MACRO"
            else:
                raise bad(where)
            macro.lines.append(line)
    if state is not None:
        raise Failure(f"{kind} {path} ends inside {'MACRO ' + macro.name if state == 'MACRO' else where_of(state, pin)}")
    if macro is None:
        raise Failure(f"{kind} {path} has no MACRO")
    if "SIZE" not in macro.header:
        raise Failure(f"{kind} {path}: MACRO {macro.name} has no SIZE")
    if macro.obs is None:
        raise Failure(f"{kind} {path}: MACRO {macro.name} has no OBS")
    return macro


def where_of(state, pin):
    return {"PIN": f"PIN {pin['name']}", "PORT": f"a PORT of PIN {pin['name']}", "OBS": "OBS"}[state]


# comparing

def shape_text(shape):
    return f"{shape[0]} RECT {shape[1]}"


def differing(old, new):
    """Shapes only in old and only in new, each a list of (layer, text, corners), in their order."""
    keys_old = Counter((shape[0], shape[2]) for shape in old)
    keys_new = Counter((shape[0], shape[2]) for shape in new)
    gone, added = keys_old - keys_new, keys_new - keys_old

    def pick(shapes, left):
        picked = []
        for shape in shapes:
            if left[(shape[0], shape[2])] > 0:
                left[(shape[0], shape[2])] -= 1
                picked.append(shape)
        return picked

    return pick(old, gone), pick(new, added)


def shapes_differ(old, new):
    """(moved, text): one shape moved on its layer, or the counts of shapes only on either side."""
    gone, added = differing(old, new)
    if len(gone) == 1 and len(added) == 1 and gone[0][0] == added[0][0]:
        return True, f"{gone[0][0]} RECT {gone[0][1]} -> {added[0][1]}"
    parts = []
    if gone:
        parts.append(f"{len(gone)} only in the reference (first {shape_text(gone[0])})")
    if added:
        parts.append(f"{len(added)} only in the LEF (first {shape_text(added[0])})")
    return False, ", ".join(parts)


def straps(shapes, height):
    """Supply shapes joined along their length: the (layer, x1, x2) of straps that run at least 95% of
    the macro's height, and the count of shorter pieces."""
    runs = {}
    for layer, _text, (x1, y1, x2, y2) in shapes:
        runs.setdefault((layer, x1, x2), []).append((y1, y2))
    full = set()
    pieces = 0
    for key, spans in runs.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1] + Decimal("0.01"):
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            if high - low >= height * Decimal("0.95"):
                full.add(key)
            else:
                pieces += 1
    return full, pieces


def drop_in(ref, lef, name):
    return name is not None and name != ref.name


def supply(pin):
    return pin["USE"] in ("POWER", "GROUND")


def compare(ref, lef, name=None):
    """Differences of the LEF's macro from the reference, each (kind, text), in the reference's order.
    A drop-in under another name gives that name, which then stands for the reference's."""
    found = []
    renamed = drop_in(ref, lef, name)
    expected = name or ref.name
    if lef.name != expected:
        found.append(("MACRO", f"MACRO {lef.name}, not {expected}"))
    for keyword in HEADER:
        old, new = ref.header.get(keyword, []), lef.header.get(keyword, [])
        if [canonical(line) for line in old] != [canonical(line) for line in new]:
            found.append((keyword, f"{keyword} differs: {' / '.join(old) or 'none'} in the reference, "
                                   f"{' / '.join(new) or 'none'} in the LEF"))
    for name, old in ref.pins.items():
        new = lef.pins.get(name)
        if new is None:
            found.append(("pins missing", f"pin {name} missing"))
            continue
        for keyword in ("DIRECTION", "USE"):
            if old[keyword] != new[keyword]:
                found.append((f"pin {keyword}", f"pin {name} {keyword} {old[keyword]} -> {new[keyword]}"))
        flat_old = [shape for port in old["ports"] for shape in port]
        flat_new = [shape for port in new["ports"] for shape in port]
        # A drop-in keeps the reference's full-height supply straps. The grid's short pieces over the
        # gaps between macros follow its own macros, and are only counted.
        if renamed and supply(old):
            height = number(ref.header["SIZE"][0].split()[3])
            if straps(flat_old, height)[0] != straps(flat_new, height)[0]:
                gone = straps(flat_old, height)[0] - straps(flat_new, height)[0]
                added = straps(flat_new, height)[0] - straps(flat_old, height)[0]
                found.append(("supply straps", f"pin {name} full-height straps differ: {len(gone)} only in the "
                                               f"reference, {len(added)} only in the LEF"))
            continue
        if Counter((s[0], s[2]) for s in flat_old) != Counter((s[0], s[2]) for s in flat_new):
            moved, text = shapes_differ(flat_old, flat_new)
            found.append(("pin shapes", f"pin {name} {'shape moved' if moved else 'shapes differ'}: {text}"))
        elif (sorted(sorted((s[0], s[2]) for s in port) for port in old["ports"])
              != sorted(sorted((s[0], s[2]) for s in port) for port in new["ports"])):
            found.append(("pin ports", f"pin {name} has its shapes in {len(new['ports'])} ports, "
                                       f"not as the reference's {len(old['ports'])}"))
    for name in lef.pins:
        if name not in ref.pins:
            found.append(("pins extra", f"pin {name} extra"))
    if Counter((s[0], s[2]) for s in ref.obs) != Counter((s[0], s[2]) for s in lef.obs):
        found.append(("OBS", f"OBS differs: {shapes_differ(ref.obs, lef.obs)[1]}"))
    return found


# writing the reference

def extract(lef_path, out_path, label):
    macro = read_macro(lef_path)
    data = Path(lef_path).read_bytes()
    lines = [f"# generated by checks/lef_pins.py --extract from {label}; SIZE, PIN shapes and OBS",
             f"# source {lef_path}, {len(data)} bytes, sha256 {hashlib.sha256(data).hexdigest()}",
             f"# {macro.summary()}; compare with: checks/lef_pins.py --lef LEF --ref {out_path}",
             *macro.lines]
    out = Path(out_path)
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_name(out.name + ".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    # what was written reads back as the same macro
    back = read_macro(temporary, "reference")
    if compare(macro, back):
        raise Failure(f"the written reference {temporary} does not read back as {lef_path}")
    os.replace(temporary, out)
    return macro, out.stat().st_size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--extract", metavar="LEF", help="write the reference of this LEF to --out")
    mode.add_argument("--lef", help="LEF to compare with --ref")
    parser.add_argument("--out", metavar="REF", help="reference written by --extract")
    parser.add_argument("--ref", metavar="REF", help="reference written by --extract, or a LEF")
    parser.add_argument("--name", help="macro name that the LEF must declare, where it differs from the reference's")
    parser.add_argument("--label", default="the hand-off LEF", help="what the extracted LEF is, for the header")
    args = parser.parse_args()
    if args.extract and not args.out:
        parser.error("--extract needs --out")
    if args.lef and not args.ref:
        parser.error("--lef needs --ref")

    try:
        if args.extract:
            macro, size = extract(args.extract, args.out, args.label)
            print(f"lef_pins: wrote {args.out} ({size} bytes) from {args.extract}: {macro.summary()}")
            return 0
        ref = read_macro(args.ref, "reference")
        lef = read_macro(args.lef)
    except Failure as error:
        print(f"lef_pins: FAIL {error}")
        return 1
    found = compare(ref, lef, args.name)
    if not found:
        renamed = f" but for the name {lef.name}" if lef.name != ref.name else ""
        if drop_in(ref, lef, args.name):
            height = number(ref.header["SIZE"][0].split()[3])
            for pin in (pin for pin in ref.pins.values() if supply(pin)):
                old = straps([shape for port in pin["ports"] for shape in port], height)
                new = straps([shape for port in lef.pins[pin["name"]]["ports"] for shape in port], height)
                renamed += (f"; {pin['name']}: {len(old[0])} full-height straps alike, short pieces {old[1]} in the "
                            f"reference and {new[1]} in the LEF")
        print(f"lef_pins: PASS {args.lef} equals {args.ref}{renamed}: {lef.summary()}")
        return 0
    kinds = Counter(kind for kind, _text in found)
    more = f"; and {len(found) - SHOWN} more" if len(found) > SHOWN else ""
    print(f"lef_pins: FAIL {args.lef} differs from {args.ref} in {len(found)} place{'' if len(found) == 1 else 's'} "
          f"({', '.join(f'{kind} {count}' for kind, count in kinds.items())}): "
          f"{'; '.join(text for _kind, text in found[:SHOWN])}{more}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
