#!/usr/bin/env python3
"""Kit cell models for netlist simulation"""

import argparse
import re
import sys
from pathlib import Path

FLAVORS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
STORAGE = re.compile(r"\b(altos_(?:dff|latch)(?:_r|_s|_sr_0|_sr_1)?)\s*\(")
OUTPUT_DELAY_NS = 0.01


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT behavioral models")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    files = sorted(Path(args.models).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(args.models) / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if len(files) < 6 or missing:
        sys.exit(f"kit_models: models missing in {args.models}: {missing or 'no RVT files'}")

    # Keep one copy of each primitive, and every module once
    primitives = {}
    modules = {}
    for path in files:
        text = re.sub(r"`celldefine|`endcelldefine|`timescale[^\n]*", "", path.read_text())
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, match.group(0))
    print(f"kit_models: {len(modules)} RVT cells, {len(primitives)} primitives from {len(files)} files")

    # Delay every flop and latch output by 10 ps
    # Without it, a flop behind more clock tree buffers than the flop before it takes that flop's new value
    # in the same time step, which the tree's hold margin prevents in silicon.
    delayed = 0
    for name, text in modules.items():
        text, count = STORAGE.subn(lambda match: f"{match.group(1)} #({OUTPUT_DELAY_NS}) (", text)
        modules[name] = text
        delayed += count > 0

    # Give the LVT and SLVT cells the RVT function under their own names
    # The kit ships behavioral models for RVT only, and the flavors differ in timing alone.
    with open(args.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for flavor in FLAVORS:
            for name, text in modules.items():
                if not name.endswith("_ASAP7_75t_R"):
                    continue
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
                output.write(renamed + "\n\n")
    print(f"kit_models: {delayed} flops and latches give their output after {OUTPUT_DELAY_NS} ns")
    print(f"kit_models: wrote {args.output}, {len(modules) * len(FLAVORS)} cells in three flavors")


if __name__ == "__main__":
    main()
