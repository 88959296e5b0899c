#!/usr/bin/env python3
# Hold buffers per interface

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+);", module, re.M):
        ports[name] = direction
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", module, re.M | re.S):
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            members = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
            for index, net in enumerate(members):
                pins[pin if len(members) == 1 else f"{pin}[{len(members) - 1 - index}]"] = net
        cells[name.lstrip("\\")] = (master, pins)
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", module, re.M):
        cells[f"assign {port}"] = ("assign", {"A": net})
    return ports, cells


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    if master == "dpe_slice":
        return None
    if master == "assign":
        return False
    return pin in OUTPUT_PINS


def unit_of(instance):
    parts = re.split(r"\.", re.sub(r"\[\d+\]", "", instance))
    return ".".join(parts[:2]) if len(parts) > 2 else "own registers"


def classify(master, instance, pin):
    if master == "assign":
        return "output ports"
    if master == "dpe_slice":
        return f"slice inputs ({re.sub(r'_.*', '', pin)}_*)"
    if master.startswith("fakeram"):
        return "SRAM inputs"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        if pin == "SI":
            return "scan inputs of registers"
        if pin == "SE":
            return "scan enable of registers"
        return f"data inputs of registers ({unit_of(instance)})"
    return f"other cells ({master} {pin})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--slice-ports", help="the slice's netlist, to tell the slice's outputs from its inputs")
    parser.add_argument("netlist")
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    slice_outputs = set()
    if args.slice_ports:
        slice_ports, _ = read_netlist(args.slice_ports)
        slice_outputs = {name for name, direction in slice_ports.items() if direction == "output"}

    # Map each net to the cell pins that read it
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            output = is_output(master, pin)
            if output is None:
                output = pin in slice_outputs
            if not output:
                loads[net].append((name, pin))
    holds = {name for name, (master, _) in cells.items() if re.fullmatch(r"hold\d+", name)}
    print(f"hold_buffers: {args.level}: {len(holds)} hold buffers among {len(cells)} cells in {args.netlist}")

    # Follow each chain of hold buffers to the pins it pads
    counts = Counter()
    unknown = 0
    for name in holds:
        master, pins = cells[name]
        net = pins.get("Y")
        ends = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if ports.get(re.sub(r"\[\d+\]$", "", current)) == "output":
                ends.add("output ports")
            for load, pin in loads.get(current, []):
                load_master = cells[load][0]
                if not re.match(r"(SDF|DFF|DHL|DLL|ICG|fakeram|dpe_slice)", load_master):
                    pending.extend(net for out_pin, net in cells[load][1].items() if is_output(load_master, out_pin))
                else:
                    ends.add(classify(load_master, load, pin))
        if not ends:
            unknown += 1
            continue
        for end in ends:
            counts[end] += 1.0 / len(ends)

    for interface, count in counts.most_common():
        print(f"hold_buffers: {args.level}: {interface}: {count:.0f}")
    if unknown:
        print(f"hold_buffers: {args.level}: FAIL: {unknown} hold buffers lead to no pin")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
