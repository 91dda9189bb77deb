#!/usr/bin/env python3
"""Copy the frozen design's sources, apply a change's patches to the copy and regenerate its cases."""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

# GNU patch accepts two lines of changed context and hunks moved by an offset, and exits 0 for
# both, so any line other than the file name counts as a hunk that did not apply exactly.
CLEAN_LINE = re.compile(r"^patching file \S+$")


def fail(message):
    sys.exit(f"eco_patch: FAIL {message}")


def apply(patch, copy):
    command = ["patch", "-p1", "--fuzz=0", "--forward", "--batch", "--no-backup-if-mismatch",
               "-d", str(copy), "-i", str(patch.resolve())]
    result = subprocess.run(command, capture_output=True, text=True)
    output = (result.stdout + result.stderr).splitlines()
    inexact = [line for line in output if not CLEAN_LINE.match(line)]
    if result.returncode != 0 or inexact:
        shown = "; ".join(inexact[:6]) or f"exit {result.returncode}"
        fail(f"{patch} does not apply exactly to the frozen sources: {shown}")
    leftovers = sorted(str(path.relative_to(copy)) for path in copy.rglob("*") if path.suffix in (".rej", ".orig"))
    if leftovers:
        fail(f"{patch} left {', '.join(leftovers)}")
    return [line.split()[-1] for line in output]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="+", required=True, help="folders of the frozen design")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="the copy, made afresh")
    parser.add_argument("--cases", required=True, help="case generator, relative to the copy")
    parser.add_argument("--cases-root", required=True, help="case folder, relative to the copy")
    parser.add_argument("--stamp", required=True)
    args = parser.parse_args()

    copy = Path(args.out)
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for source in args.sources:
        if not Path(source).is_dir():
            fail(f"no folder {source}")
        shutil.copytree(source, copy / source)

    changed = []
    for patch in args.patches:
        patch = Path(patch)
        if not patch.is_file():
            fail(f"no patch {patch}")
        files = apply(patch, copy)
        if not files:
            fail(f"{patch} changes no file")
        changed += files
        print(f"eco_patch: {patch} applied exactly to {', '.join(files)}")

    # cases come from the patched generator, from an empty folder
    generator = copy / args.cases
    if not generator.is_file():
        fail(f"no case generator {generator}")
    cases = copy / args.cases_root
    shutil.rmtree(cases, ignore_errors=True)
    result = subprocess.run([sys.executable, str(generator), "--root", str(cases)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"case generator failed: {result.stderr.strip().splitlines()[-1:]}")
    case_files = sorted(path for path in cases.rglob("*.hex"))
    if not case_files:
        fail(f"case generator wrote nothing under {cases}")
    print(f"eco_patch: {len(case_files)} case files regenerated under {cases}")

    with open(args.stamp, "w") as stamp:
        for path in sorted(path for path in copy.rglob("*") if path.is_file() and "__pycache__" not in path.parts):
            stamp.write(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}\n")
    print(f"eco_patch: PASS {len(changed)} files patched, copy in {copy}")


if __name__ == "__main__":
    main()
