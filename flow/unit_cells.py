#!/usr/bin/env python3
"""Cells and registers per unit"""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
GENERATED = re.compile(r"^_\d+_$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
TOKEN = re.compile(
    r"\\(\S+)(?:\s*\[\s*(\d+)\s*\])?"
    r"|([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
    r"|(\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|\.(\w+)"
    r"|([(){},])")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.inputs = set()
        self.aliases = []
        self.instances = []
        self.statements = 0
        self.unparsed = []


def bits(module, name, high, low):
    if high:
        high = int(high)
        low = int(low) if low else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def expression_bits(module, tokens):
    # Constants give None, so that widths still line up in an assign
    result = []
    for escaped, escaped_index, plain, high, low, constant, _pin, _mark in tokens:
        if escaped:
            result += bits(module, escaped, escaped_index, None)
        elif plain:
            result += bits(module, plain, high, low)
        elif constant:
            result.append(None)
    return result


def declare(module, statement):
    match = re.match(r"\s*(\w+)\s*(?:signed\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", statement, re.S)
    kind, high, low, names = match.groups()
    for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
        if name in DECLARATIONS or name in ("signed", "logic"):
            continue
        name = name.lstrip("\\")
        if high is not None:
            module.widths[name] = (int(high), int(low))
        if kind == "input":
            module.inputs.update(bits(module, name, None, None))


def read_header(module, header):
    # ANSI headers carry their directions, plain ones only names
    kind = None
    for item in header.split(","):
        words = item.split()
        if words and words[0] in ("input", "output", "inout"):
            kind = words[0]
            declare(module, item)
        elif kind and words:
            declare(module, f"{kind} {item}")


def read_instance(module, statement):
    match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        return None
    master, name, body = match.groups()
    pins = []
    tokens = TOKEN.findall(body)
    position = 0
    while position < len(tokens):
        pin = tokens[position][6]
        if not pin or position + 1 == len(tokens) or tokens[position + 1][7] != "(":
            return None
        depth = 1
        end = position + 2
        while depth:
            if end == len(tokens):
                return None
            mark = tokens[end][7]
            depth += (mark == "(") - (mark == ")")
            end += 1
        nets = [net for net in expression_bits(module, tokens[position + 2:end - 1]) if net]
        pins.append((pin, nets))
        position = end
        if position < len(tokens) and tokens[position][7] == ",":
            position += 1
    return {"master": master, "name": name.lstrip("\\"), "pins": pins}


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1).lstrip("\\"))
        if match.group(3):
            read_header(module, match.group(3))
        for statement in match.group(4).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in DECLARATIONS:
                declare(module, statement)
            elif words[0] == "assign":
                target, source = statement.split("assign", 1)[1].split("=", 1)
                module.aliases.append((expression_bits(module, TOKEN.findall(target)),
                                       expression_bits(module, TOKEN.findall(source))))
            else:
                module.statements += 1
                instance = read_instance(module, statement)
                if instance:
                    module.instances.append(instance)
                else:
                    module.unparsed.append(" ".join(words)[:80])
        modules[module.name] = module
    return modules


def unit_of(name, depth, block):
    # Keep u_ instances, and generate blocks between them with the index folded
    parts = name.split(".") if block else name.split(".")[:-1]
    unit = []
    pending = []
    found = 0
    for part in parts:
        if part.startswith("u_"):
            unit += pending + [part]
            pending = []
            found += 1
            if found == depth:
                break
        else:
            pending.append(re.sub(r"\[\d+\]", "[*]", part))
    return ".".join(unit)


def kind_of(master):
    if STANDARD.search(master):
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock gate"
        return "logic"
    if MACRO.match(master):
        return "macro"
    return "block"


def log(message):
    print(f"unit_cells: {message}", file=sys.stderr, flush=True)


def attribute(module, depth):
    instances = module.instances

    # Join nets tied by assigns
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for target, source in module.aliases:
        for left, right in zip(target, source):
            if left and right and find(left) != find(right):
                parent[find(left)] = find(right)

    # Find each net's driver, the macros and blocks last
    driver = {}
    for net in module.inputs:
        driver[find(net)] = "port"
    for index, instance in enumerate(instances):
        instance["kind"] = kind_of(instance["master"])
        if instance["kind"] in ("macro", "block"):
            continue
        for pin, nets in instance["pins"]:
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[find(net)] = index
    for index, instance in enumerate(instances):
        if instance["kind"] in ("macro", "block"):
            for pin, nets in instance["pins"]:
                if all(find(net) not in driver or driver[find(net)] == index for net in nets):
                    for net in nets:
                        driver[find(net)] = index

    # List each cell's fan-in and fan-out cells
    fanin = defaultdict(list)
    fanout = defaultdict(list)
    for index, instance in enumerate(instances):
        for pin, nets in instance["pins"]:
            for net in nets:
                source = driver.get(find(net))
                if source is not None and source != "port" and source != index:
                    fanin[index].append(source)
                    fanout[source].append(index)

    # Name units from the cells that keep their RTL names
    unit = {}
    for index, instance in enumerate(instances):
        if not GENERATED.match(instance["name"]):
            unit[index] = unit_of(instance["name"], depth, instance["kind"] == "block") or None
    named = len(unit)

    # Spread units to generated cells, nearest sinks first, then nearest sources
    def spread(edges, seeds):
        layer = seeds
        count = 0
        while layer:
            votes = defaultdict(Counter)
            for index in layer:
                for other in edges[index]:
                    if other not in unit and GENERATED.match(instances[other]["name"]):
                        votes[other][unit[index]] += 1
            for other, tally in votes.items():
                unit[other] = min(tally.items(), key=lambda item: (-item[1], item[0]))[0]
            count += len(votes)
            layer = sorted(votes)
        return count

    # Leave the slice blocks out, since the top's own gates sit between them
    def seeds():
        return [index for index, name in unit.items() if name and instances[index]["kind"] != "block"]

    by_sinks = spread(fanin, seeds())
    by_sources = spread(fanout, seeds())

    # Count generated cells that only join ports and blocks as the level's own logic
    own = f"({module.name})"
    by_level = 0
    for index, instance in enumerate(instances):
        if index not in unit and GENERATED.match(instance["name"]) and any(nets for _pin, nets in instance["pins"]):
            unit[index] = own
            by_level += 1
    log(f"{named} cells named, {by_sinks} counted with the cells they feed, "
        f"{by_sources} with the cells that feed them, {by_level} in the level's own logic")
    return unit


def table(module, unit, title):
    rows = defaultdict(Counter)
    for index, instance in enumerate(module.instances):
        row = rows[unit[index]]
        row["cells"] += 1
        row[instance["kind"]] += 1
    total = Counter()
    for row in rows.values():
        total.update(row)
    blocks = total["block"] > 0

    # Order units by path, the level's own logic last
    order = sorted(rows, key=lambda name: (name.startswith("("), name))
    header = ["Unit", "Cells", "Share", "Registers", "Clock gates", "SRAM macros"] + (["Blocks"] if blocks else [])
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]

    def add(cells):
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])

    add(header)
    for name in order + ["Total"]:
        row = total if name == "Total" else rows[name]
        label = f"``{name}``"
        if name == "Total":
            label = name
        elif name.startswith("("):
            label = f"``{module.name}`` own logic"
        cells = [label, f"{row['cells']:,}", f"{100.0 * row['cells'] / total['cells']:.1f}%",
                 f"{row['register']:,}", f"{row['clock gate']:,}", f"{row['macro']:,}"]
        if blocks:
            cells.append(f"{row['block']:,}")
        add(cells)
    return "\n".join(lines), total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=2, help="unit levels below the top module")
    parser.add_argument("--expect", type=int, help="cell count the netlist must hold")
    parser.add_argument("--title", help="table title")
    parser.add_argument("netlist")
    args = parser.parse_args()

    log(f"reading {args.netlist}")
    modules = read_netlist(args.netlist)
    used = {instance["master"] for module in modules.values() for instance in module.instances}
    tops = [name for name, module in modules.items() if name not in used and module.instances]
    if len(tops) != 1:
        log(f"FAIL expected one top module with cells, found {len(tops)}")
        return 1
    module = modules[tops[0]]
    log(f"{module.name}: {module.statements} cell statements, {len(module.instances)} read")

    # Hierarchical netlists would hide their cells behind a module name
    nested = sorted({instance["master"] for instance in module.instances if instance["master"] in modules
                     and modules[instance["master"]].instances})
    failed = []
    if nested:
        failed.append(f"modules with cells of their own: {', '.join(nested)}")
    for statement in module.unparsed:
        failed.append(f"statement not read: {statement}")

    unit = attribute(module, args.depth)
    stray = [instance["name"] for index, instance in enumerate(module.instances) if not unit.get(index)]
    for name in stray[:10]:
        log(f"outside any unit: {name}")
    if stray:
        failed.append(f"{len(stray)} cell{'s' if len(stray) != 1 else ''} outside any unit")

    assigned = [index for index in range(len(module.instances)) if unit.get(index)]
    module.instances = [module.instances[index] for index in assigned]
    unit = {position: unit[index] for position, index in enumerate(assigned)}
    text, total = table(module, unit, args.title or f"Cells per unit of {module.name}")
    print(text)
    log(f"{total['cells']} cells in units, {total['register']} registers, {total['clock gate']} clock gates, "
        f"{total['macro']} SRAM macros, {total['block']} blocks")
    if total["cells"] != module.statements:
        failed.append(f"units hold {total['cells']} cells, the netlist {module.statements}")
    if args.expect is not None and module.statements != args.expect:
        failed.append(f"netlist holds {module.statements} cells, expected {args.expect}")

    for reason in failed:
        log(f"FAIL {reason}")
    if not failed:
        log("PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
