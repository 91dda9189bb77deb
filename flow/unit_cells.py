#!/usr/bin/env python3
"""Standard cells of the synthesized pfe by unit, against the plan's table."""

import argparse
import re
import sys
from pathlib import Path

# unit, instance of the top, planned cells
PLAN = [
    ("pfe_point_in", "u_point_in", 600),
    ("pfe_binning", "u_binning", 3000),
    ("pfe_bank_array", "u_bank_array", 3000),
    ("pfe_window", "u_window", 800),
    ("pfe_gather", "u_gather", 4000),
    ("pfe_lane_array", "u_lane_array", 18000),
    ("pfe_mac_ctrl", "u_mac_ctrl", 500),
    ("pfe_requant", "u_requant", 7000),
    ("pfe_feature_out", "u_feature_out", 2000),
    ("pfe_ahb_regs", "u_ahb_regs", 2500),
    ("pfe_cdc_*", None, 500),
    ("pfe_engine", "u_engine", None),
    ("pfe_weight_mem", "u_weight_mem", None),
    ("top level", "", None),
]
MACROS = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")


def unit_of(instance):
    parts = instance.lstrip("\\").split(".")
    if len(parts) == 1:
        return ""
    # synchronizers and handshakes count as one unit, wherever they sit
    if parts[0].startswith("u_reset_") or any(part == "u_cdc" or part.startswith("u_sync_") for part in parts[:-1]):
        return None
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = {}
    text = Path(args.netlist).read_text()
    for cell, instance in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if cell in ("module", "input", "output", "wire", "inout", "assign") or cell in MACROS:
            continue
        unit = unit_of(instance)
        counts[unit] = counts.get(unit, 0) + 1

    print(f"{'unit':<18}{'cells':>8}{'planned':>10}")
    total = 0
    listed = set()
    for name, instance, planned in PLAN:
        count = counts.get(instance, 0)
        listed.add(instance)
        total += count
        print(f"{name:<18}{count:>8}{planned if planned is not None else '':>10}")
    for instance in sorted(key for key in counts if key not in listed):
        total += counts[instance]
        print(f"{instance:<18}{counts[instance]:>8}")
    print(f"{'total':<18}{total:>8}{sum(planned or 0 for _, _, planned in PLAN):>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
