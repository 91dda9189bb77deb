#!/usr/bin/env python3
"""eqcheck job: the whole of pfe, original RTL against one mutant, both synthesized by synth.tcl alike."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks" / "proofs"))
import mutate  # noqa: E402

SRAM_MACROS = os.environ.get("SRAM_MACROS", "fakeram_256x64 fakeram7_64x256")
RESULTS = {0: "proved equivalent", 1: "differ", 2: "no answer"}


def libraries(platform):
    """The libraries that synth.tcl reads, in its order."""
    folder = Path(platform) / "lib" / "NLDM"
    found = []
    for vt in ("LVT", "SLVT"):
        found.append(folder / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        for group in ("AO", "OA", "SIMPLE"):
            found.append(folder / f"asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz")
        found.append(folder / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
    found.append(folder / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")
    found += [folder / f"{macro}.lib" for macro in SRAM_MACROS.split()]
    return [str(path) for path in found]


def synthesize(folder, files, args):
    netlist = folder / "synth.v"
    env = dict(os.environ, SYNTH_DIR=str(folder / "synth"), PLATFORM_DIR=args.platform, THREADS=str(args.threads),
               RTL_FILES=" ".join(files), SDC_FILE=args.sdc, SYNTH_EFFORT=args.effort, SYNTH_NETLIST=str(netlist),
               SRAM_MACROS=SRAM_MACROS)
    with open(folder / "synth.log", "w") as log:
        result = subprocess.run(["gatesyn", "tools/synth.tcl"], cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"gatesyn failed on {folder}, see {folder / 'synth.log'}")
    return netlist


def summary(report_path):
    """The report's own account of the result, cut short."""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError):
        return "no report"
    parts = [report.get("verdict", "")]
    if report.get("why"):
        parts.append(str(report["why"]))
    reasons = report.get("reasons") or []
    if reasons:
        parts.append(json.dumps(reasons[0], sort_keys=True) + (f" (+{len(reasons) - 1} more)" if len(reasons) > 1 else ""))
    return "; ".join(part for part in parts if part)[:600]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mutate.add_arguments(parser)
    parser.add_argument("--name", help="folder and label of the run; default: the mutant's number")
    parser.add_argument("--work", default="/var/cache/proofs/equiv")
    parser.add_argument("--wall", type=int, required=True, help="budget_wall_s of the job")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--sdc", default="constraints/pfe_func.sdc")
    parser.add_argument("--effort", default="medium")
    parser.add_argument("--reset-rounds", type=int, default=12, help="ticks of each clock with both resets low")
    args = parser.parse_args()
    args.platform = os.path.realpath(args.platform)
    name = args.name or args.number or "unnamed"

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work)) / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # the same synthesis for both
    original_files = mutate.make_mutant(work / "original")
    print(f"mutant {name}:", flush=True)
    mutant_files = mutate.make_mutant(work / "mutant", **mutate.mutant_of(args))
    original_netlist = synthesize(work / "original", original_files, args)
    mutant_netlist = synthesize(work / "mutant", mutant_files, args)

    run = work / "equiv"
    inputs = run / "in"
    inputs.mkdir(parents=True)
    shutil.copyfile(original_netlist, inputs / "original.v")
    shutil.copyfile(mutant_netlist, inputs / "mutant.v")

    # Both designs start from the same reset, so mode reset and not replace.
    # Under settle_on: each_clock, reset_cycles N gives N - 1 rounds of both clocks and a last tick of clk.
    job = [
        "input_paths:",
        "  - 'in/original.v'",
        "  - 'in/mutant.v'",
        "verilog_design1_top: 'pfe'",
        "verilog_design2_top: 'pfe'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries(args.platform)) + "]",
        "mode: reset",
        "clock: ['clk', 'hclk']",
        "reset: {rst_n: 0, hresetn: 0}",
        f"reset_cycles: {args.reset_rounds + 1}",
        "settle_on: each_clock",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    (run / "job.yaml").write_text("\n".join(job) + "\n")

    start = time.monotonic()
    with open(run / "stdout.log", "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run, stdout=log, stderr=subprocess.STDOUT)
    wall = time.monotonic() - start
    verdict = RESULTS.get(result.returncode, f"no answer (refused or failed, see {run / 'stdout.log'})")
    if result.returncode != 0:
        verdict += ": " + summary(run / "report.json")
    print(f"mutant {name}: budget {args.wall} s, wall {wall:.0f} s, exit {result.returncode}, {verdict}", flush=True)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
