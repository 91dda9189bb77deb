#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF, against the specification's limit."""

import argparse
import re
import sys
from pathlib import Path

# Taps and fillers hold no logic, and the SRAMs are no standard cells.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def count_cells(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(entries) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(entries)}")
    counts = {"L": 0, "SL": 0, "R": 0}
    macros = 0
    for _name, master in entries:
        if PHYSICAL.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
        elif master.startswith("fakeram"):
            macros += 1
        else:
            raise ValueError(f"cell {master} has no known Vt")
    return counts, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="most SLVT cells, in percent")
    args = parser.parse_args()

    try:
        counts, _ = count_cells(args.def_file)
    except (OSError, ValueError) as error:
        print(f"vt_share: FAIL {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL no standard cells in {args.def_file}")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {verdict} SLVT {counts['SL']} of {total} cells = {share:.1f}% (limit {args.limit:g}%), LVT {counts['L']}, RVT {counts['R']}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
