#!/usr/bin/env python3
"""eqcheck job: the placed netlist of pfe against its RTL, with scan_en held at 0 and scan_out left out."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def libraries(platform):
    folder = Path(platform) / "lib" / "NLDM"
    found = []
    for vt in ("LVT", "SLVT"):
        found.append(folder / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        for group in ("AO", "OA", "SIMPLE"):
            found.append(folder / f"asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz")
        found.append(folder / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
    return [str(path) for path in found]


def without_scan_out(text):
    """The netlist with the scan_out port turned into a plain wire."""
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    header = re.sub(r"\bscan_out,\s*", "", header)
    body = re.sub(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
    return header + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL files, blank-separated")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--macros", default="fakeram_256x64 fakeram7_64x256", help="SRAM cells, blank-separated")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    platform = os.path.realpath(args.platform)
    macro_libs = [f"{platform}/lib/NLDM/{macro}.lib" for macro in args.macros.split()]
    cell_libs = libraries(platform)

    # reference without the scan outputs, which the RTL ties low
    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", "pfe", "--remove-port", "scan_out", "-o", str(reference),
               "--findings", str(inputs / "findings.txt")]
    # the LVT libraries hold every cell that the RTL instantiates
    for library in cell_libs[:5] + macro_libs:
        command += ["--lib", library]
    command += [os.path.realpath(path) for path in args.rtl.split()]
    print(" ".join(command), flush=True)
    subprocess.run(command, check=True)

    # candidate: the placed netlist, scan_out removed likewise
    candidate = inputs / "net.v"
    candidate.write_text(without_scan_out(Path(args.netlist).read_text()))
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages", symlinks=False)

    # An x of the RTL may take any value where the findings show that the RTL leaves one open.
    findings = (inputs / "findings.txt").read_text() if (inputs / "findings.txt").exists() else ""
    open_values = any(re.match(r"(x|undriven|full_case|parallel_case)\b", line) for line in findings.splitlines())
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'pfe'",
        "verilog_design2_top: 'pfe'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in cell_libs + macro_libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        "clock: ['clk', 'hclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "ignored_cells: ['TAPCELL_ASAP7_75t_L']",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    print("eqcheck --config job.yaml", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck exit {result.returncode}: {'equivalent' if result.returncode == 0 else 'not proved'}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
