#!/usr/bin/env python3
"""Bump feed points of the top"""

import argparse
import re
import sys

PAD_UM = 16.0
PITCH_UM = 40.0
STEP_UM = 2.0
RAILS = ("VDD", "VSS")


def read_straps(path):
    """M9 stripes of each rail as {net: [(x, y_low, y_high)]} in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in RAILS:
            continue
        found = re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \S+ (\d+) \)", block)
        straps[net] = sorted((int(x) / units, int(low) / units, int(high) / units) for x, low, high in found)
    return straps


def feed_points(straps):
    """Nine points along the strap under each pad, bumps 40 um apart per rail."""
    points = {}
    for offset, net in enumerate(RAILS):
        points[net] = []
        for x, low, high in straps[net][offset::2]:
            centre = low + PAD_UM / 2 + offset * PITCH_UM / 2
            while centre + PAD_UM / 2 <= high:
                for step in range(int(PAD_UM / STEP_UM) + 1):
                    points[net].append((x, round(centre - PAD_UM / 2 + step * STEP_UM, 3)))
                centre += PITCH_UM
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's DEF with its power grid")
    parser.add_argument("-o", "--output", default="signoff/dpe_top.power.toml")
    options = parser.parse_args()

    straps = read_straps(options.def_file)
    for net in RAILS:
        if not straps.get(net):
            print(f"bumps: no M9 straps on {net} in {options.def_file}", file=sys.stderr)
            return 1
    points = feed_points(straps)

    lines = [
        "# Bump feed points of the top, written by signoff/bumps.py from the",
        "# top's DEF; run it again when the die or the M9 straps move",
        "[power]",
    ]
    for net in RAILS:
        listed = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{listed}]")
        print(f"bumps: {net}: {len(points[net]) // 9} bumps on {len(straps[net][RAILS.index(net)::2])} straps")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"bumps: wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
