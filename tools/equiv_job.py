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


def chain_boxes(text, instances):
    # Wire the boxes' scan ports in a row, port to first box and box to box
    outputs = {}
    for match in re.finditer(r"\b\w+\s+\\?(\S+)\s*\(([^;]*?)\);", text, re.S):
        found = re.search(r"\.scan_out\((\{[^}]*\}|[^)]*)\)", match.group(2))
        if match.group(1) in instances and found:
            outputs[match.group(1)] = found.group(1)
    missing = [name for name in instances if name not in outputs]
    if missing:
        sys.exit(f"equiv_job: no scan_out on {', '.join(missing)}")
    sources = dict(zip(instances, ["scan_in"] + [outputs[name] for name in instances[:-1]]))

    def rewire(match):
        if match.group(1) not in sources:
            return match.group(0)
        source = sources[match.group(1)]
        return re.sub(r"\.scan_in\((\{[^}]*\}|[^)]*)\)", lambda _: f".scan_in({source})", match.group(0))

    return re.sub(r"\b\w+\s+\\?(\S+)\s*\(([^;]*?)\);", rewire, text, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--remove", nargs="*", default=["scan_out"])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--chain", nargs="*", default=[])
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()
    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Copy the netlist without the scan outputs
    netlist = strip_ports(Path(args.netlist).read_text(), args.remove)
    print(f"equiv_job: {args.top}: netlist copied without {', '.join(args.remove)}")

    # Take the RTL's scan wiring between the boxes in the copy
    # The stitched chains reach each box through the level's own flops and lockup latches,
    # which the RTL leaves out. With scan_en held at 0 no box reads scan_in, so this changes no function.
    if args.chain:
        netlist = chain_boxes(netlist, args.chain)
        print(f"equiv_job: {args.top}: scan_in of {', '.join(args.chain)} wired as in the RTL")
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
