"""Cells and their places, from a DEF: those of one name prefix (a change's
new cells, eco_*, or a level's spare cells, spare_*), or the spares that a
metal-only change lists as used."""
import re


def placed_cells(def_path, wanted):
    """Name and place in um of each cell whose name passes wanted."""
    units = None
    cells = []
    with open(def_path) as def_text:
        for line in def_text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            placed = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed and wanted(placed.group(1)):
                cells.append((placed.group(1), int(placed.group(3)), int(placed.group(4))))
    if units is None:
        raise RuntimeError("no units in %s" % def_path)
    return [(name, x / units, y / units) for name, x, y in cells]


def new_cells(def_path, prefix="eco_"):
    """Cells whose names start with prefix; fails on a DEF without one."""
    cells = placed_cells(def_path, lambda name: name.startswith(prefix))
    if not cells:
        raise RuntimeError("no %s cells in %s" % (prefix, def_path))
    return cells


def used_spares(def_path, report_path):
    """Spares on the report's lines 'used INSTANCE KIND X Y ...'; fails on a
    report without one, or on a listed spare that the DEF lacks."""
    listed = set()
    with open(report_path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] == "used":
                if len(fields) < 6:
                    raise RuntimeError("short line in %s: %s" % (report_path, line.strip()))
                listed.add(fields[1])
    if not listed:
        raise RuntimeError("no used spare in %s" % report_path)
    cells = placed_cells(def_path, lambda name: name in listed)
    missing = listed - set(name for name, x, y in cells)
    if missing:
        raise RuntimeError("spares of %s not in %s: %s" % (report_path, def_path, " ".join(sorted(missing))))
    return cells
