#!/usr/bin/env python3
"""The hand-off check passes the renamed views and fails each doctored copy of them for its reason."""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def replace_once(path, pattern, replacement):
    text = path.read_text()
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"test_handoff_check: {pattern!r} not found in {path}")
    path.write_text(text)


def gds_edit(path, edit):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    edit(db, layout, layout.top_cells()[0])
    layout.write(str(path))


def gds_top_named_pfe(db, layout, top):
    top.name = "pfe"


def gds_extra_cell_pfe(db, layout, top):
    layout.create_cell("pfe")


def gds_shape_added(db, layout, top):
    # an M3 shape in the middle of the top cell
    index = layout.find_layer(30, 0)
    box = top.bbox()
    centre = box.center()
    top.shapes(index).insert(db.Box(centre.x, centre.y, centre.x + 200, centre.y + 2000))


def gds_label_moved(db, layout, top):
    index = layout.find_layer(40, 2)
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string.startswith("m_axis_tdata"):
            shape.text = db.Text(shape.text_string, db.Trans(shape.text_pos.x - 40000, shape.text_pos.y))
            return
    raise SystemExit("test_handoff_check: no m_axis_tdata label on 40/2")


# case: (file to doctor, how, text that the failure must hold), for the derivative's name
def cases(name):
    return {
        "LEF macro left as pfe": (f"{name}.lef", lambda p: replace_once(p, rf"^MACRO {name}$", "MACRO pfe"),
                                  f"{name}.lef still declares pfe"),
        "LEF pin moved": (f"{name}.lef", lambda p: replace_once(
            p, r"^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;)$",
            lambda m: f"{m.group(1)}{float(m.group(2)) + 0.048:.3f}{m.group(3)}{float(m.group(4)) + 0.048:.3f}{m.group(5)}"),
            "LEF pin shapes without their GDS pin shape"),
        "Liberty cell left as pfe": (f"{name}_ss.lib", lambda p: replace_once(p, rf'cell \("{name}"\)', 'cell ("pfe")'),
                                     f"{name}_ss.lib still declares pfe"),
        "netlist instance changed": (f"{name}.v", lambda p: replace_once(p, r"^(\s*)BUFx4_ASAP7_75t_L ", r"\1BUFx6f_ASAP7_75t_L "),
                                     f"{name}.v differs from pfe.v with the name mapped in 1 lines"),
        "SPEF capacitance changed": (f"{name}.spef", lambda p: replace_once(p, r"^(\*D_NET \S+ )(\S+)", r"\g<1>9.999"),
                                     f"{name}.spef differs from pfe.spef"),
        "SDC line dropped": (f"{name}_func.sdc", lambda p: replace_once(p, r"^set_input_delay .*\n", ""),
                             f"{name}_func.sdc differs from pfe_func.sdc"),
        "GDS top still named pfe": (f"{name}.gds", lambda p: gds_edit(p, gds_top_named_pfe),
                                    f"{name}.gds holds a cell named pfe"),
        "GDS with an extra cell named pfe": (f"{name}.gds", lambda p: gds_edit(p, gds_extra_cell_pfe),
                                             f"{name}.gds holds a cell named pfe"),
        "GDS shape added": (f"{name}.gds", lambda p: gds_edit(p, gds_shape_added), "30/0: 1 polygons"),
        "GDS label moved off its pin": (f"{name}.gds", lambda p: gds_edit(p, gds_label_moved),
                                        "LEF pins without a GDS label"),
        "view missing": (f"{name}_ff.lib", lambda p: p.unlink(), "no "),
    }


def run(signed, handoff, name):
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "handoff_check.py"), "--signed", str(signed),
                             "--handoff", str(handoff), "--name", name], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("handoff_check:")]
    return result.returncode, lines[-1] if lines else "(no result line)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signed", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    failures = []
    doctored = cases(args.name)

    status, line = run(args.signed, args.handoff, args.name)
    print(f"as written: exit {status}: {line[:160]}")
    if status != 0 or not line.startswith("handoff_check: PASS"):
        failures.append("the views as written do not pass")

    # each doctored set in a folder of its own, the unchanged views linked, four checks at a time
    folders = {}
    for case, (view, doctor, expected) in doctored.items():
        folder = work / re.sub(r"\W+", "_", case)
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        for item in Path(args.handoff).iterdir():
            (folder / item.name).symlink_to(item.resolve())
        target = folder / view
        target.unlink()
        shutil.copyfile(Path(args.handoff) / view, target)
        doctor(target)
        folders[case] = folder
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = dict(zip(folders, pool.map(lambda folder: run(args.signed, folder, args.name), folders.values())))
    for case, (status, line) in results.items():
        expected = doctored[case][2]
        ok = status == 1 and line.startswith("handoff_check: FAIL") and expected in line
        print(f"{'fails as it should' if ok else 'NOT CAUGHT'}: {case}: exit {status}: {line[:200]}")
        if not ok:
            failures.append(case)

    if failures:
        print(f"test_handoff_check: FAIL {len(failures)} cases: {', '.join(failures)}")
        return 1
    print(f"test_handoff_check: PASS the views pass and {len(doctored)} doctored copies fail for their reasons")
    return 0


if __name__ == "__main__":
    sys.exit(main())
