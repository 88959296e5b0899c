#!/usr/bin/env python3
"""Withdrawn cell list"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
RAILS = {"nmos": "VSS", "pmos": "VDD"}
STACK_LIMIT = 4


def read_subcircuits(path):
    cells = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT":
            name = words[1]
            cells[name] = {"ports": set(words[2:]), "devices": []}
        elif words[0].upper() == ".ENDS":
            name = None
        elif name and words[0][0] in "Mm":
            drain, gate, source = words[1], words[2], words[3]
            kind = "pmos" if "pmos" in words[5].lower() else "nmos"
            cells[name]["devices"].append((kind, drain, gate, source))
    return cells


def longest_stack(cell, kind):
    # Node classes: a stack node joins only channels of this kind and is no port, rail or gate
    gates = {gate for _, _, gate, _ in cell["devices"]}
    touched = {}
    edges = {}
    for device_kind, drain, _, source in cell["devices"]:
        for node in (drain, source):
            touched.setdefault(node, set()).add(device_kind)
        if device_kind == kind:
            edges.setdefault(drain, []).append(source)
            edges.setdefault(source, []).append(drain)

    def inside(node):
        return (node not in cell["ports"] and node not in gates
                and node not in RAILS.values() and touched.get(node) == {kind})

    # Walk every simple path from the rail through stack nodes
    best = 0
    stack = [(RAILS[kind], 0, frozenset([RAILS[kind]]))]
    while stack:
        node, depth, seen = stack.pop()
        best = max(best, depth)
        if depth and not inside(node):
            continue
        for neighbour in edges.get(node, []):
            if neighbour not in seen:
                stack.append((neighbour, depth + 1, seen | {neighbour}))
    return best


def read_liberty_cells(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    text = opener(path, "rt").read()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        cells[match.group(1)] = match.end()
    names = sorted(cells, key=cells.get)
    kinds = {}
    for index, name in enumerate(names):
        end = cells[names[index + 1]] if index + 1 < len(names) else len(text)
        body = text[cells[name]:end]
        if "clock_gating_integrated_cell" in body:
            kinds[name] = "clock gate"
        elif re.search(r"^\s*ff\s*\(", body, re.M):
            kinds[name] = "flop"
        elif re.search(r"^\s*latch\s*\(", body, re.M):
            kinds[name] = "latch"
        else:
            kinds[name] = None
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--netlists", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7/netlist"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Trace series stacks in the cell netlists
    withdrawn = {}
    cell_count = 0
    for suffix in FLAVORS:
        path = Path(args.netlists) / f"asap7sc7p5t_28_{suffix}.cdl"
        print(f"cell_list: tracing {path.name}")
        subcircuits = read_subcircuits(path)
        for name, cell in subcircuits.items():
            cell_count += 1
            depth = max(longest_stack(cell, "nmos"), longest_stack(cell, "pmos"))
            if depth >= STACK_LIMIT:
                withdrawn.setdefault(name, []).append(f"{depth} in series")

    # Name the one-third drives and the SLVT sequential cells from Liberty
    libraries = sorted(Path(args.platform, "lib/NLDM").glob(f"asap7sc7p5t_*_{args.corner}_nldm_*.lib*"))
    for path in libraries:
        if "FAKE" in path.name or "_SRAM_" in path.name:
            continue
        print(f"cell_list: reading {path.name}")
        for name, kind in read_liberty_cells(path).items():
            if "xp33" in name:
                withdrawn.setdefault(name, []).append("one-third drive")
            if kind and name.endswith("_SL"):
                withdrawn.setdefault(name, []).append(f"SLVT {kind}")

    # Write one cell a line with its reasons
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as handle:
        for name in sorted(withdrawn):
            handle.write(f"{name}\t{', '.join(withdrawn[name])}\n")
    print(f"cell_list: {len(withdrawn)} of {cell_count} cells withdrawn, written to {output}")
    return 0 if withdrawn else 1


if __name__ == "__main__":
    sys.exit(main())
