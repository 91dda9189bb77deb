#!/usr/bin/env python3
"""The keep-out check fails on doctored copies of a final GDS, each for its own reason."""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"


def layer_numbers(lyt):
    """GDS layer of each metal and cut, from the connectivity symbols of the KLayout technology:
    another part of the file than the LEF/DEF layer map that the check reads."""
    text = Path(lyt).read_text()
    numbers = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"<symbols>\s*(\w+)='(\d+)/(\d+)'\s*</symbols>", text)}
    for name in ("M2", "M4", "M5", "V3"):
        if name not in numbers:
            sys.exit(f"test_keepout: {lyt} names no {name} among its connectivity symbols")
    return numbers


class Check:
    """One run of the check, started at once and judged once it has ended."""

    def __init__(self, check, gds, def_file, band, report, extra=()):
        self.report = Path(report)
        self.report.unlink(missing_ok=True)
        command = [sys.executable, str(check), "--gds", str(gds), "--def", str(def_file), "--band", str(band),
                   "--report", str(report), *extra]
        self.process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
        self.thread = threading.Thread(target=self.wait, args=(time.time(),))
        self.thread.start()

    def wait(self, start):
        self.output = self.process.communicate()
        self.seconds = time.time() - start

    def result(self):
        """exit status, result line, report, seconds, number of result lines"""
        self.thread.join()
        stdout, stderr = self.output
        seconds = self.seconds
        lines = [line for line in stdout.splitlines() if line.startswith("keepout: ")]
        line = lines[0] if len(lines) == 1 else f"<{len(lines)} result lines> {stdout.strip()} {stderr.strip()}"
        data = json.loads(self.report.read_text()) if self.report.is_file() else {}
        return self.process.returncode, line, data, seconds, len(lines)


def key(item):
    return json.dumps({name: item[name] for name in sorted(item) if name != "text"}, sort_keys=True)


def per_layer(line):
    match = re.search(r"\d+ shapes? \(([^)]*)\)", line)
    counts = {}
    if match:
        for part in match.group(1).split(", "):
            name, count = part.rsplit(" ", 1)
            counts[name] = int(count)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--band", required=True, help="keepout_band.json of flow/keepout_band.tcl")
    parser.add_argument("--work", required=True, help="folder for the doctored copies and the reports")
    parser.add_argument("--expect-pass", action="store_true", help="the unmodified input must PASS")
    parser.add_argument("--check", default=str(ROOT / "checks" / "keepout.py"))
    parser.add_argument("--keep", action="store_true", help="keep the doctored GDS copies (about the input's size each)")
    parser.add_argument("--layer-map", default=os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM) + "/KLayout/asap7.lyt")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    def check(name, gds, def_file=args.def_file, band=args.band, extra=()):
        return Check(args.check, gds, def_file, band, work / f"{name}.json", extra)

    # The checks run side by side, each started as soon as its input is written.
    runs = {"unmodified": check("unmodified", args.gds)}

    numbers = layer_numbers(args.layer_map)
    bands = json.loads(Path(args.band).read_text())["band_um"]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def dbox(x1, y1, x2, y2):
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    def write_with(name, shapes=(), cell=None):
        """A whole copy of the GDS with shapes [(layer, box um)] and a cell at (2,2) added to the top cell."""
        added = []
        for layer, geometry in shapes:
            index = layout.layer(*numbers[layer])
            if len(geometry) == 4:
                shape = dbox(*geometry)
            else:
                shape = db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in geometry])
            added.append((index, top.shapes(index).insert(shape)))
        instance = None
        if cell is not None:
            instance = top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(round(2 / dbu), round(2 / dbu)))))
        path = work / f"{name}.gds"
        layout.write(str(path))
        for index, shape in added:
            top.shapes(index).erase(shape)
        if instance is not None:
            top.erase(instance)
        return path

    # a standard cell of the GDS: one with a shape on the cells' boundary layer, the smallest that is
    # not a filler, tap or decap
    boundary = layout.find_layer(100, 0)
    cells = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and boundary is not None
             and not cell.shapes(boundary).is_empty() and not re.match(r"(FILLER|TAP|DECAP)", cell.name)]
    if not cells:
        sys.exit("test_keepout: no standard cell with a boundary shape in the GDS")
    standard = min(cells, key=lambda cell: (cell.bbox().area(), cell.name))
    cell_box = standard.bbox().transformed(db.Trans(db.Point(round(2 / dbu), round(2 / dbu))))

    shape_cases = [
        ("a_m5_top_edge", "M5", (4.54, 18.063, 4.94, 18.117)),
        ("b_m2_east_band", "M2", (18.010, 5.0, 18.028, 6.0)),
        ("c_v3_inside", "V3", (8.982, 8.982, 9.018, 9.018)),
    ]
    for name, layer, box in shape_cases:
        runs[name] = check(name, write_with(name, shapes=[(layer, box)]))
    runs["d_cell_inside"] = check("d_cell_inside", write_with("d_cell_inside", cell=standard))
    # at the band's outer edge: an M5 shape from y = 18 + band, an M2 shape from x = 18 + band, a
    # V3 cut at the corner of its zone, and an L-shaped M4 polygon around the zone's corner whose
    # bounding box covers the square; none may add an offender
    reach = 18 + bands["M4"]
    edge = [("M5", (4.54, 18 + bands["M5"], 4.94, 18 + bands["M5"] + 0.054)),
            ("M2", (18 + bands["M2"], 5.0, 18 + bands["M2"] + 0.018, 6.0)),
            ("V3", (18 + bands["V3"], 18 + bands["V3"], 18 + bands["V3"] + 0.018, 18 + bands["V3"] + 0.018)),
            ("M4", [(reach, 10.0), (reach + 0.1, 10.0), (reach + 0.1, reach + 0.1), (10.0, reach + 0.1), (10.0, reach),
                    (reach, reach)])]
    runs["edge_of_band"] = check("edge_of_band", write_with("edge_of_band", shapes=edge))

    # inputs that the check must refuse
    truncated = work / "truncated.gds"
    with open(args.gds, "rb") as source:
        truncated.write_bytes(source.read(Path(args.gds).stat().st_size // 2))
    band_data = json.loads(Path(args.band).read_text())
    del band_data["band_um"]["V6"]
    (work / "band_without_v6.json").write_text(json.dumps(band_data))
    wrong_map = work / "wrong_map.lyt"
    wrong_map.write_text(Path(args.layer_map).read_text().replace("'M3 : 30/0'", "'M3 : 31/0'"))
    if "'M3 : 31/0'" not in wrong_map.read_text():
        sys.exit(f"test_keepout: {args.layer_map} has no 'M3 : 30/0' entry to move")
    refused = {
        "missing_gds": ("no GDS", dict(gds=work / "missing.gds")),
        "truncated_gds": ("", dict(gds=truncated)),
        "band_no_v6": ("lacks V6", dict(gds=args.gds, band=work / "band_without_v6.json")),
        "wrong_map_m3": ("no shape on M3", dict(gds=args.gds, extra=["--layer-map", str(wrong_map)])),
        "missing_def": ("no DEF", dict(gds=args.gds, def_file=work / "missing.def")),
    }
    for name, (_reason, inputs) in refused.items():
        runs[name] = check(name, **inputs)

    results = []
    failures = []

    def record(name, why, line, seconds):
        results.append(f"{'ok  ' if not why else 'BAD '} {name:14s} {seconds:5.1f} s  {line}" + (f"  <- {'; '.join(why)}" if why else ""))
        if why:
            failures.append(f"{name}: {'; '.join(why)}")

    # the unmodified input
    status, base_line, base, seconds, count = runs["unmodified"].result()
    base_offenders = {key(item) for item in base.get("offenders", [])}
    base_counts = per_layer(base_line)
    why = []
    if count != 1:
        why.append("not exactly one result line")
    elif (status == 0) != base_line.startswith("keepout: PASS"):
        why.append("exit status and result line disagree")
    elif args.expect_pass and status != 0:
        why.append("the release layout must PASS")
    if base.get("error"):
        why.append(f"the check could not judge the input: {base['error']}")
    record("unmodified", why, base_line, seconds)

    def judge(name, layer_of_line, wanted, allowed):
        """FAIL with one line naming the case, the case's offender listed, no other new one."""
        status, line, data, seconds, count = runs[name].result()
        offenders = data.get("offenders", [])
        new = [item for item in offenders if key(item) not in base_offenders]
        why = []
        if status == 0 or count != 1 or not line.startswith("keepout: FAIL"):
            why.append("the check did not FAIL with one result line")
        if not layer_of_line(line):
            why.append("the FAIL line does not name the case")
        target = [item for item in new if wanted(item)]
        if len(target) != 1:
            why.append(f"the report lists {len(target)} offenders of the case, not one")
        stray = [item for item in new if not wanted(item) and not allowed(item)]
        if stray:
            why.append(f"other new offenders: {stray[0]}")
        if base_offenders - {key(item) for item in offenders}:
            why.append("offenders of the unmodified input went missing")
        record(name, why, line, seconds)

    def same_box(item, box):
        return all(abs(a - b) < 1e-6 for a, b in zip(item.get("box_um", []), box))

    for name, layer, box in shape_cases:
        expected = base_counts.get(layer, 0) + 1
        judge(name, lambda line, layer=layer, expected=expected: re.search(rf"\b{layer} {expected}\b", line)
              and per_layer(line).get(layer) == expected,
              lambda item, layer=layer, box=box: item["kind"] == "shape" and item["layer"] == layer and same_box(item, box),
              lambda item: False)

    def within_cell(item):
        return item["kind"] == "shape" and cell_box.contains(dbox(*item["box_um"]).p1) and cell_box.contains(dbox(*item["box_um"]).p2)

    judge("d_cell_inside", lambda line: f"first cell: cell {standard.name} " in line,
          lambda item: item["kind"] == "cell" and item["cell"] == standard.name, within_cell)

    status, line, data, seconds, count = runs["edge_of_band"].result()
    new = [item for item in data.get("offenders", []) if key(item) not in base_offenders]
    why = []
    if count != 1 or new or data.get("error"):
        why.append(f"shapes at the band's outer edge were judged offenders: {new[:1] or data.get('error')}")
    if args.expect_pass and status != 0:
        why.append("the check did not PASS")
    record("edge_of_band", why, line, seconds)

    for name, (reason, _inputs) in refused.items():
        status, line, data, seconds, count = runs[name].result()
        ok = status != 0 and count == 1 and line.startswith("keepout: FAIL") and reason in line
        record(name, [] if ok else [f"the check did not FAIL with '{reason}'"], line, seconds)
    truncated.unlink()
    if not args.keep:
        for name in [name for name, _layer, _box in shape_cases] + ["d_cell_inside", "edge_of_band"]:
            (work / f"{name}.gds").unlink(missing_ok=True)

    print("\n".join(results))
    total = time.time() - started
    if failures:
        print(f"test_keepout: FAIL {len(failures)} of {len(results)} cases, {total:.0f} s: {' | '.join(failures)}")
        return 1
    print(f"test_keepout: PASS {len(results)} cases ({'the release layout passes, ' if args.expect_pass else ''}"
          f"4 doctored layouts fail each for its reason, shapes at the band's outer edge are clear, "
          f"5 bad inputs refused), {total:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
