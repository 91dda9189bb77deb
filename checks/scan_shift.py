#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist, check that it comes out after the chain's length, and
check that no SRAM macro is enabled or written at any shift edge."""

import argparse
import random
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import FLAVORS, MODEL_FLAVOR, CheckError, read_netlist, run_simulator, write_cell_shims  # noqa: E402

CHAINS = 16
COMPARED_BITS = 64
MACRO_CELLS = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")
WATCHED_PINS = ("ce_in", "we_in")


def trace_chains(instances, assigns):
    """Length and inversion of each chain, from scan_in through the SI pins to scan_out."""
    loads = defaultdict(list)
    outputs = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                outputs[(name, pin)] = net
            else:
                loads[net].append((cell, name, pin))
    for target, source in assigns.items():
        loads[source].append(("assign", target, "A"))
    cells = {name: (cell, pins) for cell, name, pins in instances}

    def next_stop(net):
        """The SI pin or scan_out port that a net reaches through buffers, inverters and assigns."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for cell, name, pin in loads[current]:
                if cell == "assign":
                    stack.append((name, inversions))
                elif cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == "A" and cell.startswith(("BUF", "HB")):
                    stack.append((cells[name][1].get("Y", ""), inversions))
                elif pin == "A" and cell.startswith("INV"):
                    stack.append((cells[name][1].get("Y", ""), inversions + 1))
        return found

    chains = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        visited = set()
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                raise CheckError(f"chain {chain}: after {length} flops the net {net} reaches {where}")
            kind, name, more = stops[0]
            inversions += more
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {name}")
                break
            if name in visited:
                raise CheckError(f"chain {chain} loops at {name}")
            visited.add(name)
            length += 1
            inversions += 1
            net = cells[name][1].get("QN", "")
            if not net:
                raise CheckError(f"chain {chain}: {name} has no QN net")
        if length == 0:
            raise CheckError(f"chain {chain} holds no flop")
        chains[chain] = (length, inversions % 2)
    return chains


def find_macros(instances):
    """Names of the SRAM macro instances, refusing any instance that is neither a kit cell nor a known macro."""
    macros = []
    for cell, name, pins in instances:
        if cell in MACRO_CELLS:
            unconnected = [pin for pin in WATCHED_PINS if pin not in pins]
            if unconnected:
                raise CheckError(f"macro {name} has no net on {' '.join(unconnected)}")
            macros.append(name)
        elif not cell.endswith((*FLAVORS, MODEL_FLAVOR)):
            raise CheckError(f"{name} is a {cell}, which is no kit cell and no macro that this check watches")
    if not macros:
        raise CheckError(f"no instance of {', '.join(MACRO_CELLS)} to watch")
    return sorted(macros)


def write_bench(path, chains, macros, seed):
    """Bench that shifts random bits into every chain at once, compares each scan_out with its input delayed, and
    samples the enables of every macro at each shift edge."""
    longest = max(length for length, _ in chains.values())
    cycles = longest + COMPARED_BITS
    generator = random.Random(seed)
    patterns = [generator.getrandbits(cycles) for _ in range(CHAINS)]
    lengths = ", ".join(str(chains[chain][0]) for chain in range(CHAINS))
    inversions = "".join(str(chains[chain][1]) for chain in reversed(range(CHAINS)))
    pattern_words = ", ".join(f"{cycles}'h{patterns[chain]:x}" for chain in range(CHAINS))
    pins = [(macro, pin) for macro in macros for pin in WATCHED_PINS]
    watches = "\n".join(f'        watch({index}, "{macro} {pin}", dut.\\{macro} .{pin}, cycle);'
                         for index, (macro, pin) in enumerate(pins))
    path.write_text(f"""// generated by checks/scan_shift.py for one netlist
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int COMPARED = {COMPARED_BITS};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {CHAINS}'b{inversions};
  localparam logic [CYCLES-1:0] PATTERN [CHAINS] = '{{{pattern_words}}};
  localparam int PINS = {len(pins)};

  logic clk = 0;
  logic hclk = 0;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  int errors = 0;
  int compared = 0;
  logic [PINS-1:0] watched = '0;
  logic [PINS-1:0] reported_high = '0;
  logic [PINS-1:0] reported_unknown = '0;
  int edges = 0;
  int samples = 0;
  int highs = 0;
  int unknowns = 0;

  // the first high and the first unknown sample of each pin are printed
  task automatic watch(input int pin, input string name, input logic value, input int cycle);
    watched[pin] = 1'b1;
    samples++;
    if (value === 1'b1) begin
      if (!reported_high[pin]) $display("SCAN ACCESS %s is 1 at the edge of cycle %0d", name, cycle);
      reported_high[pin] = 1'b1;
      highs++;
    end
    else if (value !== 1'b0) begin
      if (!reported_unknown[pin]) $display("SCAN ACCESS %s is %b at the edge of cycle %0d", name, value, cycle);
      reported_unknown[pin] = 1'b1;
      unknowns++;
    end
  endtask

  pfe dut (
    .clk(clk), .rst_n(1'b1), .hclk(hclk), .hresetn(1'b1),
    .s_axis_tvalid(1'b0), .s_axis_tready(), .s_axis_tdata(64'd0), .s_axis_tlast(1'b0),
    .m_axis_tvalid(), .m_axis_tready(1'b0), .m_axis_tdata(), .m_axis_tuser(), .m_axis_tlast(),
    .hsel(1'b0), .haddr(12'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd0), .hwdata(32'd0), .hready(1'b1),
    .hreadyout(), .hrdata(), .hresp(),
    .scan_en(scan_en), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  // both clocks shift together at 100 MHz
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = PATTERN[chain][cycle];
      #5;
      if (scan_en === 1'b1) begin
        edges++;
{watches}
      end
      clk = 1;
      hclk = 1;
      #5;
      clk = 0;
      hclk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = cycle - LENGTH[chain] + 1;
        if (first >= 0 && first < COMPARED) begin
          logic expected;
          expected = PATTERN[chain][first] ^ INVERTED[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            if (errors < 20) $display("SCAN MISMATCH chain %0d cycle %0d got %b expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
        end
      end
    end
    $display("SCAN RESULT compared %0d errors %0d", compared, errors);
    $display("SCAN MACROS pins %0d edges %0d samples %0d high %0d unknown %0d", $countones(watched), edges, samples, highs, unknowns);
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes -f FILES and --top TOP")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        instances, assigns = read_netlist(args.netlist, "pfe")
        chains = trace_chains(instances, assigns)
        macros = find_macros(instances)
        for path in args.macro_models:
            if not Path(path).is_file():
                raise CheckError(f"no macro model {path}")
        shims = work / "cells.v"
        model_files = write_cell_shims({cell for cell, _, _ in instances}, args.models, shims, "0.001")
        bench = work / "scan_shift_tb.sv"
        write_bench(bench, chains, macros, args.seed)
        lines = run_simulator(args.simulator, [*model_files, shims, *args.macro_models, args.netlist, bench],
                              "scan_shift_tb", work, "scan_shift.log")

        results = [line for line in lines if line.startswith("SCAN RESULT")]
        watches = [line for line in lines if line.startswith("SCAN MACROS")]
        if len(results) != 1 or len(watches) != 1:
            raise CheckError(f"simulation printed no result, log {work / 'scan_shift.log'}")
        words = results[0].split()
        compared, errors = int(words[3]), int(words[5])
        words = watches[0].split()
        pins, edges, samples, highs, unknowns = (int(words[index]) for index in (3, 5, 7, 9, 11))

        expected = CHAINS * COMPARED_BITS
        if compared != expected:
            raise CheckError(f"compared {compared} bits, expected {expected}")
        cycles = max(length for length, _ in chains.values()) + COMPARED_BITS
        expected_pins = len(macros) * len(WATCHED_PINS)
        if pins != expected_pins or edges != cycles or samples != pins * edges:
            raise CheckError(f"watched {pins} of {expected_pins} macro pins over {edges} of {cycles} edges "
                             f"in {samples} samples, log {work / 'scan_shift.log'}")

        faults = []
        if errors:
            first = next(line for line in lines if line.startswith("SCAN MISMATCH"))
            faults.append(f"{errors} of {compared} bits wrong, first: {first[14:]}")
        if highs or unknowns:
            first = {}
            for line in lines:
                if line.startswith("SCAN ACCESS"):
                    macro, pin, _, value = line.split()[2:6]
                    if (macro, pin) not in first or value == "1" and first[(macro, pin)][1] != "1":
                        first[(macro, pin)] = (line[12:], value)
            for text, _ in first.values():
                print(f"scan_shift: {text}")
            faults.append(f"{len(first)} of {pins} macro pins were not 0 while scan_en was 1, "
                          f"{highs} samples high and {unknowns} unknown")
        if faults:
            raise CheckError(", ".join(faults))
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1

    lengths = [chains[chain][0] for chain in range(CHAINS)]
    print(f"scan_shift: PASS {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"{compared} bits shifted out as shifted in, {pins} enable pins of {len(macros)} macros low at every one of {edges} shift edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
