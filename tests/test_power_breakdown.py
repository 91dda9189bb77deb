#!/usr/bin/env python3
"""The power breakdown passes a sign-off power run and fails each doctored copy of it for its reason."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "power_breakdown.py"


def copy_run(run, work, name):
    target = work / name
    if target.exists():
        shutil.rmtree(target)
    (target / "power").mkdir(parents=True)
    shutil.copy(run / "report.json", target / "report.json")
    shutil.copy(run / "power" / "instances.tsv", target / "power" / "instances.tsv")
    return target


def edit_table(folder, edit):
    table = folder / "power" / "instances.tsv"
    lines = table.read_text().splitlines()
    table.write_text("\n".join(edit(lines)) + "\n")


def busiest(lines):
    """index of the line with the highest total"""
    return max(range(1, len(lines)), key=lambda index: float(lines[index].split("\t")[5]))


def drop_column(lines):
    index = busiest(lines)
    lines[index] = "\t".join(lines[index].split("\t")[:5])
    return lines


def word_for_number(lines):
    index = busiest(lines)
    fields = lines[index].split("\t")
    fields[3] = "n/a"
    lines[index] = "\t".join(fields)
    return lines


def parts_off(lines):
    index = busiest(lines)
    fields = lines[index].split("\t")
    fields[5] = repr(float(fields[5]) * 2)
    lines[index] = "\t".join(fields)
    return lines


def header_changed(lines):
    lines[0] = lines[0].replace("total_w", "total")
    return lines


def unit_removed(lines):
    """drops the requantizer's lines, about 8% of power_mw"""
    return [line for line in lines if not line.startswith("u_requant.")]


def only_header(lines):
    return lines[:1]


def sram_removed(lines):
    return [line for line in lines if not line.split("\t")[1:2] == ["fakeram7_64x256"]]


def write_split(folder):
    """an SRAM split made from the table, all internal power put on the clock pin"""
    parts = {}
    for line in (folder / "power" / "instances.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[1].startswith("fakeram"):
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            entry = parts.setdefault(fields[1], [0, 0.0, 0.0, 0.0, 0.0])
            for index, value in enumerate((1, leakage, internal, switching, total)):
                entry[index] += value
    lines = ["cell\tinstances\tleakage_mw\tclock_mw\tinput_pins_mw\tswitching_mw\ttotal_mw"]
    for cell, (count, leakage, clock, switching, total) in sorted(parts.items()):
        lines.append(f"{cell}\t{count}\t{leakage:.6f}\t{clock:.6f}\t0.000000\t{switching:.6f}\t{total:.6f}")
    split = folder / "sram_split.tsv"
    split.write_text("\n".join(lines) + "\n")
    return split


def edit_split(split, edit):
    lines = split.read_text().splitlines()
    split.write_text("\n".join(edit(lines)) + "\n")


def split_total_off(lines):
    """2% more leakage and total for the weight macro"""
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "fakeram7_64x256":
            added = 0.02 * float(fields[6])
            fields[2] = f"{float(fields[2]) + added:.6f}"
            fields[6] = f"{float(fields[6]) + added:.6f}"
            lines[index] = "\t".join(fields)
    return lines


def split_word_for_number(lines):
    fields = lines[1].split("\t")
    fields[3] = "n/a"
    lines[1] = "\t".join(fields)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--other-limits", required=True, type=Path, help="the other grade's limits file")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    def run(folder, limits, extra=()):
        result = subprocess.run([sys.executable, str(SCRIPT), "--run", str(folder), "--limits", str(limits), *extra],
                                capture_output=True, text=True)
        last = (result.stdout.strip().splitlines() or [""])[-1]
        return result.returncode, last

    failures = 0
    code, last = run(args.run, args.limits)
    print(f"good run: exit {code}: {last}")
    if code != 0 or not last.startswith("power_breakdown: PASS"):
        failures += 1

    cases = [
        ("a line with a column missing", lambda f: edit_table(f, drop_column), args.limits, "unparsed line"),
        ("a word for a number", lambda f: edit_table(f, word_for_number), args.limits, "unparsed line"),
        ("a total that is not the sum of its parts", lambda f: edit_table(f, parts_off), args.limits, "not the sum of its parts"),
        ("a changed header", lambda f: edit_table(f, header_changed), args.limits, "header is not"),
        ("the requantizer's lines removed", lambda f: edit_table(f, unit_removed), args.limits, "from power_mw"),
        ("no instance", lambda f: edit_table(f, only_header), args.limits, "lists no instance"),
        ("the weight macro removed", lambda f: edit_table(f, sram_removed), args.limits, "has no instance of"),
        ("no table", lambda f: (f / "power" / "instances.tsv").unlink(), args.limits, "no "),
        ("no power_mw", lambda f: (f / "report.json").write_text(json.dumps({"figures": {}})), args.limits, "no power_mw"),
        ("the other grade's SRAM figures", lambda f: None, args.other_limits, "from power_mw"),
    ]
    for number, (label, doctor, limits, expected) in enumerate(cases):
        folder = copy_run(args.run, args.work, f"case_{number}")
        doctor(folder)
        code, last = run(folder, limits)
        caught = code != 0 and last.startswith("power_breakdown: FAIL") and expected in last
        print(f"{label}: exit {code}: {last}")
        if not caught:
            print(f"  MISSED: expected a FAIL naming '{expected}'")
            failures += 1

    # the SRAM split, made from the table and then doctored
    folder = copy_run(args.run, args.work, "split_good")
    code, last = run(folder, args.limits, ["--sram-split", str(write_split(folder))])
    print(f"a split that agrees with the table: exit {code}: {last}")
    if code != 0 or not last.startswith("power_breakdown: PASS"):
        failures += 1
    split_cases = [
        ("a split 2% above the table for the weight macro", split_total_off, "from the table's"),
        ("a word for a number in the split", split_word_for_number, "unparsed line"),
    ]
    for number, (label, edit, expected) in enumerate(split_cases):
        folder = copy_run(args.run, args.work, f"split_{number}")
        split = write_split(folder)
        edit_split(split, edit)
        code, last = run(folder, args.limits, ["--sram-split", str(split)])
        caught = code != 0 and last.startswith("power_breakdown: FAIL") and expected in last
        print(f"{label}: exit {code}: {last}")
        if not caught:
            print(f"  MISSED: expected a FAIL naming '{expected}'")
            failures += 1

    doctored = len(cases) + len(split_cases)
    if failures:
        print(f"test_power_breakdown: FAIL {failures} of {doctored + 2} cases")
        return 1
    print(f"test_power_breakdown: PASS the run passed with and without an SRAM split, and {doctored} doctored "
          f"copies failed, each for its reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
