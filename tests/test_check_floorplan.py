#!/usr/bin/env python3
"""The floorplan check passes the placed design and fails each doctored copy of it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


MACROS = {"bank_macro": "fakeram_256x64", "weights_macro": "fakeram7_64x256", "bank_halves": "1"}


def move_bank_into_keepout(text):
    return re.sub(rf"({MACROS['bank_macro']} \+ FIXED \( )\d+ \d+( \) \S+ ;)", r"\g<1>0 0\2", text, count=1)


def turn_bank(text):
    return re.sub(rf"({MACROS['bank_macro']} \+ FIXED \( \d+ \d+ \) )S ;", r"\1N ;", text, count=1)


def lift_half(text):
    """One half of a stack moved 2.16 um off its partner, still on the row and track grid."""
    return re.sub(rf"(u_low {MACROS['bank_macro']} \+ FIXED \( \d+ )(\d+)( \) )",
                  lambda match: f"{match.group(1)}{int(match.group(2)) + 2160}{match.group(3)}", text, count=1)


def turn_weights(text):
    return re.sub(rf"({MACROS['weights_macro']} \+ FIXED \( \d+ \d+ \) )FN ;", r"\1N ;", text, count=1)


def move_point_pin_south(text):
    return re.sub(r"(- s_axis_tdata\[0\] .*?\+ (?:PLACED|FIXED) \( )\d+ \d+( \))", r"\g<1>30000 42\2", text, count=1, flags=re.S)


def move_pin_across_edge(text):
    return re.sub(r"(- clk .*?\+ (?:PLACED|FIXED) \( \d+ )(\d+)( \))", lambda match: f"{match.group(1)}{int(match.group(2)) + 42}{match.group(3)}",
                  text, count=1, flags=re.S)


def drop_keepout_blockage(text):
    return re.sub(r"\n\s+- LAYER M3 RECT \( 0 0 \) \( \d+ \d+ \) ;", "", text, count=1)


def grow_die(text):
    return re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 216} {match.group(2)} )",
                  text, count=1)


def break_chain(text):
    return re.sub(r" \( [^()]* SI \)", "", text, count=1)


DOCTORS = {
    "bank in the keep-out": move_bank_into_keepout,
    "bank turned away from its channel": turn_bank,
    "weight macro pins west": turn_weights,
    "point input pin on the south edge": move_point_pin_south,
    "pin across the die edge": move_pin_across_edge,
    "keep-out open on M3": drop_keepout_blockage,
    "scan chain cut": break_chain,
    "die other than the frozen or target one": grow_die,
}


def run_check(args, placed):
    command = [sys.executable, str(Path(__file__).resolve().parent.parent / "checks" / "check_floorplan.py"),
               "--settings", *args.settings, "--start", args.start, "--placed", str(placed), "--lef", *args.lef]
    return subprocess.run(command, capture_output=True, text=True).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for line in "\n".join(Path(path).read_text() for path in args.settings).splitlines():
        match = re.match(r"\s*set\s+(bank_macro|weights_macro|bank_halves)\s+(\S+)\s*$", line)
        if match:
            MACROS[match.group(1)] = match.group(2)
    doctors = dict(DOCTORS)
    if MACROS["bank_halves"] == "2":
        doctors["half lifted off its stack"] = lift_half

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    original = Path(args.placed).read_text()
    passed = failed = 0

    code = run_check(args, args.placed)
    print(f"{'ok' if code == 0 else 'FAIL'} placed design passes (exit {code})")
    passed, failed = (passed + 1, failed) if code == 0 else (passed, failed + 1)

    for name, doctor in doctors.items():
        text = doctor(original)
        if text == original:
            print(f"FAIL {name}: the doctored copy equals the original")
            failed += 1
            continue
        path = work / (re.sub(r"\W+", "_", name) + ".def")
        path.write_text(text)
        code = run_check(args, path)
        ok = code == 1
        print(f"{'ok' if ok else 'FAIL'} {name} is refused (exit {code})")
        passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
