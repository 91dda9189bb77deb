#!/usr/bin/env python3
"""The views check passes the hand-off views and fails each doctored copy of them."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

VIEW_FILES = ["pfe.v", "pfe.lef", "pfe.spef", "pfe_ss.lib", "pfe_ff.lib", "pfe_func.sdc", "pfe_shift.sdc"]
RELEASE_1_2_1_OBS = Path(__file__).resolve().parent / "views" / "release_1_2_1_obs.lef"


def drop_lef_pin(text):
    return re.sub(r"^  PIN m_axis_tdata\[7\]\n.*?^  END m_axis_tdata\[7\]\n", "", text, count=1, flags=re.S | re.M)


# obstructions
def obstructions(text):
    """The span of the OBS section and its layers, each with its rectangles in um."""
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        return None, []
    layers = []
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layers.append((words[1], []))
        elif words[:1] == ["RECT"] and layers:
            layers[-1][1].append([float(value) for value in words[1:5]])
    return match.span(), layers


def with_obstructions(text, span, layers):
    lines = ["  OBS\n"]
    for layer, rects in layers:
        lines.append(f"    LAYER {layer} ;\n")
        lines.extend(f"      RECT {' '.join(f'{value:g}' for value in rect)} ;\n" for rect in rects)
    lines.append("  END\n")
    return text[:span[0]] + "".join(lines) + text[span[1]:]


def square_reached_on_m3(text):
    """Lowers the M3 obstruction above the square by 0.5 um, into the square."""
    span, layers = obstructions(text)
    if not span:
        return text
    for layer, rects in layers:
        for rect in rects:
            if layer == "M3" and rect[0] == 0 and rect[1] > 0:
                rect[1] -= 0.5
    return with_obstructions(text, span, layers)


def square_open_on_m8(text):
    """Gives M8 the obstructions of M7, which leave the square open."""
    span, layers = obstructions(text)
    by_layer = dict(layers)
    if not span or "M7" not in by_layer:
        return text
    return with_obstructions(text, span, [(layer, by_layer["M7"] if layer == "M8" else rects) for layer, rects in layers])


def overlap_shape(text):
    """Puts the outline without the square first in the OBS section as an OVERLAP shape."""
    span, layers = obstructions(text)
    by_layer = dict(layers)
    if not span or "M1" not in by_layer:
        return text
    return with_obstructions(text, span, [("OVERLAP", by_layer["M1"])] + layers)


def release_1_2_1_obstructions(text):
    span, _ = obstructions(text)
    if not span:
        return text
    section = RELEASE_1_2_1_OBS.read_text().split("\n", 1)[1]
    return text[:span[0]] + section + text[span[1]:]


def shift_setup_arc(text):
    """Adds 50 ps to both tables of the setup arc of s_axis_tdata[9]."""
    pin = re.search(r'^    pin\("s_axis_tdata\[9\]"\) \{\n.*?^    \}\n', text, re.S | re.M)
    if not pin:
        return text
    arc = re.search(r"timing\(\) \{\s*related_pin : \"clk\";\s*timing_type : setup_rising;.*?\n      \}\n", pin.group(0), re.S)
    if not arc:
        return text
    shifted = re.sub(r"-?\d+(?:\.\d+)?(?=[,\"])", lambda number: f"{float(number.group(0)) + 50:g}", arc.group(0))
    block = pin.group(0).replace(arc.group(0), shifted)
    return text[:pin.start()] + block + text[pin.end():]


def clock_to_output_with_driver(text):
    """Adds 8 ps, about the delay of the clock port driver at SS, to every clock-to-output arc of clk."""
    def later(table):
        return table.group(1) + re.sub(r"-?\d+(?:\.\d+)?(?=[,\"])", lambda number: f"{float(number.group(0)) + 8:g}",
                                       table.group(2)) + table.group(3)

    def arc(match):
        return re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", later, match.group(0), flags=re.S)

    return re.sub(r'timing\(\) \{\s*related_pin : "clk";\s*timing_type : rising_edge;.*?\n      \}\n', arc, text, flags=re.S)


def ss_model_as_ff(text):
    return text.replace("library (pfe_ss)", "library (pfe_ff)", 1)


def sdc_pin_that_is_not(text):
    return text + "set_false_path -through [get_pins {u_point_in.no_such_cell/Y}]\n"


def shift_output_without_delay(text):
    return "".join(line for line in text.splitlines(keepends=True)
                   if not (line.startswith("set_output_delay") and "{scan_out[3]}" in line))


# name: (file doctored, source file, doctor, word the failure must name)
CASES = {
    "LEF pin dropped": ("pfe.lef", "pfe.lef", drop_lef_pin, "m_axis_tdata[7]"),
    "LEF obstruction reaching into the square on M3": ("pfe.lef", "pfe.lef", square_reached_on_m3, "of the square on M3"),
    "LEF square left open on M8": ("pfe.lef", "pfe.lef", square_open_on_m8, "unobstructed on M8"),
    "LEF OVERLAP shape": ("pfe.lef", "pfe.lef", overlap_shape, "undefined layer (OVERLAP)"),
    "LEF obstructions of release 1.2.1": ("pfe.lef", "pfe.lef", release_1_2_1_obstructions, "of the square on LVTN"),
    "setup arc 50 ps late at SS": ("pfe_ss.lib", "pfe_ss.lib", shift_setup_arc, "s_axis_tdata[9]"),
    "clock-to-output counting the clk driver at SS": ("pfe_ss.lib", "pfe_ss.lib", clock_to_output_with_driver,
                                                      "ss setup at s_axis_tready"),
    "SS model given as the FF one": ("pfe_ff.lib", "pfe_ss.lib", ss_model_as_ff, "ff"),
    "SDC pin that matches nothing": ("pfe_func.sdc", "pfe_func.sdc", sdc_pin_that_is_not, "u_point_in.no_such_cell"),
    "shift output without a delay": ("pfe_shift.sdc", "pfe_shift.sdc", shift_output_without_delay, "scan_out[3]"),
    "parasitics missing": ("pfe.spef", None, None, "pfe.spef"),
}


def run_check(args, views, work):
    command = [sys.executable, str(Path(__file__).resolve().parent.parent / "checks" / "views_check.py"),
               "--views", str(views), "--work", str(work), "--report", str(work / "views_check.txt"), "--pnr", args.pnr,
               "--tech-lef", args.tech_lef]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("views_check:")]
    return result.returncode, lines[-1] if lines else "no result line"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pnr", required=True, help="layout tool command that runs a Tcl file")
    parser.add_argument("--tech-lef", required=True, help="technology LEF read ahead of pfe.lef")
    args = parser.parse_args()

    views = Path(args.views).resolve()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    code, line = run_check(args, views, work / "original")
    ok = code == 0 and line.startswith("views_check: PASS")
    print(f"{'ok' if ok else 'FAIL'} the views pass (exit {code}): {line}")
    passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)

    for name, (target, source, doctor, word) in CASES.items():
        folder = work / re.sub(r"\W+", "_", name)
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for file in VIEW_FILES:
            if file != target:
                (folder / file).symlink_to(views / file)
        if doctor:
            original = (views / source).read_text()
            text = doctor(original)
            if text == original and source == target:
                print(f"FAIL {name}: the doctored copy equals the original")
                failed += 1
                continue
            (folder / target).write_text(text)
        code, line = run_check(args, folder, folder / "check")
        ok = code == 1 and line.startswith("views_check: FAIL") and word in line
        print(f"{'ok' if ok else 'FAIL'} {name} is refused (exit {code}): {line}")
        passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
