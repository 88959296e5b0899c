#!/usr/bin/env python3
"""Equivalence job of a placed level"""

import argparse
import re
import sys
from pathlib import Path


def strip_ports(text, ports):
    # Turn each named output into a plain wire, so the check leaves it out
    for port in ports:
        text = re.sub(rf"\boutput(\s+\[[^\]]+\])?\s+{port}\s*;", rf"wire\1 {port};", text)
        text = re.sub(rf"(module\s+\w+\s*\([^;]*?)\b{port}\b\s*,?", r"\1", text, count=1, flags=re.S)
    return re.sub(r",\s*\)\s*;", ");", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--remove", nargs="*", default=["scan_out"])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()
    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Copy the netlist without the scan outputs
    netlist = strip_ports(Path(args.netlist).read_text(), args.remove)
    print(f"equiv_job: {args.top}: netlist copied without {', '.join(args.remove)}")

    (inputs / "net.v").write_text(netlist)

    # Write the job: scan and test held off, both resets applied, both clocks, taps dropped
    # An x of the RTL (a read past an array's end, a case that matches nothing) must be a don't-care.
    # Under golden_x: free the netlist would have to match every value of it, which no search settles.
    libraries = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.libs)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: [clk, ring_clk]",
        "constants: {scan_en: 0, test_mode: 0}",
        "reset: {rst_n: 0, ring_rst_n: 0}",
        "reset_cycles: 4",
        "control_rule: off",
        "ignored_cells: [TAPCELL_ASAP7_75t_R]",
        f"hints: ['{Path(args.hints).resolve()}']",
        f"threads: {args.threads}",
        "budget_wall_s: 300",
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"equiv_job: {args.top}: wrote {folder / 'job.yaml'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
