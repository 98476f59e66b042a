#!/usr/bin/env python3
"""Holds the placed firn_top and its flow settings to the floorplan and scan targets."""
import argparse
import re
import sys

CHANNEL_LIMIT_UM = 12.0
CHAIN_LIMIT = 800
SPINE_CHAINS = 16
TOP_LAYER = 7
PART_MASTER = "firn_part"


def fail(message):
    print(f"FAIL {message}")
    return 1


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read the {what}: {error}")


def parse_def(text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit("FAIL the DEF has no units or die area")
    scale = float(units.group(1))
    die = [int(v) / scale for v in die.groups()]
    parts = {}
    for name, x, y, orient in re.findall(
            rf"- (\S+) {PART_MASTER} .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        parts[name] = (int(x) / scale, int(y) / scale, orient)
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for block in section.group(1).split("\n    - ")[1:]:
            name = block.split()[0]
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
            if place and "USE POWER" not in block and "USE GROUND" not in block:
                pins[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    return die, parts, pins


def part_size(lef_text):
    found = re.search(rf"MACRO {PART_MASTER}\b.*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S)
    if not found:
        sys.exit(f"FAIL the LEF has no macro {PART_MASTER}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of firn_top")
    parser.add_argument("--lef", required=True, help="abstract of firn_part")
    parser.add_argument("--chains", required=True, help="scan chain list written by the placement stage")
    parser.add_argument("--setup", required=True, help="the top flow's setup.tcl")
    args = parser.parse_args()

    def_text = read(args.def_file, "DEF")
    width, height = part_size(read(args.lef, "partition abstract"))
    chains_text = read(args.chains, "scan chain list")
    setup_text = read(args.setup, "flow settings")
    die, parts, pins = parse_def(def_text)
    misses = 0

    # mirrored columns
    if len(parts) != 8:
        return fail(f"{len(parts)} partition instances placed, 8 expected")
    index = {int(re.search(r"(\d+)$", name).group(1)): place for name, place in parts.items()}
    centre = (die[0] + die[2]) / 2
    for p, (x, y, orient) in sorted(index.items()):
        want = "FN" if p % 2 == 0 else "N"
        if orient != want:
            misses += fail(f"partition {p} is placed {orient}, {want} expected ({'MY' if want == 'FN' else 'R0'})")
        if (x + width / 2 < centre) != (p % 2 == 0):
            misses += fail(f"partition {p} is in the wrong column")
    for row in range(4):
        left, right = index[2 * row], index[2 * row + 1]
        if abs(left[1] - right[1]) > 0.001:
            misses += fail(f"row {row}: the partitions stand at {left[1]:.3f} and {right[1]:.3f} um, so their pins do not face")
        gap_left = centre - (left[0] + width)
        gap_right = right[0] - centre
        if abs(gap_left - gap_right) > 0.06:
            misses += fail(f"row {row}: the columns are not mirrored about the die centre ({gap_left:.3f} and {gap_right:.3f} um)")

    # plain channels: between rows and to the die edge
    for column in (0, 1):
        ys = sorted(index[p][1] for p in index if p % 2 == column)
        gaps = [ys[0] - die[1], die[3] - (ys[-1] + height)] + [b - (a + height) for a, b in zip(ys, ys[1:])]
        xs = [index[p][0] for p in index if p % 2 == column]
        gaps += [min(xs) - die[0]] if column == 0 else [die[2] - (max(xs) + width)]
        for gap in gaps:
            if gap > CHANNEL_LIMIT_UM + 0.001 or gap < -0.001:
                misses += fail(f"a channel of {gap:.2f} um, outside 0 to {CHANNEL_LIMIT_UM} um")

    # pin sides
    spine_left = max(index[p][0] + width for p in index if p % 2 == 0)
    spine_right = min(index[p][0] for p in index if p % 2 == 1)
    if not pins:
        return fail("the DEF places no pins")
    for name, (x, y) in sorted(pins.items()):
        event = re.match(r"evt(\d)_", name)
        if event:
            p = int(event.group(1))
            edge_x = die[0] if p % 2 == 0 else die[2]
            low, high = index[p][1], index[p][1] + height
            if abs(x - edge_x) > 0.5 or not low <= y <= high:
                misses += fail(f"{name} at ({x:.2f}, {y:.2f}) is not on the die edge beside partition {p}")
        elif abs(y - die[1]) > 0.5 or not spine_left <= x <= spine_right:
            misses += fail(f"{name} at ({x:.2f}, {y:.2f}) is not on the spine's bottom edge")

    # spine scan chains: in out clock flops first last
    chains = [line.split() for line in chains_text.splitlines() if line.strip()]
    if len(chains) != SPINE_CHAINS:
        misses += fail(f"{len(chains)} spine chains, {SPINE_CHAINS} expected")
    for chain in chains:
        if len(chain) < 4 or not chain[3].isdigit():
            misses += fail(f"unreadable chain line: {' '.join(chain)}")
        elif int(chain[3]) > CHAIN_LIMIT:
            misses += fail(f"chain {chain[0]} holds {chain[3]} flops, over {CHAIN_LIMIT}")

    # routing layers
    for kind in ("signal", "clock"):
        found = re.search(rf"set {kind}_layers M(\d)-M(\d)", setup_text)
        if not found:
            misses += fail(f"the flow sets no {kind} layers")
        elif int(found.group(2)) > TOP_LAYER:
            misses += fail(f"{kind} routing reaches M{found.group(2)}, above M{TOP_LAYER}")
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", def_text, re.S)
    if nets:
        high = sorted(set(re.findall(rf"\b(M(?:[{TOP_LAYER + 1}-9]))\b", nets.group(1))))
        if high:
            misses += fail(f"signal wires on {', '.join(high)}")

    if misses:
        print(f"{misses} misses")
        return 1
    print(f"PASS mirrored columns, channels, {len(pins)} pins by side, {len(chains)} chains, layers up to M{TOP_LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
