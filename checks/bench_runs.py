#!/usr/bin/env python3
"""Runs a testbench on RTL once for each plusarg line of a design file's bench, or of a run list, with
the first clock's period added as the sign-off adds it, and passes only when every run exits 0 and
prints BENCH PASS."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import CheckError, write_cell_shims  # noqa: E402

KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_S?L)\b")


def listed_runs(path):
    """Plusarg lines of a run list, one run a line, with # comments and blank lines between them."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no run list {path}")
    lines = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if not words[0].startswith("+test=") or not all(word.startswith("+") for word in words):
            raise CheckError(f"{path} line {number} is not a run: {text}")
        lines.append(text)
    if not lines:
        raise CheckError(f"no runs in {path}")
    return lines


def bench_lines(design_path, only, runs=None):
    design = json.loads(Path(design_path).read_text())
    period = design["clocks"][0]["period_ns"]
    plusargs = listed_runs(runs) if runs else design["bench"]["plusargs"]
    lines = [f"{line} +period_ns={period}" for line in plusargs]
    if only:
        lines = [line for line in lines if line.split()[0] == f"+test={only}"]
    if not lines:
        raise CheckError(f"no bench run{' +test=' + only if only else ''} in {runs or design_path}")
    return design["bench"]["top"], lines


def file_list(args, work):
    """The kit cells that the RTL instantiates take the kit's models through shims, unless the
    simulation models hold the cell (the clock gate), and the macros take their own models."""
    for name in [*args.rtl, args.bench, *args.sim_models]:
        if not Path(name).is_file():
            raise CheckError(f"no {name}")
    modelled = {Path(name).stem for name in args.sim_models}
    cells = {cell for name in args.rtl for cell in KIT_CELL.findall(Path(name).read_text())} - modelled
    shims = work / "cells.v"
    models = write_cell_shims(cells, args.models, shims, "0")
    files = [*models, shims, *args.sim_models, *args.rtl, args.bench]
    path = work / "bench.f"
    path.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose bench and first clock are used")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", required=True, help="the testbench source")
    parser.add_argument("--cases", required=True, help="folder of the bench's case files")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--sim-models", nargs="+", required=True, help="models of the clock gate and the macros")
    parser.add_argument("--simulator", required=True, help="command that takes -f FILES and --top TOP")
    parser.add_argument("--only", help="run only this test's lines")
    parser.add_argument("--runs", help="run list to take the plusarg lines from, in place of the design file's bench")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failed = []
    try:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        if not Path(args.cases).is_dir():
            raise CheckError(f"no case folder {args.cases}")
        top, lines = bench_lines(args.design, args.only, args.runs)
        files = file_list(args, work)
        cases = Path(args.cases).resolve()
        for number, line in enumerate(lines, 1):
            log = work / f"run_{number}.log"
            command = shlex.split(args.simulator) + ["-f", str(files.resolve()), "--top", top, *line.split(), f"+cases={cases}"]
            begun = time.monotonic()
            try:
                result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=600)
            except subprocess.TimeoutExpired:
                raise CheckError(f"run {line} went past 10 minutes")
            seconds = time.monotonic() - begun
            output = result.stdout + result.stderr
            log.write_text(" ".join(command) + "\n" + output)
            passed = result.returncode == 0 and re.search(r"^BENCH PASS", output, re.MULTILINE)
            print(f"bench_runs: {'pass' if passed else 'fail'} {line}, exit {result.returncode}, {seconds:.1f} s, log {log}")
            if not passed:
                failed.append(line.split()[0])
                for message in [text for text in output.splitlines() if text.startswith(("ERROR", "BENCH"))][:8]:
                    print(f"  {message}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"bench_runs: FAIL {error}")
        return 1

    if failed:
        print(f"bench_runs: FAIL {len(failed)} of {len(lines)} runs ({', '.join(failed)})")
        return 1
    print(f"bench_runs: PASS {len(lines)} runs of {Path(args.bench).name} at {lines[0].split('+period_ns=')[1]} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
