#!/usr/bin/env python3
"""Table of the DRC draws of one layout: the windows that each draw checked, how many were new, its
markers, and the share of the die covered so far. Run with KLayout's Python module, for example
$PYTHON_EXE runs/drc_windows.py --draw 0:build/signoff/pfe --draw 1:build/drc_seed1 ...
With --listed, a file of window numbers (row * columns + column, such as the metal change's list), it also
counts the listed windows that each draw covered."""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import numpy

COLUMNS = 20
ROWS = 15
CUT_MARGIN_UM = 0.6


def window_tile(path, die_width, die_height, columns, rows):
    """The tile of the die that a window's GDS holds: the one whose box, grown by the cut's margin,
    the most shapes touch. A window with no cells of its own also holds the nearest tap that the
    sign-off adds, so the tile of the small shapes alone can name the tap's tile instead."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        raise SystemExit(f"{path}: no shapes")
    boxes = numpy.array(boxes)
    width = die_width / columns
    height = die_height / rows
    counts = {}
    for row in range(rows):
        for column in range(columns):
            left = column * width - CUT_MARGIN_UM
            right = (column + 1) * width + CUT_MARGIN_UM
            bottom = row * height - CUT_MARGIN_UM
            upper = (row + 1) * height + CUT_MARGIN_UM
            touching = ((boxes[:, 0] <= right) & (boxes[:, 2] >= left) & (boxes[:, 1] <= upper) & (boxes[:, 3] >= bottom))
            counts[row * columns + column] = int(touching.sum())
    (tile, count), *others = Counter(counts).most_common()
    if others and others[0][1] == count:
        raise SystemExit(f"{path}: as many shapes touch tiles {tile} and {others[0][0]}")
    return tile


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--draw", action="append", required=True, help="SEED:FOLDER of a sign-off run with its drc check")
    parser.add_argument("--listed", help="file of window numbers to follow")
    parser.add_argument("--die", nargs=2, type=float, default=[191.97, 143.91], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=[COLUMNS, ROWS], metavar=("COLUMNS", "ROWS"),
                        help="windows across and up the die: 20 x 15 for pfe, 17 x 13 for pfe_compact")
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
        tiles = {window_tile(path, *args.die, *args.grid) for path in windows}
        if len(tiles) != len(windows):
            raise SystemExit(f"{folder}: {len(windows)} windows map to {len(tiles)} tiles")
        new = tiles - seen
        seen |= tiles
        figures = drc["figures"]
        line = (f"{seed}\t{len(tiles)}\t{len(new)}\t{figures['drc_violations']['value']}\t{figures['drc_stock_markers']['value']}"
                f"\t{len(seen)}\t{100 * len(seen) / (args.grid[0] * args.grid[1]):.1f}%")
        if listed:
            line += f"\t{len(new & listed)}\t{len(seen & listed)} of {len(listed)}"
        print(line)
    if listed:
        print("listed windows not checked: " + (" ".join(str(window) for window in sorted(listed - seen)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
