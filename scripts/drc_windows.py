#!/usr/bin/env python3
"""Which DRC windows of sign-off runs hold the new cells (eco_*) of an ECO level.

drc_windows.py LEVEL.def RUN_DIR...   (a Python with the klayout module)
"""
import glob
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
from new_cells import new_cells


# The deck runs on a clip of the layout, so a window is where its cells'
# layer 1/0 was kept.
def window_box(path):
    layout = db.Layout()
    layout.read(path)
    layer = layout.find_layer(1, 0)
    if layer is None:
        return None
    region = db.Region(layout.top_cell().begin_shapes_rec(layer))
    if region.is_empty():
        return None
    return region.bbox().to_dtype(layout.dbu)


def main():
    try:
        cells = new_cells(sys.argv[1])
    except RuntimeError as error:
        sys.exit("drc_windows: %s" % error)
    for run in sys.argv[2:]:
        windows = sorted(glob.glob(run + "/drc/window*.gds"))
        if not windows:
            sys.exit("drc_windows: no windows in " + run)
        found = {}
        for path in windows:
            box = window_box(path)
            if box is None:
                continue
            for name, x, y in cells:
                if box.left <= x <= box.right and box.bottom <= y <= box.top:
                    found[name] = (path.split("/")[-1], box)
        print("%s: %d windows drawn, %d of %d new cells inside one" % (run, len(windows), len(found), len(cells)))
        for name in sorted(found):
            path, box = found[name]
            print("    %s in %s (%.1f %.1f %.1f %.1f um)" % (name, path, box.left, box.bottom, box.right, box.top))


main()
