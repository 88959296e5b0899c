#!/usr/bin/env python3
"""Prepare the resynthesized slice netlist for a functional ECO on the routed slice.

The routed start holds scan flops stitched into chains, which synthesis does not make. This script gives the new
netlist the start's scan structure, so that the router's netlist update sees only the functional change:

* every plain flop becomes its scan twin; a flop that the start holds keeps the start's cell and name;
* each scan input takes the signal that it takes in the start: the scan flop before it, or the scan_in port;
* a flop that the start lacks joins the chain of the start's flop whose name is nearest to its own, right after it;
* a flop that the new netlist lacks leaves its chain, which closes over it;
* each scan_out port is driven by its chain's last flop, as in the start.

It writes the new netlist, the new chain description, and a report of the flops that came and went.

The top's chains pass through every slice, so their description takes each slice chain's change in length too.

usage: eco_netlist.py --new SYNTH.v --start FINAL.v --chains CHAINS.txt --top-chains TOP_CHAINS.txt --slices 4
         --out NEW.v --out-chains NEW_CHAINS.txt --out-top-chains NEW_TOP_CHAINS.txt --report FLOPS.txt
"""

import argparse
import re


def name_key(name):
    """A net or instance name without the escape, so both netlists compare."""
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins  # pin -> net expression text
        self.start = start
        self.end = end


def parse_instances(text):
    """Instances of a flat gate netlist: cell, name and named pin connections, with their span in the text."""
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"}
    for match in pattern.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in keywords:
            continue
        end = text.find(");", match.end())
        if end < 0:
            raise SystemExit(f"eco_netlist: instance {name} is not closed")
        body = text[match.end():end]
        pins = {}
        for pin_match in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", body):
            depth = 1
            position = pin_match.end()
            while depth > 0:
                if body[position] == "(":
                    depth += 1
                elif body[position] == ")":
                    depth -= 1
                position += 1
            pins[pin_match.group(1)] = body[pin_match.end():position - 1].strip()
        instances.append(Instance(cell, name_key(name), pins, match.start(), end + 2))
    return instances


def flop_base(name):
    """A register's name without the suffix that synthesis gives its kind, such as $_DFFE_PP_."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def escape(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) or name[0].isdigit() else name


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "chain" or len(fields) != 12:
                raise SystemExit(f"eco_netlist: unread chain line: {line.strip()}")
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[4]),
                           "polarity": fields[5], "lockups": int(fields[7]),
                           "first": fields[9].replace("\\", ""), "last": fields[11].replace("\\", "")})
    return chains


def start_chains(start, chains):
    """Follow each chain of the start from its scan_in port through SI pins, past buffers, to its scan_out port."""
    drivers = {}
    for inst in start:
        for pin, net in inst.pins.items():
            if pin in ("Y", "QN", "Q", "GCLK"):
                drivers[name_key(net)] = (inst, pin)

    def source_of(net, through_and=False):
        """The flop or port behind a net, through buffers and inverter pairs; an odd inverter count is refused.
        With through_and, an AND gate, which holds scan_out low outside shift, passes the input that a flop drives."""
        key = name_key(net)
        inverters = 0
        for _ in range(64):
            if key not in drivers:
                source = ("port", key)
                break
            inst, pin = drivers[key]
            if inst.cell.startswith("SDFH"):
                source = ("flop", inst.name)
                break
            if re.match(r"(BUF|HB|INV|CKINV)", inst.cell):
                inverters += "INV" in inst.cell[:6]
                key = name_key(inst.pins["A"])
                continue
            if through_and and inst.cell.startswith("AND2"):
                flops = [source_of(inst.pins[pin]) for pin in ("A", "B")]
                flops = [item for item in flops if item[0] == "flop"]
                if len(flops) != 1:
                    raise SystemExit(f"eco_netlist: {inst.name} gates {len(flops)} flops onto a scan_out port")
                source = flops[0]
                break
            raise SystemExit(f"eco_netlist: scan path through {inst.cell} {inst.name}")
        else:
            raise SystemExit(f"eco_netlist: scan path from {net} too deep")
        if inverters % 2:
            raise SystemExit(f"eco_netlist: scan path to {net} passes {inverters} inverters")
        return source

    # predecessor of each flop, and the source of each scan_out port
    previous = {}
    for inst in start:
        if inst.cell.startswith("SDFH"):
            previous[inst.name] = source_of(inst.pins["SI"])
    ends = {}
    for inst in start:
        for pin, net in inst.pins.items():
            if pin == "Y" and re.fullmatch(r"scan_out\[\d+\]", name_key(net)):
                ends[name_key(net)] = source_of(inst.pins["A"], through_and=True)
    # order each chain from its end back to its port
    order = {}
    for chain in chains:
        port = f"scan_out[{chain['index']}]"
        if port not in ends or ends[port][0] != "flop":
            raise SystemExit(f"eco_netlist: {port} is not driven by a flop in the start")
        names = []
        kind, name = ends[port]
        while kind == "flop":
            names.append(name)
            if len(names) > 100000:
                raise SystemExit("eco_netlist: chain loop")
            kind, name = previous[name]
        if name != f"scan_in[{chain['index']}]":
            raise SystemExit(f"eco_netlist: chain {chain['index']} starts at {name}")
        names.reverse()
        if len(names) != chain["length"] or names[0] != chain["first"] or names[-1] != chain["last"]:
            raise SystemExit(f"eco_netlist: chain {chain['index']} reads {len(names)} flops from {names[0]} to "
                             f"{names[-1]}, against {chain['length']} from {chain['first']} to {chain['last']}")
        order[chain["index"]] = names
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slices", type=int, required=True)
    parser.add_argument("--out-top-chains", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    new_text = open(args.new).read()
    start_text = open(args.start).read()
    new = parse_instances(new_text)
    start = parse_instances(start_text)
    chains = read_chains(args.chains)
    order = start_chains(start, chains)

    # pair the new netlist's flops with the start's scan flops by name, kind suffix aside
    start_flops = {flop_base(inst.name): inst for inst in start if inst.cell.startswith("SDFH")}
    new_flops = [inst for inst in new if inst.cell.startswith("DFFHQN")]
    others = [inst for inst in new if inst.cell.startswith(("DFF", "SDF", "DHL", "DLL"))
              and not inst.cell.startswith("DFFHQN")]
    if others:
        raise SystemExit(f"eco_netlist: {others[0].cell} {others[0].name} has no scan twin")
    paired = {}
    added = []
    for inst in new_flops:
        match = start_flops.get(flop_base(inst.name))
        if match is None:
            added.append(inst)
        else:
            paired[inst.name] = match
    kept = {match.name for match in paired.values()}
    removed = [name for name in start_flops.values() if name.name not in kept]
    removed = sorted(inst.name for inst in removed)

    # the chains of the new netlist: the start's, without removed flops, with each added flop after its nearest name
    start_to_new = {match.name: name for name, match in paired.items()}
    new_order = {index: [start_to_new[name] for name in names if name in start_to_new]
                 for index, names in order.items()}
    placed = {}
    for inst in sorted(added, key=lambda item: item.name):
        base = flop_base(inst.name)
        best = None
        for index, names in new_order.items():
            for position, name in enumerate(names):
                other = flop_base(name)
                length = 0
                while length < min(len(base), len(other)) and base[length] == other[length]:
                    length += 1
                if best is None or length > best[0]:
                    best = (length, index, name)
        if best is None:
            raise SystemExit(f"eco_netlist: no chain for {inst.name}")
        _, index, after = best
        names = new_order[index]
        names.insert(names.index(after) + 1, inst.name)
        placed[inst.name] = (index, after)

    # scan input of each flop, and the last flop of each chain
    qn_of = {inst.name: inst.pins["QN"] for inst in new_flops}
    scan_input = {}
    for index, names in new_order.items():
        for position, name in enumerate(names):
            scan_input[name] = f"scan_in[{index}]" if position == 0 else qn_of[names[position - 1]]

    # rewrite the flops and the scan_out drivers
    pieces = []
    cursor = 0
    out_drivers = 0
    for inst in new:
        replacement = None
        if inst.cell.startswith("DFFHQN"):
            if inst.name in paired:
                cell = paired[inst.name].cell
                name = paired[inst.name].name
            else:
                drive, flavor = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.cell).groups()
                cell = f"SDFHx{drive}_ASAP7_75t_{flavor}"
                name = inst.name
            pins = dict(inst.pins)
            pins["SE"] = "scan_en"
            pins["SI"] = scan_input[inst.name]
            replacement = "  {} {} (\n{}\n  );".format(
                cell, escape(name), ",\n".join(f"    .{pin}({net})" for pin, net in pins.items()))
        elif re.fullmatch(r"scan_out\[\d+\]", name_key(inst.pins.get("Y", ""))):
            index = int(re.search(r"\d+", inst.pins["Y"]).group(0))
            if index not in new_order:
                raise SystemExit(f"eco_netlist: no chain {index}")
            pins = dict(inst.pins)
            inputs = [pin for pin, net in pins.items() if name_key(net) == f"scan_in[{index}]"]
            if len(inputs) != 1:
                raise SystemExit(f"eco_netlist: the driver of scan_out[{index}] reads scan_in[{index}] "
                                 f"{len(inputs)} times")
            pins[inputs[0]] = qn_of[new_order[index][-1]]
            replacement = "  {} {} (\n{}\n  );".format(
                inst.cell, escape(inst.name), ",\n".join(f"    .{pin}({net})" for pin, net in pins.items()))
            out_drivers += 1
        if replacement is not None:
            pieces.append(new_text[cursor:inst.start])
            pieces.append(replacement)
            cursor = inst.end
    pieces.append(new_text[cursor:])
    if out_drivers != len(chains):
        raise SystemExit(f"eco_netlist: {out_drivers} scan_out drivers found, {len(chains)} chains")
    with open(args.out, "w") as handle:
        handle.write("// The resynthesized slice with the routed start's scan chains, written by flow/eco_netlist.py\n")
        handle.write("".join(pieces))

    # chain description; each scan flop gives its inverse, so a chain is true when its length is even
    with open(args.out_chains, "w") as handle:
        for chain in chains:
            names = new_order[chain["index"]]
            display = [(paired[name].name if name in paired else name).replace("[", "\\[").replace("]", "\\]")
                       for name in (names[0], names[-1])]
            handle.write("chain {} {} length {} {} lockups {} first {} last {}\n".format(
                chain["index"], chain["clock"], len(names), "true" if len(names) % 2 == 0 else "inverted",
                chain["lockups"], display[0], display[1]))

    # the top's chains, each slice's chain of the same number inside them
    growth = {chain["index"]: len(new_order[chain["index"]]) - chain["length"] for chain in chains}
    with open(args.top_chains) as source, open(args.out_top_chains, "w") as handle:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "chain" or len(fields) != 12 or int(fields[1]) not in growth:
                raise SystemExit(f"eco_netlist: unread top chain line: {line.strip()}")
            length = int(fields[4]) + args.slices * growth[int(fields[1])]
            fields[4] = str(length)
            fields[5] = "true" if length % 2 == 0 else "inverted"
            handle.write(" ".join(fields) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"flops paired by name: {len(paired)}\n")
        handle.write(f"flops added: {len(added)}\n")
        for name, (index, after) in sorted(placed.items()):
            handle.write(f"  added {name} to chain {index} after {after}\n")
        handle.write(f"flops removed: {len(removed)}\n")
        for name in removed:
            handle.write(f"  removed {name}\n")
    print(f"eco_netlist: {len(paired)} flops paired, {len(added)} added, {len(removed)} removed, "
          f"{len(chains)} chains")


if __name__ == "__main__":
    main()
