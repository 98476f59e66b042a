#!/usr/bin/env python3
"""Share of SLVT standard cells in each level's final netlist."""

import argparse
import pathlib
import re
import sys

# Fill, decap and tap cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        netlist = pathlib.Path(path)
        if not netlist.exists():
            print(f"slvt_share: missing {netlist}")
            failed = True
            continue
        counts = {"R": 0, "L": 0, "SL": 0}
        for name, flavour in CELL.findall(netlist.read_text()):
            if not PHYSICAL.match(name):
                counts[flavour] += 1
        total = sum(counts.values())
        if total == 0:
            print(f"slvt_share: no standard cells in {netlist}")
            failed = True
            continue
        share = 100.0 * counts["SL"] / total
        print(f"slvt_share: {level} {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
        print(f"FIGURE slvt_share_{level}_pct {share:.1f}")
        if share > args.limit:
            print(f"slvt_share: {level} over {args.limit:g}%")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
