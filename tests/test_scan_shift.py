#!/usr/bin/env python3
"""The scan-shift check fails on doctored copies of a final netlist, each for its own reason."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from gate_sim import CheckError, read_netlist  # noqa: E402
from scan_shift import MACRO_CELLS  # noqa: E402

PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")


def verilog_name(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def gate_enable(instances, macro):
    """Net on the enable pin of the clock gate that clocks a macro, traced back through the clock buffers."""
    drivers = {}
    for cell, name, pins in instances:
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins)
    net = next(pins["clk"] for _, name, pins in instances if name == macro)
    for _ in range(64):
        if net not in drivers:
            raise CheckError(f"the clock net {net} of {macro} has no driver")
        cell, name, pins = drivers[net]
        if cell.startswith("ICG"):
            return pins["ENA"]
        if not cell.startswith(("BUF", "HB")):
            raise CheckError(f"the clock of {macro} passes {cell} {name} before any clock gate")
        net = pins["A"]
    raise CheckError(f"no clock gate found ahead of {macro}")


def reconnect(text, macro, pin, net):
    """Netlist text with one pin of one instance moved to another net."""
    statement = re.compile(rf"(\s{re.escape(verilog_name(macro))}\s*\()(.*?)(\)\s*;)", re.S)
    match = statement.search(text)
    if not match:
        raise CheckError(f"no instance {macro} in the netlist text")
    connections, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".{pin}({verilog_name(net)})",
                                 match.group(2))
    if count != 1:
        raise CheckError(f"{macro} has {count} connections of {pin}")
    return text[:match.start(2)] + connections + text[match.end(2):]


def remove_instances(text, names):
    for name in names:
        text, count = re.subn(rf"^\s*\w+\s+{re.escape(verilog_name(name))}\s*\(.*?\)\s*;\n", "", text, count=1, flags=re.M | re.S)
        if count != 1:
            raise CheckError(f"no instance {name} to remove")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="a final netlist that passes the check")
    parser.add_argument("--models", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        text = Path(args.netlist).read_text()
        instances, _ = read_netlist(args.netlist, "pfe")
        macros = sorted(name for cell, name, _ in instances if cell in MACRO_CELLS)
        banks = [name for name in macros if name.startswith("u_bank_array.")]
        if "u_weight_mem.u_macro" not in macros or not banks:
            raise CheckError(f"{args.netlist} lacks the weight macro or a bank macro")

        # each case: doctored text, and the lines that the check must print for it
        cases = {}
        for label, macro in (("weight_enable", "u_weight_mem.u_macro"), ("bank_enable", banks[0])):
            enable = gate_enable(instances, macro)
            cases[label] = (reconnect(text, macro, "ce_in", enable),
                            [rf"^scan_shift: {re.escape(macro)} ce_in is 1 at the edge of cycle \d+$",
                             rf"^scan_shift: FAIL 1 of {2 * len(macros)} macro pins were not 0 while scan_en was 1,"])
        first = next(cell for cell, name, _ in instances if name == banks[0])
        cases["unknown_macro"] = (re.sub(rf"^(\s*){first}(\s+{re.escape(verilog_name(banks[0]))})", rf"\g<1>{first}_copy\g<2>",
                                         text, count=1, flags=re.M),
                                  [rf"^scan_shift: FAIL {re.escape(banks[0])} is a {first}_copy, which is no kit cell"])
        cases["no_macro"] = (remove_instances(text, macros), [r"^scan_shift: FAIL no instance of "])
    except (CheckError, OSError, StopIteration) as error:
        print(f"test_scan_shift: FAIL {error}")
        return 1

    failures = []
    for label, (doctored, patterns) in cases.items():
        netlist = work / f"{label}.v"
        if doctored == text:
            failures.append(f"{label}: the doctored netlist is the original")
            continue
        netlist.write_text(doctored)
        command = [sys.executable, str(ROOT / "checks" / "scan_shift.py"), "--netlist", str(netlist),
                   "--models", args.models, "--macro-models", *args.macro_models, "--simulator", args.simulator,
                   "--work", str(work / label)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        output = result.stdout + result.stderr
        (work / f"{label}.log").write_text(output)
        last = output.strip().splitlines()[-1] if output.strip() else "no output"
        missing = [pattern for pattern in patterns if not re.search(pattern, output, re.M)]
        if result.returncode != 1 or missing:
            failures.append(f"{label}: exit {result.returncode}, {last}")
        else:
            print(f"test_scan_shift: {label}: {last}")

    if failures:
        for failure in failures:
            print(f"test_scan_shift: FAIL {failure}")
        return 1
    print(f"test_scan_shift: PASS the check failed on each of {len(cases)} doctored netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
