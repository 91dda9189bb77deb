#!/usr/bin/env python3
"""The LEF pin check passes the hand-off LEF and fails each doctored copy of it for its reason."""

import argparse
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


# the LEF's parts, by line number

def pins(lines):
    """(name, first line, last line) of each PIN, in order."""
    found = []
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            end = next(j for j in range(index, len(lines)) if lines[j].split() == ["END", match.group(1)])
            found.append((match.group(1), index, end))
    return found


def obs_span(lines):
    start = next(index for index, line in enumerate(lines) if line.split() == ["OBS"])
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END"])
    return start, end


def size(lines):
    index = next(index for index, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
    words = lines[index].split()
    return index, Decimal(words[1]), Decimal(words[3])


def moved_rect(line, dx, dy):
    match = RECT.match(line)
    x1, y1, x2, y2 = (Decimal(value) for value in match.group(2, 3, 4, 5))
    old = " ".join(match.group(2, 3, 4, 5))
    new = " ".join(str(value) for value in (x1 + dx, y1 + dy, x2 + dx, y2 + dy))
    return f"{match.group(1)}{new}{match.group(6)}", old, new


# doctors: each takes the LEF's lines and gives the doctored lines and the words the FAIL must name

def pin_moved(lines, shift):
    """Moves the first pin's first shape by the shift along the edge it sits on."""
    name, start, end = pins(lines)[0]
    index = next(j for j in range(start, end) if RECT.match(lines[j]))
    _, width, height = size(lines)
    x1, y1, x2, y2 = (Decimal(value) for value in RECT.match(lines[index]).group(2, 3, 4, 5))
    on_top_or_bottom = min(y1, y2) == 0 or max(y1, y2) == height
    dx, dy = (shift, 0) if on_top_or_bottom else (0, shift)
    if max(x1, x2) + dx > width or max(y1, y2) + dy > height:
        dx, dy = -dx, -dy
    line, old, new = moved_rect(lines[index], dx, dy)
    return lines[:index] + [line] + lines[index + 1:], [f"pin {name} shape moved", old, new]


def pin_removed(lines, _shift):
    """Drops the second pin."""
    name, start, end = pins(lines)[1]
    return lines[:start] + lines[end + 1:], [f"pin {name} missing"]


def pin_added(lines, _shift):
    """Copies the first pin under a new name."""
    name, start, end = pins(lines)[0]
    copy = [line.replace(name, name + "_extra") for line in lines[start:end + 1]]
    return lines[:end + 1] + copy + lines[end + 1:], [f"pin {name}_extra extra"]


def size_changed(lines, _shift):
    """Makes the macro one row (0.27 um) taller."""
    index, width, height = size(lines)
    line = lines[index].replace(f"BY {lines[index].split()[3]}", f"BY {height + Decimal('0.27')}")
    return lines[:index] + [line] + lines[index + 1:], ["SIZE differs", f"BY {height + Decimal('0.27')}"]


def obs_changed(lines, _shift):
    """Lowers the first OBS rectangle that starts above y = 0 by 0.5 um."""
    start, end = obs_span(lines)
    layer = None
    for index in range(start, end):
        words = lines[index].split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif RECT.match(lines[index]) and Decimal(words[2]) > 0:
            old = " ".join(words[1:5])
            new = " ".join([words[1], str(Decimal(words[2]) - Decimal("0.5")), words[3], words[4]])
            line = RECT.sub(lambda match: match.group(1) + new + match.group(6), lines[index])
            return lines[:index] + [line] + lines[index + 1:], ["OBS differs", f"{layer} RECT {old} -> {new}"]
    raise ValueError("no OBS rectangle above y = 0")


def reformatted(lines, _shift):
    """Other whitespace, numbers with trailing zeros, the OBS layers and the shapes of each layer in reverse
    order: the same layout, which must PASS."""
    out = []
    for line in lines:
        match = RECT.match(line)
        if match:
            numbers = [value if "." in value else value + ".000" for value in match.group(2, 3, 4, 5)]
            line = "\t RECT\t" + "  ".join(numbers) + " ;"
        out.append(line)
    start, end = obs_span(out)
    blocks = []
    for line in out[start + 1:end]:
        if line.split()[:1] == ["LAYER"]:
            blocks.append([])
        blocks[-1].append(line)
    out[start + 1:end] = [line for block in reversed(blocks) for line in block]
    result, run = [], []
    for line in out + [""]:
        if RECT.match(line):
            run.append(line)
            continue
        result.extend(reversed(run))
        run = []
        result.append(line)
    return result[:-1], []


def without_macro(lines, _shift):
    start = next(index for index, line in enumerate(lines) if line.split()[:1] == ["MACRO"])
    return lines[:start] + ["END LIBRARY"], ["has no MACRO"]


def without_size(lines, _shift):
    index, _, _ = size(lines)
    return lines[:index] + lines[index + 1:], ["has no SIZE"]


def without_obs(lines, _shift):
    start, end = obs_span(lines)
    return lines[:start] + lines[end + 1:], ["has no OBS"]


def strange_pin_line(lines, _shift):
    name, start, _end = pins(lines)[0]
    words = [f"cannot parse in PIN {name}: SHAPE ABUTMENT ;"]
    return lines[:start + 1] + ["    SHAPE ABUTMENT ;"] + lines[start + 1:], words


def strange_obs_line(lines, _shift):
    start, end = obs_span(lines)
    index = next(j for j in range(start, end) if RECT.match(lines[j]))
    words = lines[index].split()
    line = f"      RECT {' '.join(words[1:4])} ;"
    return lines[:index] + [line] + lines[index + 1:], [f"cannot parse in OBS: RECT {' '.join(words[1:4])} ;"]


def truncated(lines, _shift):
    """Cut inside the pins, half way through the file."""
    return lines[:len(lines) // 2], ["ends inside"]


# name: (doctor, must pass); a doctor of None runs the check on a LEF or reference that does not exist
def strap_removed(lines, _shift):
    """Drops every shape of the VDD pin in the column of its first full-height strap."""
    start, end = next((start, end) for name, start, end in pins(lines) if name == "VDD")
    column = None
    kept = []
    for index in range(start, end + 1):
        match = RECT.match(lines[index])
        if match:
            x1, x2 = Decimal(match.group(2)), Decimal(match.group(4))
            tall = Decimal(match.group(5)) - Decimal(match.group(3)) > 100
            if column is None and x2 - x1 == Decimal("0.48") and tall:
                column = x1
            if x1 == column:
                continue
        kept.append(lines[index])
    if column is None:
        raise ValueError("no full-height VDD strap")
    return lines[:start] + kept + lines[end + 1:], ["VDD"]


CASES = {
    "unmodified": (lambda lines, _shift: (lines, []), True),
    "reformatted": (reformatted, True),
    "pin_moved": (pin_moved, False),
    "pin_removed": (pin_removed, False),
    "pin_added": (pin_added, False),
    "size_changed": (size_changed, False),
    "obs_changed": (obs_changed, False),
    "no_macro": (without_macro, False),
    "no_size": (without_size, False),
    "no_obs": (without_obs, False),
    "pin_line_not_parsed": (strange_pin_line, False),
    "obs_line_not_parsed": (strange_obs_line, False),
    "truncated": (truncated, False),
    "strap_removed": (strap_removed, False),
    "missing_lef": (None, False),
    "missing_reference": (None, False),
}


def run_check(check, lef, ref, name):
    command = [sys.executable, str(check), "--lef", str(lef), "--ref", str(ref)] + (["--name", name] if name else [])
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("lef_pins: ")]
    line = lines[0] if len(lines) == 1 else f"<{len(lines)} result lines> {result.stdout.strip()} {result.stderr.strip()}"
    return result.returncode, line, len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the hand-off LEF, which must match the reference")
    parser.add_argument("--ref", required=True, help="reference written by checks/lef_pins.py --extract")
    parser.add_argument("--work", required=True, help="folder for the doctored copies")
    parser.add_argument("--shift", type=Decimal, default=Decimal("0.144"), help="move of the pin shape, um")
    parser.add_argument("--check", default=str(ROOT / "checks" / "lef_pins.py"))
    parser.add_argument("--name", help="macro name of the LEF, for a drop-in under another name")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        original = Path(args.lef).read_text().splitlines()
    except OSError as error:
        print(f"test_lef_pins: FAIL cannot read {args.lef}: {error.strerror}")
        return 1
    results = []
    failures = []
    for name, (doctor, must_pass) in CASES.items():
        lef, ref = work / f"{name}.lef", args.ref
        if name == "missing_lef":
            words = [f"no LEF {lef}"]
            lef.unlink(missing_ok=True)
        elif name == "missing_reference":
            lef, ref = args.lef, work / "missing_reference.txt"
            words = [f"no reference {ref}"]
            ref.unlink(missing_ok=True)
        else:
            try:
                lines, words = doctor(original, args.shift)
            except (StopIteration, IndexError, AttributeError, ValueError, ArithmeticError) as error:
                results.append(f"BAD  {name:20s} the LEF has no part to doctor ({type(error).__name__})")
                failures.append(f"{name}: nothing to doctor")
                continue
            if (lines == original) != (name == "unmodified"):
                results.append(f"BAD  {name:20s} the doctored copy equals the original")
                failures.append(f"{name}: copy equals the original")
                continue
            lef.write_text("\n".join(lines) + "\n")
        code, line, count = run_check(args.check, lef, ref, args.name)
        why = []
        if count != 1:
            why.append("not exactly one result line")
        elif must_pass and (code != 0 or not line.startswith("lef_pins: PASS")):
            why.append("the check did not PASS")
        elif not must_pass and (code != 1 or not line.startswith("lef_pins: FAIL")):
            why.append("the check did not FAIL with exit 1")
        missing = [word for word in words if word not in line]
        if missing:
            why.append(f"the result line does not name '{missing[0]}'")
        results.append(f"{'ok  ' if not why else 'BAD '} {name:20s} (exit {code}) {line}"
                       + (f"  <- {'; '.join(why)}" if why else ""))
        if why:
            failures.append(f"{name}: {'; '.join(why)}")

    print("\n".join(results))
    if failures:
        print(f"test_lef_pins: FAIL {len(failures)} of {len(CASES)} cases: {' | '.join(failures)}")
        return 1
    print(f"test_lef_pins: PASS {len(CASES)} cases (the LEF and a reformatted copy pass, 6 doctored copies fail "
          f"each for its reason, 8 bad inputs refused)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
