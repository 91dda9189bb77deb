#!/usr/bin/env python3
"""Writes a derivative's hand-off views from the signed-off views of module pfe, with the macro renamed.

The flow and sign-off work on module pfe; an SoC library holding pfe and a derivative needs
the derivative under a name of its own. Each view's name sites are rewritten and nothing else: the
top module of the netlist, the MACRO and FOREIGN of the LEF, the library and cell of each Liberty
file, the DESIGN of the SPEF, current_design of each SDC file and the top cell of the GDS. A view
whose count of name sites is not the expected one stops the step, since the format then differs
from the one that this was written for. checks/handoff_check.py shows that the result equals the
signed-off set but for the name.
"""

import argparse
import re
import sys
from pathlib import Path

OLD = "pfe"

# view, the renamed view's name, and each name site: (pattern, replacement, expected count)
# The patterns name only the top's own declarations.


def sites(new):
    return {
        "pfe.v": (f"{new}.v", [(r"^module pfe \(", f"module {new} (", 1)]),
        "pfe.lef": (f"{new}.lef", [(r"^MACRO pfe$", f"MACRO {new}", 1), (r"^(\s*)FOREIGN pfe ", rf"\1FOREIGN {new} ", 1),
                                   (r"^END pfe$", f"END {new}", 1)]),
        "pfe_ss.lib": (f"{new}_ss.lib", [(r"^library \(pfe_ss\) \{", f"library ({new}_ss) {{", 1),
                                         (r'^(\s*)cell \("pfe"\) \{', rf'\1cell ("{new}") {{', 1)]),
        "pfe_ff.lib": (f"{new}_ff.lib", [(r"^library \(pfe_ff\) \{", f"library ({new}_ff) {{", 1),
                                         (r'^(\s*)cell \("pfe"\) \{', rf'\1cell ("{new}") {{', 1)]),
        "pfe.spef": (f"{new}.spef", [(r'^\*DESIGN "pfe"$', f'*DESIGN "{new}"', 1)]),
        "pfe_func.sdc": (f"{new}_func.sdc", [(r"^current_design pfe$", f"current_design {new}", 1)]),
        "pfe_shift.sdc": (f"{new}_shift.sdc", [(r"^current_design pfe$", f"current_design {new}", 1)]),
    }


def rename_text(source, target, rules):
    text = source.read_text()
    for pattern, replacement, expected in rules:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != expected:
            raise SystemExit(f"handoff: {source} has {count} name sites matching {pattern!r}, expected {expected}")
    target.write_text(text)


def rename_gds(source, target, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != OLD:
        raise SystemExit(f"handoff: {source} has top cells {[cell.name for cell in tops]}, expected one named {OLD}")
    if layout.cell(new) is not None:
        raise SystemExit(f"handoff: {source} already has a cell named {new}")
    tops[0].name = new
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="signed-off views of module pfe")
    parser.add_argument("--name", required=True, help="the derivative's macro name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[a-z][a-z0-9_]*", args.name) or args.name == OLD:
        raise SystemExit(f"handoff: {args.name!r} is no new macro name")
    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for view, (renamed, rules) in sites(args.name).items():
        if not (views / view).is_file():
            raise SystemExit(f"handoff: no {view} in {views}")
        rename_text(views / view, out / renamed, rules)
    if not (views / "pfe.gds").is_file():
        raise SystemExit(f"handoff: no pfe.gds in {views}")
    rename_gds(views / "pfe.gds", out / f"{args.name}.gds", args.name)
    print(f"handoff: wrote {len(sites(args.name)) + 1} views of {args.name} to {out} from {views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
