#!/usr/bin/env python3
"""Prints the top's bumps as power.sources lines for the sign-off configuration."""

import argparse
import collections
import sys

MESH_PITCH_UM = 50.0 / 9


def read_bumps(path):
    bumps = collections.OrderedDict()
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            net, layer, x, y = fields
            bumps.setdefault(net, []).append((layer, float(x), float(y)))
    return bumps


def feed_points(layer, x, y, pad, pitch):
    # A bump feeds every crossing of its net's straps under its pad.
    if pad <= 0:
        return [(layer, x, y)]
    reach = int((pad / 2) // pitch)
    return [(layer, x + i * pitch, y + j * pitch)
            for i in range(-reach, reach + 1)
            for j in range(-reach, reach + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", help="bump report of the top's power grid (reports/bumps.txt)")
    parser.add_argument("--pad", type=float, default=0.0,
                        help="bump pad width in um; 0 gives one point a bump")
    parser.add_argument("--pitch", type=float, default=MESH_PITCH_UM,
                        help="pitch of each net's M8 and M9 straps in um")
    args = parser.parse_args()

    bumps = read_bumps(args.bumps)
    if not bumps:
        sys.exit(f"{args.bumps}: no bumps")
    for net, places in bumps.items():
        points = []
        for layer, x, y in places:
            points.extend(feed_points(layer, x, y, args.pad, args.pitch))
        print(f"sources.{net} = [")
        for layer, x, y in points:
            print(f'  ["{layer}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
