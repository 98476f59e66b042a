"""Cells of one name prefix and their places, from a DEF: the new cells of a
change (eco_*) or the spare cells of a level (spare_*)."""
import re


def new_cells(def_path, prefix="eco_"):
    """Each cell's name and place in um; fails on a DEF without one."""
    units = None
    cells = []
    with open(def_path) as def_text:
        for line in def_text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            placed = re.match(r"\s*- (" + re.escape(prefix) + r"\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed:
                cells.append((placed.group(1), int(placed.group(3)), int(placed.group(4))))
    if units is None or not cells:
        raise RuntimeError("no units or no %s cells in %s" % (prefix, def_path))
    return [(name, x / units, y / units) for name, x, y in cells]
