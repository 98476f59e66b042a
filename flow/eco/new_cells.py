"""The new cells of an ECO level, named eco_* by the edits, from its DEF."""
import re


def new_cells(def_path):
    """Each new cell's name and place in um; fails on a DEF without them."""
    units = None
    cells = []
    with open(def_path) as def_text:
        for line in def_text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            placed = re.match(r"\s*- (eco_\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \)", line)
            if placed:
                cells.append((placed.group(1), int(placed.group(3)), int(placed.group(4))))
    if units is None or not cells:
        raise RuntimeError("no units or no new cells in " + def_path)
    return [(name, x / units, y / units) for name, x, y in cells]
