#!/usr/bin/env python3
"""Copy the RTL into a folder and apply one mutant to the copy."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LIST = ROOT / "checks" / "proofs" / "mutants_argued.txt"


def read_list(path):
    """Edits of each mutant, as (file, line, text, replacement), in the order listed."""
    mutants = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: expected 5 fields separated by ' | '")
        name, file, line_number, text, replacement = fields
        if replacement == "-":
            replacement = ""
        mutants.setdefault(name, []).append((file, int(line_number), text, replacement))
    return mutants


def copy_rtl(out):
    out = Path(out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(ROOT / "rtl", out / "rtl")
    return sorted(str(path) for path in (out / "rtl").glob("*.sv"))


def apply_edits(out, edits):
    for file, line_number, text, replacement in edits:
        path = Path(out) / file
        lines = path.read_text().splitlines(keepends=True)
        original = lines[line_number - 1]
        # the text must stand on the listed line, so that a moved line stops the run
        if text not in original:
            sys.exit(f"{file}:{line_number}: '{text}' not found in: {original.rstrip()}")
        lines[line_number - 1] = original.replace(text, replacement, 1)
        path.write_text("".join(lines))
        print(f"{file}:{line_number}: {original.strip()}")
        print(f"{' ' * len(f'{file}:{line_number}:')} {lines[line_number - 1].strip()}")


def apply_patch(out, patch):
    subprocess.run(["patch", "-p1", "-d", str(out), "-i", str(Path(patch).resolve())], check=True)


def make_mutant(out, number=None, list_path=LIST, edit=None, patch=None):
    """Writes out/rtl with the mutant applied, and returns its source files."""
    files = copy_rtl(out)
    if number is not None:
        mutants = read_list(list_path)
        if number not in mutants:
            sys.exit(f"mutant {number} is not in {list_path}")
        apply_edits(out, mutants[number])
    elif edit is not None:
        apply_edits(out, [edit])
    elif patch is not None:
        apply_patch(out, patch)
    return files


def add_arguments(parser):
    parser.add_argument("--number", help="a mutant of the list")
    parser.add_argument("--list", default=str(LIST))
    parser.add_argument("--file", help="with --line, --text and --replacement: one edit given here")
    parser.add_argument("--line", type=int)
    parser.add_argument("--text")
    parser.add_argument("--replacement")
    parser.add_argument("--patch", help="a patch against the project's root (git diff style)")


def mutant_of(args):
    if args.number is not None:
        return {"number": args.number, "list_path": args.list}
    if args.file is not None:
        if args.line is None or args.text is None or args.replacement is None:
            sys.exit("--file needs --line, --text and --replacement")
        return {"edit": (args.file, args.line, args.text, args.replacement)}
    if args.patch is not None:
        return {"patch": args.patch}
    return {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_arguments(parser)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    make_mutant(args.out, **mutant_of(args))
    return 0


if __name__ == "__main__":
    sys.exit(main())
