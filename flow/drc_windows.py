# Count the distinct DRC windows that sign-off runs covered
# A window's file keeps whole every shape that touches it, so a window is
# named by the extent of each of its layers, which the same window of the same
# layout repeats exactly.
import glob
import os
import sys

import klayout.db as db


def extents(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    found = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            found.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not found:
        raise SystemExit(f"drc_windows: no shapes in {path}")
    return tuple(sorted(found))


union = set()
for folder in sys.argv[1:]:
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        raise SystemExit(f"drc_windows: no windows in {folder}")
    found = {extents(path) for path in paths}
    union |= found
    print(f"{folder}: {len(paths)} windows, {len(found)} distinct")
print(f"all: {len(union)} distinct windows")
