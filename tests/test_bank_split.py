#!/usr/bin/env python3
"""Directed test of pfe_m128's split image banks: the RTL and a netlist of pfe_bank_array pass it, and two
mutants of the read select fail it."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from gate_sim import CheckError, read_netlist, write_cell_shims  # noqa: E402

TOP = "bank_split_tb"
BENCH = ROOT / "tests" / "bank_split_tb.sv"
UNIT_FILES = ("pfe_clock_gate.sv", "pfe_bank.sv", "pfe_bank_array.sv")
CLOCK_GATE_MODEL = ROOT / "sim" / "ICGx2_ASAP7_75t_L.v"
MEMORY = "fakeram7_128x64"
MEMORY_MODEL = ROOT / "sim" / f"{MEMORY}.v"
HALVES = 16
WORDS = 8 * 256

SELECT = "assign read_data = read_high ? high_data : low_data;"
MUTANTS = {
    "select_inverted": "assign read_data = read_high ? low_data : high_data;",
    "select_unregistered": "assign read_data = address[7] ? high_data : low_data;",
}

SUMMARY = re.compile(r"bank_split_tb: (\d+) cycles, (\d+) compares, (\d+) reads, (\d+) of (\d+) words read back, "
                     r"(\d+) holds, (\d+) errors")
MISMATCH = re.compile(r"bank_split_tb: MISMATCH (.*)")


def unit_sources(design):
    """The clock gate, bank and bank array files of the derivative's source list, in that order."""
    files = [ROOT / name for name in json.loads(Path(design).read_text())["files"]]
    sources = []
    for unit in UNIT_FILES:
        found = [path for path in files if path.name == unit]
        if len(found) != 1:
            raise CheckError(f"{design} lists {len(found)} files named {unit}")
        if not found[0].is_file():
            raise CheckError(f"no source {found[0]}")
        sources.append(found[0])
    return sources


def simulate(simulator, files, run_dir, timeout):
    """Exit status and printed lines of one run of the bench."""
    run_dir.mkdir(parents=True, exist_ok=True)
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    file_list = run_dir / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", TOP]
    log = run_dir / "sim.log"
    try:
        process = subprocess.Popen(command, cwd=run_dir, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        raise CheckError(f"simulator could not start: {error}")

    # a run past its time is stopped with everything it started
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_text(" ".join(command) + "\n" + output)
        raise CheckError(f"simulator ran past {timeout} s, log {log}")
    log.write_text(" ".join(command) + "\n" + output)
    return process.returncode, output.splitlines(), log


def summary(lines, log):
    found = [match for match in map(SUMMARY.search, lines) if match]
    if len(found) != 1:
        raise CheckError(f"{len(found)} summary lines, log {log}")
    cycles, compares, reads, words, total, holds, errors = map(int, found[0].groups())
    return {"cycles": cycles, "compares": compares, "reads": reads, "words": words, "total": total,
            "holds": holds, "errors": errors}


def judge_pass(status, lines, log):
    figures = summary(lines, log)
    mismatches = [match.group(1) for match in map(MISMATCH.search, lines) if match]
    if mismatches or figures["errors"]:
        raise CheckError(f"{figures['errors']} mismatches, first: {mismatches[0] if mismatches else '?'}, log {log}")
    if status != 0:
        raise CheckError(f"simulator exited with {status}, log {log}")
    if not any(line.strip() == "bank_split_tb: PASS" for line in lines):
        raise CheckError(f"no pass line, log {log}")
    if figures["total"] != WORDS or figures["words"] != WORDS:
        raise CheckError(f"{figures['words']} of {figures['total']} words read back, {WORDS} expected, log {log}")
    if figures["reads"] < 2 * WORDS or figures["holds"] == 0:
        raise CheckError(f"only {figures['reads']} reads and {figures['holds']} hold cycles checked, log {log}")
    return (f"{figures['reads']} reads and {figures['holds']} hold cycles checked in {figures['cycles']} cycles, "
            f"{figures['words']} of {figures['total']} words read back")


def judge_mutant(status, lines, log):
    """A mutant counts as caught only on the bench's own data mismatches, never on a build or run fault."""
    figures = summary(lines, log)
    mismatches = [match.group(1) for match in map(MISMATCH.search, lines) if match]
    if figures["errors"] == 0 or not mismatches:
        raise CheckError(f"survived: {figures['errors']} mismatches in {figures['compares']} compares, log {log}")
    if status == 0:
        raise CheckError(f"{figures['errors']} mismatches but the simulator exited with 0, log {log}")
    return f"{figures['errors']} mismatches in {figures['compares']} compares, first: {mismatches[0]}"


def write_mutant(bank_source, name, run_dir):
    text = bank_source.read_text()
    if text.count(SELECT) != 1:
        raise CheckError(f"{bank_source} holds the read select '{SELECT}' {text.count(SELECT)} times, not once")
    run_dir.mkdir(parents=True, exist_ok=True)
    path = run_dir / bank_source.name
    path.write_text(text.replace(SELECT, MUTANTS[name]))
    return path


def netlist_files(netlist, models, run_dir):
    instances, _ = read_netlist(netlist, "pfe_bank_array")
    halves = sum(1 for cell, _, _ in instances if cell == MEMORY)
    if halves != HALVES:
        raise CheckError(f"{netlist} holds {halves} {MEMORY}, {HALVES} expected")
    # The clock gates take the kit's model through the shims, so the RTL's model of the gate stays out.
    run_dir.mkdir(parents=True, exist_ok=True)
    shims = run_dir / "cells.v"
    model_files = write_cell_shims({cell for cell, _, _ in instances}, models, shims, "0.001")
    return [*model_files, shims, MEMORY_MODEL, netlist, BENCH]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of pfe_bank_array")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command that takes -f FILES and --top TOP")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=str(ROOT / "design_m128.json"), help="derivative's source list")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    failures = []
    start = time.monotonic()

    def run(name, prepare, judge):
        began = time.monotonic()
        try:
            files = prepare(work / name)
            status, lines, log = simulate(args.simulator, files, work / name, args.timeout)
            result = judge(status, lines, log)
            verdict = "caught" if judge is judge_mutant else "pass"
        except (CheckError, OSError, ValueError) as error:
            result = str(error)
            verdict = "FAIL"
            failures.append(name)
        print(f"{name}: {verdict}, {result} ({time.monotonic() - began:.1f} s)", flush=True)

    try:
        sources = unit_sources(args.design)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"bank_split: FAIL {error}")
        return 1
    clock_gate, bank, bank_array = sources

    run("rtl", lambda _: [CLOCK_GATE_MODEL, MEMORY_MODEL, *sources, BENCH], judge_pass)
    run("netlist", lambda run_dir: netlist_files(Path(args.netlist), args.models, run_dir), judge_pass)
    for name in MUTANTS:
        run(f"mutant_{name}",
            lambda run_dir, name=name: [CLOCK_GATE_MODEL, MEMORY_MODEL, clock_gate, write_mutant(bank, name, run_dir),
                                        bank_array, BENCH],
            judge_mutant)

    seconds = time.monotonic() - start
    if failures:
        print(f"bank_split: FAIL {', '.join(failures)} ({seconds:.1f} s)")
        return 1
    print(f"bank_split: PASS rtl and netlist pass, {len(MUTANTS)} of {len(MUTANTS)} select mutants caught "
          f"({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
