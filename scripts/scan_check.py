#!/usr/bin/env python3
"""Chain lengths from the scan shift simulations, against the stitch reports and the netlists."""

import argparse
import pathlib
import re
import sys

MAX_LENGTH = 800


def read_lengths(log):
    if not log.exists():
        sys.exit(f"scan_check: missing {log}")
    text = log.read_text()
    lengths = {int(chain): int(length) for chain, length in re.findall(r"^CHAIN (\d+) LENGTH (\d+)$", text, re.M)}
    passed = re.search(r"^SCAN PASS (\d+) chains$", text, re.M)
    return lengths, passed is not None, text


# Stitch report lines: scan_in scan_out clock length first last
def stitched(report):
    if not report.exists():
        sys.exit(f"scan_check: missing {report}")
    lengths = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        match = re.fullmatch(r"test_scan_in\[(\d+)\]", fields[0]) if fields else None
        if match:
            lengths[int(match.group(1))] = int(fields[3])
    return lengths


# A cell output on a net named after a scan output port, other than the port
# itself, is a driver that the stitch left behind.
def stray_scan_drivers(netlist):
    if not netlist.exists():
        sys.exit(f"scan_check: missing {netlist}")
    text = netlist.read_text()
    found = re.findall(r"\.(?:Y|H|L)\((net_test_scan_out_\d+_)\)", text)
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-log", required=True, type=pathlib.Path)
    parser.add_argument("--top-log", required=True, type=pathlib.Path)
    parser.add_argument("--part-chains", required=True, type=pathlib.Path)
    parser.add_argument("--top-chains", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", action="append", type=pathlib.Path, default=[])
    args = parser.parse_args()

    failures = []
    part_lengths, part_passed, _ = read_lengths(args.part_log)
    top_lengths, top_passed, _ = read_lengths(args.top_log)
    if not part_passed:
        failures.append("partition shift simulation did not pass")
    if not top_passed:
        failures.append("top shift simulation did not pass")

    # Partition chain c sits at top bits 8p + c, spine chain k at 64 + k.
    part_expected = stitched(args.part_chains)
    top_expected = stitched(args.top_chains)
    for chain in range(8):
        for port in range(8):
            top_expected[8 * port + chain] = part_expected.get(chain)
    for level, lengths, expected, count in (("firn_part", part_lengths, part_expected, 8),
                                            ("firn_top", top_lengths, top_expected, 80)):
        if len(expected) != count:
            failures.append(f"{level}: {len(expected)} chains stitched, expected {count}")
        for chain in range(count):
            length = lengths.get(chain)
            if length is None:
                failures.append(f"{level} chain {chain}: no length measured")
            elif length != expected.get(chain):
                failures.append(f"{level} chain {chain}: {length} flops shifted, {expected.get(chain)} stitched")
            elif length > MAX_LENGTH:
                failures.append(f"{level} chain {chain}: {length} flops, over {MAX_LENGTH}")
        if lengths:
            print(f"FIGURE scan_{level}_chains {len(lengths)}")
            print(f"FIGURE scan_{level}_longest_chain {max(lengths.values())}")

    for netlist in args.netlist:
        for net in stray_scan_drivers(netlist):
            failures.append(f"{netlist}: a leftover driver (tie through a buffer) on {net}, "
                            f"which the SPEF calls by its scan output's name")

    for failure in failures:
        print(f"scan_check: {failure}")
    if failures:
        print(f"scan_check: FAIL, {len(failures)} faults")
        sys.exit(1)
    print("scan_check: PASS")


if __name__ == "__main__":
    main()
