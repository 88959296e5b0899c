#!/usr/bin/env python3
# Placement picture with cells by unit

import argparse
import re
import struct
import sys
import zlib

# Colors of registers by unit, first match wins
UNITS = {
    "dpe_top": [
        (r"^u_frame_path\.u_classifier\.", (255, 150, 40)),
        (r"^u_frame_path\.u_ingress\.", (255, 240, 60)),
        (r"^u_frame_path\.u_parser\.", (80, 140, 255)),
        (r"^u_frame_path\.u_frame_fifo\.", (190, 100, 255)),
        (r"^u_frame_path\.u_dispatch\.", (60, 220, 230)),
        (r"^u_frame_path\.g_stage", (60, 220, 90)),
        (r"^u_regs\.|^u_(ring_)?reset_sync\.", (200, 200, 200)),
    ],
    "dpe_slice": [
        (r"^u_front\.", (255, 240, 60)),
        (r"^u_queue\.", (60, 220, 230)),
        (r"^u_egress\.u_scheduler\.", (255, 150, 40)),
        (r"^u_egress\.", (255, 90, 90)),
        (r"^u_regs\.|^u_(ring_)?reset_sync\.", (200, 200, 200)),
    ],
}
CLOCK = (255, 255, 255)
HOLD = (255, 60, 200)
LOGIC = (165, 165, 180)
BLOCK_FILL = (45, 45, 60)
BLOCK_EDGE = (170, 170, 190)
DIE_EDGE = (120, 120, 120)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\n(?:.*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for statement in section.split(";")[1:]:
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(words) >= 3 and words[0] == "-" and place:
            components.append((words[1].replace("\\", ""), words[2], int(place.group(1)) / units,
                               int(place.group(2)) / units, place.group(3)))
    return die, components


def color_of(name, master, units):
    if name.startswith(("clkbuf", "clkpad", "clkload")) or master.startswith("ICG"):
        return CLOCK
    if re.fullmatch(r"hold\d+", name):
        return HOLD
    if re.match(r"(SDF|DFF|DLL|DHL)", master):
        for pattern, color in units:
            if re.search(pattern, name):
                return color
    return LOGIC


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components = read_def(args.def_path)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray(width * height * 3)
    print(f"picture_cells: {args.level}: {len(components)} components on {width} x {height} pixels")

    def fill(x1, y1, x2, y2, color):
        column1 = max(0, min(width - 1, int((x1 - die[0]) * scale)))
        column2 = max(column1 + 1, min(width, int(round((x2 - die[0]) * scale))))
        row1 = max(0, min(height - 1, int((die[3] - y2) * scale)))
        row2 = max(row1 + 1, min(height, int(round((die[3] - y1) * scale))))
        for row in range(row1, row2):
            start = (row * width + column1) * 3
            pixels[start:start + (column2 - column1) * 3] = bytes(color) * (column2 - column1)

    # Draw blocks first, then cells over the rows, skipping fill and taps
    missing = set()
    blocks = [c for c in components if c[1].startswith(("fakeram", "dpe_slice"))]
    cells = [c for c in components if not c[1].startswith(("fakeram", "dpe_slice", "FILLER", "TAPCELL", "DECAP"))]
    for name, master, x, y, orient in blocks + cells:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith(("fakeram", "dpe_slice")):
            fill(x, y, x + cell_width, y + cell_height, BLOCK_EDGE)
            edge = 1.5 / scale
            fill(x + edge, y + edge, x + cell_width - edge, y + cell_height - edge, BLOCK_FILL)
        else:
            fill(x, y, x + cell_width, y + cell_height, color_of(name, master, UNITS[args.level]))

    # Outline the die
    fill(die[0], die[1], die[2], die[1] + 1 / scale, DIE_EDGE)
    fill(die[0], die[3] - 1 / scale, die[2], die[3], DIE_EDGE)
    fill(die[0], die[1], die[0] + 1 / scale, die[3], DIE_EDGE)
    fill(die[2] - 1 / scale, die[1], die[2], die[3], DIE_EDGE)
    if missing:
        print(f"picture_cells: {args.level}: FAIL: no LEF size for {', '.join(sorted(missing)[:5])}")
        return 1
    write_png(args.output, width, height, pixels)
    print(f"picture_cells: {args.level}: wrote {args.output}, {len(blocks)} blocks and {len(cells)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
