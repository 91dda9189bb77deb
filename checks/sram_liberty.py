#!/usr/bin/env python3
"""Copies of SRAM Liberty views that keep the internal power of the clock pin alone."""

import argparse
import re
import sys
from pathlib import Path

PIN_GROUPS = ("pin", "bus", "bundle")


class LibertyError(Exception):
    pass


def masked(text):
    """the text with comments blanked and braces and semicolons in strings blanked, offsets kept"""
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group()), text, flags=re.S)
    return re.sub(r'"[^"]*"', lambda match: re.sub(r"[{};]", " ", match.group()), text)


def groups(path, text):
    """(name, argument, start, end, enclosing groups, outermost first) of every group"""
    stack = []
    found = []
    last = 0
    plain = masked(text)
    for token in re.finditer(r"[{};]", plain):
        if token.group() == ";":
            last = token.end()
        elif token.group() == "{":
            header = re.search(r"(\w+)\s*\(([^()]*)\)\s*$", plain[last:token.start()])
            if not header:
                line = text.count("\n", 0, token.start()) + 1
                raise LibertyError(f"{path}:{line}: a group without a name")
            stack.append((header.group(1), header.group(2).strip().strip('"'), last + header.start()))
            last = token.end()
        else:
            if not stack:
                line = text.count("\n", 0, token.start()) + 1
                raise LibertyError(f"{path}:{line}: a closing brace with no group open")
            name, argument, start = stack.pop()
            found.append((name, argument, start, token.end(), [(n, a) for n, a, _ in stack]))
            last = token.end()
    if stack:
        raise LibertyError(f"{path}: group {stack[-1][0]}({stack[-1][1]}) is never closed")
    return found


def clock_only(path, clock_pin):
    """the stripped text and, per cell, the internal_power groups kept and the pins that lost theirs"""
    text = Path(path).read_text()
    found = groups(path, text)
    cells = {argument: [0, []] for name, argument, *_ in found if name == "cell"}
    if not cells:
        raise LibertyError(f"{path} defines no cell")
    removed = []
    for name, _, start, end, around in found:
        if name != "internal_power":
            continue
        owners = [argument for kind, argument in around if kind == "cell"]
        if not owners:
            raise LibertyError(f"{path}: an internal_power group outside any cell")
        pins = [argument for kind, argument in around if kind in PIN_GROUPS]
        if clock_pin in pins:
            cells[owners[0]][0] += 1
            continue
        removed.append((start, end))
        pin = pins[0] if pins else "the cell"
        if pin not in cells[owners[0]][1]:
            cells[owners[0]][1].append(pin)
    for cell, (kept, _) in cells.items():
        if not kept:
            raise LibertyError(f"{path}: cell {cell} has no internal_power at pin {clock_pin}")

    parts = []
    position = 0
    for start, end in sorted(removed):
        parts.append(text[position:start])
        position = end
    parts.append(text[position:])
    return "".join(parts), cells


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", type=Path, help="SRAM Liberty views")
    parser.add_argument("--out", required=True, type=Path, help="folder for the copies, named as the views")
    parser.add_argument("--clock-pin", default="clk")
    args = parser.parse_args(argv)
    try:
        names = [view.name for view in args.views]
        if len(set(names)) != len(names):
            raise LibertyError("two views share a file name: " + " ".join(names))
        args.out.mkdir(parents=True, exist_ok=True)
        for view in args.views:
            if not view.is_file():
                raise LibertyError(f"no {view}")
            text, cells = clock_only(view, args.clock_pin)
            (args.out / view.name).write_text(text)
            for cell, (kept, pins) in sorted(cells.items()):
                print(f"{cell}\t{view.name}\t{kept}\t{' '.join(pins) or '-'}")
    except (LibertyError, OSError) as error:
        print(f"sram_liberty: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
