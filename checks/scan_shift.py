#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 5
WINDOW = 256
LINE = re.compile(r"^chain (\d+) (clk|ring_clk) length (\d+) (true|inverted) lockups (\d+)")


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"scan_shift: {path}:{number}: unreadable chain line: {line}")
        chain, clock, length, inversion, lockups = match.groups()
        chains[int(chain)] = (clock, int(length), inversion == "inverted", int(lockups))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_shift: {path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def write_bench(args):
    chains = read_chains(args.chains)
    cycles = max(length for _, length, _, _ in chains.values()) + WINDOW
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "shift.txt").unlink(missing_ok=True)
    probes = "".join(f" u_dut.{name}.scan_in" for name in args.slice)
    probe_format = " %b" * len(args.slice)

    # Shift one pseudo-random sequence a chain, sample each scan_out before the next edge
    bench = f"""`timescale 1ns/1ps
module scan_tb;
  localparam int CYCLES = {cycles};
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;
  logic [15:0] lfsr [5];
  int file;

  {args.top} u_dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(1'b1), .ring_rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  initial begin
    file = $fopen("{output / 'shift.txt'}", "w");
    for (int chain = 0; chain < 5; chain++) lfsr[chain] = 16'hACE1 + 16'(chain * 4099);
    $display("scan_tb: shifting %0d cycles through 5 chains", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 5; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {{lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]}};
      end

      // Sample just ahead of the rising edge, while the lockup latches are open
      #4;
      $fwrite(file, "%0d %b %b{probe_format}\\n", cycle, scan_in, scan_out{probes.replace(" ", ", ")});
      if (cycle % 2000 == 0) $display("scan_tb: cycle %0d", cycle);
    end
    $fclose(file);
    $display("scan_tb: done");
    $finish;
  end
endmodule
"""
    (output / "scan_tb.sv").write_text(bench)
    files = [args.cells] + args.macro_model + args.netlist + [str(output / "scan_tb.sv")]
    (output / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_shift: bench for {args.top}, {cycles} cycles, in {output}")


def find_shifts(source, sink, cycles):
    found = []
    for delay in range(1, cycles - WINDOW + 1):
        for flip in (False, True):
            if all(sink[cycle] in "01" and (sink[cycle] != source[cycle - delay]) == flip
                   for cycle in range(delay, cycles)):
                found.append((delay, flip))
    return found


def describe(shifts):
    return ", ".join(f"{delay} flops {'inverted' if flip else 'true'}" for delay, flip in shifts) or "no steady shift"


def judge(args):
    chains = read_chains(args.chains)
    slice_chains = read_chains(args.slice_chains) if args.slice_chains else {}
    path = Path(args.shift)
    if not path.is_file():
        sys.exit(f"scan_shift: no shift record {path}")

    # Read the samples: scan_in, scan_out, then each slice's scan_in
    columns = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if (len(words) != 3 + args.slices or int(words[0]) != number - 1
                or any(len(word) != CHAINS for word in words[1:])):
            sys.exit(f"scan_shift: {path}:{number}: unreadable sample: {line}")
        columns.append(words[1:])
    cycles = len(columns)
    needed = max(length for _, length, _, _ in chains.values()) + WINDOW
    if cycles < needed:
        sys.exit(f"scan_shift: {path}: {cycles} cycles, {needed} needed to judge every chain")
    print(f"scan_shift: {args.level}: {cycles} cycles read from {path}")

    def signal(index, chain):
        return [row[index][CHAINS - 1 - chain] for row in columns]

    failures = 0
    for chain in range(CHAINS):
        clock, length, inverted, lockups = chains[chain]
        scan_in = signal(0, chain)

        # Check the whole chain against its description
        shifts = find_shifts(scan_in, signal(1, chain), cycles)
        verdict = "PASS" if shifts == [(length, inverted)] and lockups == args.slices else "FAIL"
        print(f"scan_shift: {args.level}: chain {chain} on {clock}: described {length} flops,"
              f" {'inverted' if inverted else 'true'}, {lockups} lockup latches; seen {describe(shifts)}: {verdict}")
        failures += verdict == "FAIL"

        # Check that the top's own segment comes first, then the slices in order
        if args.slices:
            own = length - args.slices * slice_chains[chain][1]
            for index in range(args.slices):
                delay = own + index * slice_chains[chain][1]
                shifts = find_shifts(scan_in, signal(2 + index, chain), cycles)
                verdict = "PASS" if shifts == [(delay, delay % 2 == 1)] else "FAIL"
                print(f"scan_shift: {args.level}: chain {chain}: slice {index} input after {delay} flops;"
                      f" seen {describe(shifts)}: {verdict}")
                failures += verdict == "FAIL"

    print(f"scan_shift: {args.level}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--top", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--cells", required=True)
    bench.add_argument("--macro-model", action="append", default=[])
    bench.add_argument("--slice", action="append", default=[], help="slice instance, in chain order")
    bench.add_argument("--output", required=True)
    bench.add_argument("netlist", nargs="+")
    verdict = commands.add_parser("judge")
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--shift", required=True)
    verdict.add_argument("--slices", type=int, default=0)
    verdict.add_argument("--slice-chains")
    args = parser.parse_args()
    write_bench(args) if args.command == "bench" else judge(args)


if __name__ == "__main__":
    main()
