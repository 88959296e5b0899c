#!/usr/bin/env python3
"""Stream a routed level to GDS."""

import argparse
import os
import sys

import klayout.db as db

# Metal layers by their GDS number, with pins on datatype 251 as the platform streams them
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
PIN_DATATYPE = 251


def log(message):
    print(f"gds: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="block LEF, beside the kit's")
    parser.add_argument("--gds", action="append", default=[], help="block GDS, beside the kit's cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Take the reader settings and layer map from the platform's technology
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Name every LEF by its full path, since the technology's own paths count from the DEF's folder
    lef_folder = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_folder, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    lefs += [os.path.join(lef_folder, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34")]
    lefs += [os.path.abspath(path) for path in args.lef]
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    # Read the routed DEF, with the cells as their LEF views for now
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    log(f"read {args.def_file}: {top.child_instances()} instances in {args.top}")

    # Replace each cell's LEF view by its drawn layout, the kit's cells first and then the blocks
    # The SRAMs have no drawn layout and keep their LEF pins, so sign-off treats them as black boxes.
    cells_before = {cell.name for cell in layout.each_cell()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    gds_folder = os.path.join(args.platform, "gds")
    sources = [os.path.join(gds_folder, f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")]
    sources += [os.path.abspath(path) for path in args.gds]
    for source in sources:
        layout.read(source, merge)
        log(f"merged {source}")

    # Drop the kit's cells that the level does not use
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()
    unused = cells_before - {cell.name for cell in layout.each_cell()}
    if unused:
        sys.exit(f"gds: {len(unused)} cells lost in the merge, such as {sorted(unused)[0]}")

    # Copy the level's pin shapes onto the drawn metal, so that a wire of the level above meets them
    copied = 0
    for number in METAL_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        metal_layer = layout.layer(number, 0)
        shapes = top.shapes(pin_layer)
        top.shapes(metal_layer).insert(shapes)
        copied += shapes.size()
    log(f"copied {copied} pin shapes onto their metal")

    # Report cells that kept only their LEF view
    drawn = set()
    for source in sources:
        source_layout = db.Layout()
        source_layout.read(source)
        drawn |= {cell.name for cell in source_layout.each_cell()}
    undrawn = sorted({cell.name for cell in layout.each_cell()} - drawn - {args.top})
    log(f"cells without a drawn layout: {', '.join(undrawn) if undrawn else 'none'}")

    layout.write(args.output)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
