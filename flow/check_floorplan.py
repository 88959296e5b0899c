#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.5
CHAIN_BALANCE = 0.02
SLICE_SIDES = [
    (r"^(disp_|verdict_|clk$|rst_n$|test_mode$|scan_)", "north"),
    (r"^mod_", "south"),
    (r"^(ring_in_|ring_clk$|ring_rst_n$)", "west"),
    (r"^ring_out_", "east"),
]
TOP_SIDES = [
    (r"^(ingress_|clk$|rst_n$)", "north"),
    (r"^mod[0-3]_", "south"),
    (r"^(ring_|test_mode$|scan_)", "west"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        x, y, orient = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else (0.0, 0.0, "")
        components[words[1]] = (words[2], x, y, orient)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if layer and place:
            pins[name.replace("\\", "")] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    soft = [tuple(int(value) / units for value in box)
            for box in re.findall(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    hard = [tuple(int(value) / units for value in box)
            for box in re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "soft": soft, "hard": hard}


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def check(self, passed, text):
        print(f"check_floorplan: {self.level}: {'pass' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1


def side_of(pin, die):
    _, x, y = pin
    if abs(y - die[3]) < 0.5:
        return "north"
    if abs(y - die[1]) < 0.5:
        return "south"
    if abs(x - die[0]) < 0.5:
        return "west"
    if abs(x - die[2]) < 0.5:
        return "east"
    return "inside"


def pin_channels(design, sizes):
    # A channel lies between an MY macro's east edge and the R0 macro beside it
    macros = sorted((x, y, master, orient) for master, x, y, orient in design["components"].values()
                    if master.startswith("fakeram"))
    channels = []
    for west, east in zip(macros, macros[1:]):
        if west[3] == "FN" and east[3] == "N":
            west_edge = west[0] + sizes[west[2]][0]
            channels.append((west_edge, west[1], east[0], west[1] + sizes[west[2]][1]))
    return macros, channels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["dpe_slice", "dpe_top"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    build = Path(args.build)
    report = Report(args.level)
    sizes = lef_sizes(args.lef)
    floorplan = read_def(build / "2_floorplan.def")
    placed = read_def(build / "3_place.def")
    die = placed["die"]
    print(f"check_floorplan: {args.level}: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")

    # Utilization at the floorplan: cells, taps and macros over the core
    core_area = sum(width * 0.27 for _, _, width in floorplan["rows"])
    cell_area = 0.0
    macro_area = 0.0
    for master, _, _, _ in floorplan["components"].values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith(("fakeram", "dpe_slice")):
            macro_area += width * height
        else:
            cell_area += width * height
    # The core is the rows' bounding box, since rows start at the core's edges above and below the band
    core_box = ((max(x + width for x, _, width in floorplan["rows"]) - min(x for x, _, _ in floorplan["rows"]))
                * (max(y for _, y, _ in floorplan["rows"]) + 0.27 - min(y for _, y, _ in floorplan["rows"])))
    utilization = 100.0 * (cell_area + macro_area) / core_box
    if args.level == "dpe_slice":
        report.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                     f"utilization {utilization:.1f}% at the floorplan, target {UTILIZATION_PCT:.0f}%")
    else:
        print(f"check_floorplan: {args.level}: utilization {utilization:.1f}% at the floorplan, rows {core_area:.0f} um2")

    # Macro orientation and facing pairs
    macros, channels = pin_channels(placed, sizes)
    orientations = {orient for _, _, _, orient in macros}
    report.check(orientations <= {"N", "FN"}, f"macros R0 or MY only ({', '.join(sorted(orientations))})")
    report.check(len(channels) == len(macros) // 2 and len(macros) % 2 == 0,
                 f"{len(channels)} facing pairs among {len(macros)} macros")
    for channel in channels:
        width = channel[2] - channel[0]
        report.check(4.5 <= width <= 5.5, f"pin channel at x {channel[0]:.1f} is {width:.2f} um wide")
    if args.level == "dpe_top":
        slices = [component for component in placed["components"].values() if component[0] == "dpe_slice"]
        report.check(len(slices) == 4 and all(orient == "N" for *_, orient in slices), "four slices, all R0")
        gaps = sorted(x for _, x, _, _ in slices)
        width = sizes["dpe_slice"][0]
        spacing = [b - a - width for a, b in zip(gaps, gaps[1:])]
        report.check(all(0 < gap <= 10.0 for gap in spacing), f"slice channels {', '.join(f'{gap:.2f}' for gap in spacing)} um, at most 10")

    # Dispatch stages above their slices, ingress registers under their pins
    if args.level == "dpe_top":
        slice_origins = {name: x for name, (master, x, _, _) in placed["components"].items() if master == "dpe_slice"}
        band_bottom = min(y for master, _, y, _ in placed["components"].values() if master == "dpe_slice") + sizes["dpe_slice"][1]
        for name, origin in sorted(slice_origins.items()):
            index = name[-1]
            members = [(x, y) for cell, (_, x, y, _) in placed["components"].items()
                       if re.search(rf"\.g_stage\\?\[{index}\\?\]\.", cell)]
            inside = [1 for x, y in members if origin <= x <= origin + sizes["dpe_slice"][0] and y - band_bottom <= 20.0]
            report.check(members and len(inside) == len(members),
                         f"{len(inside)} of {len(members)} dispatch stage {index} cells within 20 um above {name}")
        ingress_pins = [x for pin, (_, x, _) in placed["pins"].items() if pin.startswith("ingress_")]
        members = [(x, y) for cell, (_, x, y, _) in placed["components"].items() if ".u_ingress." in cell]
        near = [1 for x, y in members if die[3] - y <= 20.0 and min(ingress_pins) - 20.0 <= x <= max(ingress_pins) + 20.0]
        report.check(members and len(near) == len(members), f"{len(near)} of {len(members)} ingress cells within 20 um of their pins")

    # Keep-outs: no cells in a pin channel, which has no rows or a hard blockage, and a soft blockage at each mouth
    for channel in channels:
        x1, y1, x2, y2 = channel
        rows = [row for row in floorplan["rows"] if row[0] < x2 and row[0] + row[2] > x1 and y1 <= row[1] < y2]
        blocked = any(box[0] <= x1 + 0.01 and box[2] >= x2 - 0.01 and box[1] <= y1 + 0.01 and box[3] >= y2 - 0.01
                      for box in placed["hard"])
        cells = [name for name, (master, x, y, _) in placed["components"].items()
                 if not master.startswith(("fakeram", "dpe_slice")) and x1 <= x < x2 and y1 <= y < y2]
        mouths = [box for box in placed["soft"] if box[0] <= x1 and box[2] >= x2 and (abs(box[1] - y2) < 0.01 or abs(box[3] - y1) < 0.01)]
        report.check((not rows or blocked) and not cells and len(mouths) == 2,
                     f"channel at x {x1:.1f}: {len(rows)} rows, {'a' if blocked else 'no'} hard blockage, "
                     f"{len(cells)} cells, {len(mouths)} soft mouths")

    # Report where the data flow's halves landed, front end north and egress south
    if args.level == "dpe_slice" and macros:
        band_middle = sum(y + sizes[master][1] / 2 for _, y, master, _ in macros) / len(macros)
        for pattern, side in [(r"^u_front\.|^u_queue\.u_(write|alloc)\.", "north"), (r"^u_egress\.|^u_queue\.u_read\.", "south")]:
            members = [y for name, (_, _, y, _) in placed["components"].items() if re.search(pattern, name)]
            share = 100.0 * sum(1 for y in members if (y > band_middle) == (side == "north")) / max(len(members), 1)
            print(f"check_floorplan: {args.level}: {share:.0f}% of the {len(members)} named cells of {pattern} {side} of the band")

    # Pin sides, and at the top each modulator pin straight beneath its slice's own
    sides = SLICE_SIDES if args.level == "dpe_slice" else TOP_SIDES
    for pattern, side in sides:
        names = [name for name in placed["pins"] if re.search(pattern, name)]
        wrong = [name for name in names if side_of(placed["pins"][name], die) != side]
        report.check(names and not wrong, f"{len(names)} pins {pattern} on the {side} edge" + (f", not {wrong[:3]}" if wrong else ""))
    if args.level == "dpe_top":
        slice_lef = [path for path in args.lef if path.endswith("dpe_slice.lef")]
        slice_pins = {}
        if slice_lef:
            text = open(slice_lef[0]).read()
            for name, x1, x2 in re.findall(r"PIN (mod_\S+)\n(?:.*\n)*?\s+RECT\s+(-?[\d.]+) -?[\d.]+ (-?[\d.]+)", text):
                slice_pins[name] = (float(x1) + float(x2)) / 2.0
        misplaced = []
        for name, (_, x, _) in placed["pins"].items():
            match = re.match(r"mod([0-3])_(.*)", name)
            if match:
                origin = [cx for cname, (master, cx, _, _) in placed["components"].items() if cname == f"u_slice{match.group(1)}"]
                expected = origin[0] + slice_pins.get("mod_" + match.group(2), -1e9) if origin else -1e9
                if abs(expected - x) > 0.05:
                    misplaced.append(name)
        report.check(not misplaced, f"modulator pins beneath their slices' pins ({len(misplaced)} off)")

    # Routing layers of the flow, held to the limits file
    limits = tomllib.loads(Path(f"signoff/{args.level}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    script = Path(args.flow, "floorplan_slice.tcl" if args.level == "dpe_slice" else "floorplan_top.tcl").read_text()
    report.check(f"set_routing_layers -signal M2-{top_layer} -clock M2-{top_layer}" in script,
                 f"floorplan routes M2 to {top_layer}")
    high = [name for name, (layer, _, _) in placed["pins"].items() if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    report.check(not high, f"no signal pin above {top_layer}")

    # Scan chains: four on clk, one on ring_clk, balanced, every scan flop on one
    chains = [line.split() for line in open(build / "scan_chains.txt") if line.startswith("chain")]
    clocks = [chain[2] for chain in chains]
    report.check(clocks == ["clk"] * 4 + ["ring_clk"], f"chains on {', '.join(clocks)}")
    lengths = [int(chain[4]) for chain in chains[:4]]
    report.check(max(lengths) - min(lengths) <= CHAIN_BALANCE * max(lengths) + 2, f"clk chain lengths {lengths}")
    own_flops = sum(1 for master, *_ in placed["components"].values() if master.startswith("SDFH"))
    slice_lengths = [0] * 5
    if args.level == "dpe_top":
        for line in open(build.parent / "dpe_slice" / "scan_chains.txt"):
            words = line.split()
            slice_lengths[int(words[1])] = int(words[4])
    own_in_chains = sum(int(chain[4]) - 4 * slice_lengths[index] for index, chain in enumerate(chains))
    report.check(own_in_chains == own_flops, f"{own_in_chains} flops on chains, {own_flops} scan flops placed")
    ends = [chain[-1] for chain in chains if re.search(r"(^|\.)first(\\?\[|\$|$)", chain[-1])]
    report.check(not ends, "no chain ends on a synchronizer's first stage")
    if args.level == "dpe_top":
        lockups = [int(chain[7]) for chain in chains]
        report.check(lockups == [4] * 5, f"lockup latches per chain {lockups}")

    print(f"check_floorplan: {args.level}: {'PASS' if not report.failures else f'FAIL {report.failures} checks'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
