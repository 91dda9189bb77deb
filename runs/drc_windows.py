#!/usr/bin/env python3
"""Table of the DRC draws of one layout: the windows that each draw checked, how many were new, its
markers, and the share of the die covered so far. Run with KLayout's Python module, for example
$PYTHON_EXE runs/drc_windows.py --draw 0:build/signoff/pfe --draw 1:build/drc_seed1 ...
With --listed, a file of window numbers (row * 20 + column, such as the metal change's list), it also
counts the listed windows that each draw covered."""

import argparse
import json
import math
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

COLUMNS = 20
ROWS = 15
WINDOW_LIMIT_UM = 11.5


def window_tile(path, die_width, die_height):
    """The tile of the die that a window's GDS holds: the one that most of the layers clipped by the cut centre on."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    votes = Counter()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > WINDOW_LIMIT_UM or box.height() > WINDOW_LIMIT_UM:
            continue
        column = math.floor(box.center().x / (die_width / COLUMNS))
        row = math.floor(box.center().y / (die_height / ROWS))
        votes[row * COLUMNS + column] += 1
    if not votes:
        raise SystemExit(f"{path}: no clipped layer tells the window")
    (tile, count), *others = votes.most_common()
    if others and others[0][1] == count:
        raise SystemExit(f"{path}: the clipped layers split between tiles {tile} and {others[0][0]}")
    return tile


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--draw", action="append", required=True, help="SEED:FOLDER of a sign-off run with its drc check")
    parser.add_argument("--listed", help="file of window numbers to follow")
    parser.add_argument("--die", nargs=2, type=float, default=[191.97, 143.91], metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    listed = set()
    if args.listed:
        listed = {int(word) for word in Path(args.listed).read_text().split()}
        if not listed:
            raise SystemExit(f"{args.listed}: no windows listed")
    seen = set()
    print("seed\twindows\tnew\tmarkers\tstock_markers\tcovered\tshare" + ("\tlisted_new\tlisted_covered" if listed else ""))
    for draw in args.draw:
        seed, folder = draw.split(":", 1)
        folder = Path(folder)
        report = json.loads((folder / "report.json").read_text())
        checks = report["checks"]
        drc = checks["drc"] if isinstance(checks, dict) else next(check for check in checks if check.get("name") == "drc")
        if drc.get("status") not in ("pass", "fail"):
            raise SystemExit(f"{folder}: drc did not run ({drc.get('status')})")
        windows = sorted(folder.glob("drc/window*.gds"), key=lambda path: int(path.stem[6:]))
        if not windows:
            raise SystemExit(f"{folder}: no windows")
        tiles = {window_tile(path, *args.die) for path in windows}
        if len(tiles) != len(windows):
            raise SystemExit(f"{folder}: {len(windows)} windows map to {len(tiles)} tiles")
        new = tiles - seen
        seen |= tiles
        figures = drc["figures"]
        line = (f"{seed}\t{len(tiles)}\t{len(new)}\t{figures['drc_violations']['value']}\t{figures['drc_stock_markers']['value']}"
                f"\t{len(seen)}\t{100 * len(seen) / (COLUMNS * ROWS):.1f}%")
        if listed:
            line += f"\t{len(new & listed)}\t{len(seen & listed)} of {len(listed)}"
        print(line)
    if listed:
        print("listed windows not checked: " + (" ".join(str(window) for window in sorted(listed - seen)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
