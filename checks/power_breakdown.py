#!/usr/bin/env python3
"""Power breakdown of one sign-off power run, by unit and by cell class.

Reads the sign-off's per-instance table (power/instances.tsv) and its power_mw figure
(report.json) from one run folder, adds the SRAM figures of the limits file that the run's
configuration includes (each macro instance's macro_mw), and prints the table by unit and class.
The sum of the table with those figures must agree with power_mw within 1%, or the script fails.
It fails too on a missing file, a missing column, a line it cannot parse, or a table with no
instance. With --before, a second run folder is read the same way and each cell of the table
shows the figure before, after and the difference.

With --sram-split, the SRAM models' power is also shown by part (leakage, clock pin, input pins and
output switching) per cell type, from the table that checks/sram_power.tcl writes; each cell type's
total there must equal the macros of that cell in the instance table within 0.5%. With --before and
--before-sram-split as well, each part is shown before and after.

Classes: flops (SDF*, DFF*), latches (DHL*, DLL*), clock gates (ICG*), clock-tree cells (the
tree builder's clkbuf_* instances), macros (fakeram*), physical cells (fill, tap, decap) and
combinational (all other cells, the repair and hold buffers among them). Units: the first part of
a u_* instance name; the tree builder's cells are the unit 'clock tree', and every other cell
outside a unit (port, repair, hold and scan buffers, spares) is 'top level'.
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

CLASSES = ["flops", "latches", "clock gates", "clock-tree cells", "combinational", "macros", "physical"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SPLIT_COLUMNS = ["cell", "instances", "leakage_mw", "clock_mw", "input_pins_mw", "switching_mw", "total_mw"]
SPLIT_PARTS = ["leakage", "clock", "input pins", "switching", "total"]
SPLIT_TOLERANCE_PCT = 0.5


class BreakdownError(Exception):
    pass


def cell_class(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return "physical"
    if re.match(r"(SDF|DFF)", cell):
        return "flops"
    if re.match(r"(DHL|DLL)", cell):
        return "latches"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("clkbuf_"):
        return "clock-tree cells"
    return "combinational"


def unit_of(instance):
    if instance.startswith("clkbuf_"):
        return "clock tree"
    if instance.startswith("u_"):
        return instance.split(".")[0]
    return "top level"


def read_limits(path):
    """macro_mw of the limits file, following its include chain."""
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"no limits file {path}")
    data = tomllib.loads(path.read_text())
    macro = dict(data.get("power", {}).get("macro_mw", {}))
    if not macro:
        raise BreakdownError(f"{path} states no power.macro_mw")
    return macro


def read_run(folder, macro_mw):
    folder = Path(folder)
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for needed in (table, report):
        if not needed.is_file():
            raise BreakdownError(f"no {needed}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise BreakdownError(f"{report} has no power_mw figure")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise BreakdownError(f"{table}: header is not {' '.join(COLUMNS)}")
    cells = {}
    counts = {}
    macro_cells = {}
    sram_mw = 0.0
    sram_count = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise BreakdownError(f"{table}:{number}: unparsed line: {line!r}")
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise BreakdownError(f"{table}:{number}: unparsed line: {line!r}") from None
        if not instance or not cell:
            raise BreakdownError(f"{table}:{number}: unparsed line: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise BreakdownError(f"{table}:{number}: total {total} is not the sum of its parts")
        key = (unit_of(instance), cell_class(instance, cell))
        entry = cells.setdefault(key, [0.0, 0.0, 0.0])
        entry[0] += total * 1e3
        entry[1] += leakage * 1e3
        entry[2] += switching * 1e3
        counts[key] = counts.get(key, 0) + 1
        if key[1] == "macros":
            entry = macro_cells.setdefault(cell, [0, 0.0])
            entry[0] += 1
            entry[1] += total * 1e3
        if cell in macro_mw:
            sram_mw += float(macro_mw[cell])
            sram_count[cell] = sram_count.get(cell, 0) + 1
    if not cells:
        raise BreakdownError(f"{table} lists no instance")
    missing = [name for name in macro_mw if name not in sram_count]
    if missing:
        raise BreakdownError(f"{table} has no instance of {', '.join(missing)}, which the limits name")
    return {
        "cells": cells,
        "counts": counts,
        "macro_cells": macro_cells,
        "sram_mw": sram_mw,
        "sram_count": sram_count,
        "power_mw": float(figures["power_mw"]),
        "leakage_mw": figures.get("leakage_power_mw"),
    }


def read_split(path):
    """per SRAM cell, its instance count and the parts in mW"""
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"no SRAM split {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != SPLIT_COLUMNS:
        raise BreakdownError(f"{path}: header is not {' '.join(SPLIT_COLUMNS)}")
    split = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(SPLIT_COLUMNS) or not fields[0] or fields[0] in split:
                raise ValueError
            count = int(fields[1])
            parts = [float(value) for value in fields[2:]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed line: {line!r}") from None
        if count < 1 or abs(sum(parts[:-1]) - parts[-1]) > 1e-5 + 1e-6 * abs(parts[-1]):
            raise BreakdownError(f"{path}:{number}: the parts do not add up to the total: {line!r}")
        split[fields[0]] = {"instances": count, **dict(zip(SPLIT_PARTS, parts))}
    if not split:
        raise BreakdownError(f"{path} lists no SRAM cell")
    return split


def check_split(label, run, split):
    table = run["macro_cells"]
    for name in sorted(set(table) | set(split)):
        if name not in split:
            raise BreakdownError(f"{label}: the SRAM split has no {name}, which the table holds")
        if name not in table:
            raise BreakdownError(f"{label}: the SRAM split names {name}, which the table does not hold")
        count, total = table[name]
        if split[name]["instances"] != count:
            raise BreakdownError(f"{label}: the SRAM split counts {split[name]['instances']} x {name}, "
                                 f"the table {count}")
        error = 100.0 * abs(split[name]["total"] - total) / total if total else float("inf")
        if error > SPLIT_TOLERANCE_PCT:
            raise BreakdownError(f"{label}: the SRAM split gives {name} {split[name]['total']:.3f} mW, "
                                 f"{error:.2f}% from the table's {total:.3f} mW (allowed {SPLIT_TOLERANCE_PCT}%)")


def print_split(split, before, out):
    out.write("\nSRAM models by part, mW\n")
    out.write("cell\tinstances\t" + "\t".join(SPLIT_PARTS) + "\n")
    for name, entry in sorted(split.items()):
        out.write(f"{name}\t{entry['instances']}\t" + "\t".join(f"{entry[part]:.3f}" for part in SPLIT_PARTS) + "\n")
    out.write("all SRAM models\t" + str(sum(entry["instances"] for entry in split.values())) + "\t"
              + "\t".join(f"{sum(entry[part] for entry in split.values()):.3f}" for part in SPLIT_PARTS) + "\n")
    if before is None:
        return
    out.write("\nSRAM models before and after, mW\n")
    out.write("part\tbefore\tafter\tchange\n")
    for name in sorted(set(split) | set(before)):
        for part in ["instances"] + SPLIT_PARTS:
            first = before.get(name, {}).get(part, 0)
            second = split.get(name, {}).get(part, 0)
            if part == "instances":
                out.write(f"{name} instances\t{first}\t{second}\t{second - first:+d}\n")
            else:
                out.write(f"{name} {part}\t{first:.3f}\t{second:.3f}\t{second - first:+.3f}\n")
    for part in SPLIT_PARTS:
        first = sum(entry[part] for entry in before.values())
        second = sum(entry[part] for entry in split.values())
        out.write(f"all SRAM models {part}\t{first:.3f}\t{second:.3f}\t{second - first:+.3f}\n")


def totals(run):
    by_unit = {}
    by_class = {}
    for (unit, klass), (total, _, _) in run["cells"].items():
        by_unit[unit] = by_unit.get(unit, 0.0) + total
        by_class[klass] = by_class.get(klass, 0.0) + total
    return by_unit, by_class


def summed(run):
    return sum(total for total, _, _ in run["cells"].values()) + run["sram_mw"]


def logic_mw(run):
    """cells other than macros, without the SRAM figures"""
    return sum(total for (unit, klass), (total, _, _) in run["cells"].items() if klass != "macros")


def class_list(*runs):
    return [klass for klass in CLASSES if any(k == klass for run in runs if run for (_, k) in run["cells"])]


def unit_list(*runs):
    return sorted({unit for run in runs if run for unit, _ in run["cells"]})


def cell(run, unit, klass):
    return run["cells"].get((unit, klass), [0.0])[0]


def print_table(run, before, out):
    classes = class_list(run, before)
    units = unit_list(run, before)
    out.write("power by unit and class, mW\n")
    out.write("unit\t" + "\t".join(classes) + "\ttotal\n")
    for unit in units:
        values = [cell(run, unit, klass) for klass in classes]
        out.write(unit + "\t" + "\t".join(f"{value:.3f}" for value in values) + f"\t{sum(values):.3f}\n")
    by_unit, by_class = totals(run)
    out.write("all units\t" + "\t".join(f"{by_class.get(klass, 0.0):.3f}" for klass in classes)
              + f"\t{summed(run) - run['sram_mw']:.3f}\n")
    out.write("\ncells by class\n")
    for klass in classes:
        out.write(f"{klass}\t{sum(n for (u, k), n in run['counts'].items() if k == klass)}\n")
    sram = ", ".join(f"{n} x {name}" for name, n in sorted(run["sram_count"].items()))
    out.write(f"\nlogic (cells other than macros)\t{logic_mw(run):.3f}\n")
    out.write(f"macro models\t{by_class.get('macros', 0.0):.3f}\n")
    out.write(f"SRAM figures of the limits ({sram})\t{run['sram_mw']:.3f}\n")
    out.write(f"sum\t{summed(run):.3f}\n")
    out.write(f"power_mw of the run\t{run['power_mw']:.3f}\n")
    if before is None:
        return
    out.write("\nbefore and after, mW\n")
    out.write("part\tbefore\tafter\tchange\n")
    prior_unit, prior_class = totals(before)
    for unit in units:
        out.write(f"{unit}\t{prior_unit.get(unit, 0.0):.3f}\t{by_unit.get(unit, 0.0):.3f}\t"
                  f"{by_unit.get(unit, 0.0) - prior_unit.get(unit, 0.0):+.3f}\n")
    for klass in classes:
        out.write(f"class {klass}\t{prior_class.get(klass, 0.0):.3f}\t{by_class.get(klass, 0.0):.3f}\t"
                  f"{by_class.get(klass, 0.0) - prior_class.get(klass, 0.0):+.3f}\n")
    for label, first, second in (("logic", logic_mw(before), logic_mw(run)),
                                 ("SRAM figures of the limits", before["sram_mw"], run["sram_mw"]),
                                 ("power_mw", before["power_mw"], run["power_mw"])):
        out.write(f"{label}\t{first:.3f}\t{second:.3f}\t{second - first:+.3f}\n")
    out.write(f"logic change\t\t\t{100.0 * (logic_mw(run) - logic_mw(before)) / logic_mw(before):+.1f}%\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off run folder (holds report.json and power/)")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--before", help="an earlier run folder, read the same way, for a before-and-after table")
    parser.add_argument("--before-limits", help="limits file of the earlier run (default: --limits)")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--sram-split", help="the SRAM models' power by part, from checks/sram_power.tcl")
    parser.add_argument("--before-sram-split", help="the same for the earlier run")
    args = parser.parse_args(argv)
    try:
        run = read_run(args.run, read_limits(args.limits))
        before = None
        if args.before:
            before = read_run(args.before, read_limits(args.before_limits or args.limits))
        if args.before_sram_split and not (args.before and args.sram_split):
            raise BreakdownError("--before-sram-split needs --before and --sram-split")
        split = read_split(args.sram_split) if args.sram_split else None
        before_split = read_split(args.before_sram_split) if args.before_sram_split else None
        print_table(run, before, sys.stdout)
        if split is not None:
            print_split(split, before_split, sys.stdout)
        for label, data in (("run", run), ("before", before)):
            if data is None:
                continue
            error = 100.0 * abs(summed(data) - data["power_mw"]) / data["power_mw"]
            if error > args.tolerance_pct:
                raise BreakdownError(f"{label}: the table with the SRAM figures sums to {summed(data):.3f} mW, "
                                     f"{error:.2f}% from power_mw {data['power_mw']:.3f} (allowed {args.tolerance_pct}%)")
        if split is not None:
            check_split("run", run, split)
        if before_split is not None:
            check_split("before", before, before_split)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL {error}")
        return 1
    split_note = f", SRAM split of {len(split)} cells within {SPLIT_TOLERANCE_PCT}%" if split is not None else ""
    print(f"power_breakdown: PASS {summed(run):.3f} mW summed against power_mw {run['power_mw']:.3f}, "
          f"logic {logic_mw(run):.3f} mW{split_note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
