#!/usr/bin/env python3
"""Routing demand map of a global route, drawn as a PNG."""
import argparse
import re
import struct
import zlib

import numpy

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
VERTICAL = {"M3", "M5", "M7"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text):
        if master == "firn_part":
            macros.append((int(x), int(y)))
    return units, die, macros


def read_guides(path):
    rects = []
    with open(path) as guide:
        for line in guide:
            parts = line.split()
            if len(parts) == 5 and parts[4] in PITCH:
                rects.append((int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3]), parts[4]))
    return rects


def colour(ratio):
    # blue (idle) through green and yellow to red (full) and white (over)
    stops = [(0.0, (20, 20, 80)), (0.3, (30, 120, 200)), (0.6, (60, 200, 60)),
             (0.85, (240, 220, 40)), (1.0, (230, 40, 30)), (1.3, (255, 255, 255))]
    ratio = min(max(ratio, 0.0), stops[-1][0])
    for (low, c0), (high, c1) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the partition, for its outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    rects = read_guides(args.guides)
    if not rects:
        raise SystemExit(f"no route guides in {args.guides}")
    gcell = min(r[2] - r[0] for r in rects)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    demand = {"h": numpy.zeros((rows, columns)), "v": numpy.zeros((rows, columns))}
    # Power straps are not taken off the tracks, so the map reads a little
    # low where they run.
    tracks = {"h": 0.0, "v": 0.0}
    for layer, pitch in PITCH.items():
        tracks["v" if layer in VERTICAL else "h"] += gcell / units / pitch
    for x0, y0, x1, y1, layer in rects:
        side = "v" if layer in VERTICAL else "h"
        demand[side][(y0 - die[1]) // gcell:(y1 - die[1]) // gcell, (x0 - die[0]) // gcell:(x1 - die[0]) // gcell] += 1
    ratio = numpy.maximum(demand["h"] / tracks["h"], demand["v"] / tracks["v"])

    pixels = numpy.zeros((rows, columns, 3))
    for row in range(rows):
        for column in range(columns):
            pixels[row, column] = colour(ratio[row, column])
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.lef).read())
    width, height = (float(v) * units for v in size.groups())
    for x, y in macros:
        c0, c1 = (x - die[0]) // gcell, min(columns - 1, int((x + width - die[0]) // gcell))
        r0, r1 = (y - die[1]) // gcell, min(rows - 1, int((y + height - die[1]) // gcell))
        pixels[r0:r1 + 1, [c0, c1]] = (200, 200, 200)
        pixels[[r0, r1], c0:c1 + 1] = (200, 200, 200)
    write_png(args.out, pixels[::-1])

    # the spine between the columns, and the cut 10 um above the die centre
    left = max(x + width for x, y in macros if x + width / 2 < (die[0] + die[2]) / 2)
    right = min(x for x, y in macros if x + width / 2 > (die[0] + die[2]) / 2)
    spine = ratio[:, int((left - die[0]) // gcell):int((right - die[0]) // gcell)]
    print(f"gcell {gcell / units:.2f} um, {rows} x {columns}; spine {(right - left) / units:.1f} um wide: "
          f"mean {spine.mean():.2f}, 99th percentile {numpy.percentile(spine, 99):.2f}, "
          f"gcells over 0.9 {(spine > 0.9).sum()} of {spine.size}")
    cut = (die[1] + die[3]) // 2 + 10 * units
    for layer in sorted(VERTICAL):
        wires = sum(1 for x0, y0, x1, y1, name in rects
                    if name == layer and y0 < cut < y1 and left <= x0 and x1 <= right)
        tracks = (right - left) / units / PITCH[layer]
        print(f"{layer}: {wires} wires cross the spine 10 um above the centre, {tracks:.0f} tracks ({wires / tracks:.0%})")


if __name__ == "__main__":
    main()
