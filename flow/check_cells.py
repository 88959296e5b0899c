#!/usr/bin/env python3
"""Withdrawn cells and SLVT share"""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def verilog_counts(path):
    # Gather each module's instances, then expand from the top
    modules = {}
    current = None
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "endmodule":
            current = None
            statement = statement.split("endmodule", 1)[1]
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            current = re.split(r"[\s(#]", statement.split("module", 1)[1].strip())[0]
            modules[current] = Counter()
            continue
        if current is None or words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
        if match:
            modules[current][match.group(1)] += 1
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    totals = Counter()

    def expand(name, times):
        for master, count in modules[name].items():
            if master in modules:
                expand(master, times * count)
            else:
                totals[master] += times * count

    for top in tops:
        expand(top, 1)
    return totals


def def_counts(path):
    totals = Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                totals[match.group(1)] += 1
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--withdrawn", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    withdrawn = {line.split()[0] for line in open(args.withdrawn) if line.strip()}
    print(f"check_cells: {args.level}: reading {args.netlist}")
    counts = def_counts(args.netlist) if args.netlist.endswith(".def") else verilog_counts(args.netlist)

    # Count kit cells only, without taps, fill and decap
    cells = {master: count for master, count in counts.items()
             if re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master) and not PHYSICAL.match(master)}
    total = sum(cells.values())
    slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
    banned = {master: count for master, count in cells.items() if master in withdrawn}
    share = 100.0 * slvt / total if total else 0.0
    others = sum(count for master, count in counts.items() if not re.search(r"_ASAP7_75t_", master))

    print(f"check_cells: {args.level}: {total} cells, {others} macros and blocks")
    print(f"check_cells: {args.level}: SLVT {slvt} of {total}, {share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")
    for master, count in sorted(banned.items()):
        print(f"check_cells: {args.level}: withdrawn {master} x {count}")
    failed = []
    if not total:
        failed.append("no kit cells found")
    if share > SLVT_LIMIT_PCT:
        failed.append(f"SLVT share {share:.1f}% over {SLVT_LIMIT_PCT:.0f}%")
    if banned:
        failed.append(f"{sum(banned.values())} withdrawn cells")
    print(f"check_cells: {args.level}: {'FAIL ' + '; '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
