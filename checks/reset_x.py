#!/usr/bin/env python3
"""Control outputs known after reset"""

import argparse
import json
import re
import sys
from pathlib import Path

CONTROL = re.compile(r"(_valid|_ready|_start|_end|_credit_init|^verdict_\w+|^scan_out)$")
PORT = re.compile(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*0\s*\])?\s*(\w+)\s*[,)]")
CLK_CYCLES = 600


def module_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S)
    if not match:
        sys.exit(f"reset_x: no module {top} in {path}")
    ports = [(direction, int(msb) + 1 if msb else 1, name)
             for direction, _, msb, name in PORT.findall(match.group(1) + ")")]
    if not ports:
        sys.exit(f"reset_x: no ports read from module {top} in {path}")
    return ports


def write_bench(args):
    ports = module_ports(args.source, args.top)
    names = {name for _, _, name in ports}
    for needed in ("clk", "rst_n", "ring_clk", "ring_rst_n"):
        if needed not in names:
            sys.exit(f"reset_x: {args.top} has no port {needed}")
    controls = [(width, name) for direction, width, name in ports if direction == "output" and CONTROL.search(name)]
    if not controls:
        sys.exit(f"reset_x: {args.top} has no control output")
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "controls.json").write_text(json.dumps([name for _, name in controls]))

    # Hold every other input at 0, with scan and test off
    declarations = []
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
            pass
        elif direction == "input":
            declarations.append(f"  logic {vector}{name} = '0;")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    counters = "\n".join(f"  int unknown_{name} = 0;" for _, name in controls)
    tests = "\n".join(f"      if ($isunknown({name})) unknown_{name}++;" for _, name in controls)
    reports = "\n".join(f'    $display("reset_x: {name} unknown in %0d of %0d samples", unknown_{name}, samples);'
                        for _, name in controls)

    # Assert both resets for 10 ring cycles, check from the fifth on, release and run past the sweep
    bench = f"""`timescale 1ns/1ps
module reset_x_tb;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic checking = 1'b0;
  int samples = 0;
{chr(10).join(declarations)}
{counters}

  {args.top} u_dut ({", ".join(connections)});

  always #0.5555 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
{tests}
    end
  end

  initial begin
    $display("reset_x: {args.top}, {len(controls)} control outputs");
    repeat (5) @(posedge ring_clk);
    checking = 1'b1;
    $display("reset_x: checking from %0t", $time);
    repeat (5) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_x: resets released at %0t", $time);
    repeat ({CLK_CYCLES}) @(posedge clk);
{reports}
    $display("reset_x: done after %0d samples", samples);
    $finish;
  end
endmodule
"""
    (output / "reset_x_tb.sv").write_text(bench)
    (output / "files.f").write_text("\n".join(args.files + [str(output / "reset_x_tb.sv")]) + "\n")
    print(f"reset_x: bench for {args.top} with {len(controls)} control outputs in {output}")


def judge(args):
    controls = json.loads((Path(args.output) / "controls.json").read_text())
    log = Path(args.log).read_text() if Path(args.log).is_file() else ""
    if not re.search(r"^reset_x: done after [1-9]\d* samples", log, re.M):
        sys.exit(f"reset_x: {args.level}: the simulation did not finish, see {args.log}")

    failures = 0
    for name in controls:
        match = re.search(rf"^reset_x: {name} unknown in (\d+) of (\d+) samples", log, re.M)
        if not match:
            print(f"reset_x: {args.level}: {name} not reported: FAIL")
            failures += 1
            continue
        unknown, samples = int(match.group(1)), int(match.group(2))
        verdict = "FAIL" if unknown else "PASS"
        failures += unknown > 0
        print(f"reset_x: {args.level}: {name} unknown in {unknown} of {samples} samples: {verdict}")
    print(f"reset_x: {args.level}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--top", required=True)
    bench.add_argument("--source", required=True, help="file that declares the top")
    bench.add_argument("--output", required=True)
    bench.add_argument("files", nargs="+")
    verdict = commands.add_parser("judge")
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--output", required=True)
    verdict.add_argument("--log", required=True)
    args = parser.parse_args()
    write_bench(args) if args.command == "bench" else judge(args)


if __name__ == "__main__":
    main()
