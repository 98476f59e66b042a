#!/usr/bin/env python3
"""Flow checks of one level for CI, read from a stage's figures file."""

import argparse
import fnmatch
import sys

# figure of the stage, what it counts
COUNTS = [
    ("sdc_unmatched", "flow constraints that match nothing"),
    ("macros_illegal", "macros unplaced, outside the core or overlapping"),
    ("supply_pins_open", "supply pins on no net"),
    ("supply_nets_broken", "supply nets with unjoined shapes"),
    ("nets_unrouted", "signal nets without wires"),
    ("router_violations", "router DRC violations"),
]

SLACKS = [
    ("setup_wns_ps", "setup"),
    ("hold_wns_ps", "hold"),
]


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            fields = line.split(None, 1)
            if len(fields) == 2:
                figures[fields[0]] = fields[1].strip()
    return figures


def read_gaps(path):
    """One mode's check_setup findings: unmatched count, then kind and name."""
    unmatched = 0
    found = {"endpoint": set(), "input_delay": set(), "output_delay": set(), "unclocked": set()}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 2:
                continue
            if fields[0] == "sdc_unmatched":
                unmatched = int(fields[1])
            elif fields[0] in found:
                found[fields[0]].add(fields[1])
    return unmatched, found


def read_pending(path):
    """Rows of the pending list: a key, then its reason after whitespace."""
    rows = []
    try:
        file = open(path)
    except FileNotFoundError:
        return rows
    with file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                raise ValueError(f"{path}:{number}: {fields[0]} has no reason")
            rows.append((fields[0], fields[1]))
    return rows


def pending_slack(rows, level, kind):
    """The row that lists this level's slack of one kind, if any.

    LEVEL:slack covers setup and hold, LEVEL:slack:setup/... only setup.
    """
    for key, reason in rows:
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[1] != "slack":
            continue
        if not fnmatch.fnmatchcase(level, parts[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(kind, parts[2].split("/", 1)[0]):
            return key, reason
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name, as in tb/pending")
    parser.add_argument("--figures", required=True, help="figures file of the routed stage")
    parser.add_argument("--gaps", action="append", required=True,
                        help="constraint gaps of one mode; give one for each mode")
    parser.add_argument("--pending", default="tb/pending", help="list of open items")
    args = parser.parse_args()

    try:
        figures = read_figures(args.figures)
        modes = [read_gaps(path) for path in args.gaps]
        rows = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"{args.level}: cannot read the inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    stage = figures.get("stage", args.figures)

    # An endpoint or a register clock counts when no mode times it, since
    # a mode may leave out on purpose what another one times (scan paths in
    # the functional mode). A port without a delay counts in any mode.
    gaps = [
        ("endpoint", "unconstrained endpoints in every mode", set.intersection),
        ("unclocked", "unclocked register pins in every mode", set.intersection),
        ("input_delay", "inputs without an input delay", set.union),
        ("output_delay", "outputs without an output delay", set.union),
    ]
    for kind, what, combine in gaps:
        names = sorted(combine(*[found[kind] for unmatched, found in modes]))
        if names:
            shown = ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
            print(f"FAIL {args.level} {stage}: {len(names)} {what}: {shown}")
            failed += 1
        else:
            print(f"pass {args.level} {stage}: 0 {what}")
            passed += 1
    unmatched = sum(unmatched for unmatched, found in modes)
    if unmatched:
        print(f"FAIL {args.level} {stage}: {unmatched} constraints of the modes that match nothing")
        failed += 1
    else:
        print(f"pass {args.level} {stage}: 0 constraints of the modes that match nothing")
        passed += 1
    for key, what in COUNTS + SLACKS:
        if key not in figures:
            print(f"FAIL {args.level} {stage}: no figure {key}")
            failed += 1
            continue
        try:
            value = float(figures[key])
        except ValueError:
            print(f"FAIL {args.level} {stage}: {key} is not a number: {figures[key]}")
            failed += 1
            continue

        if key.endswith("_wns_ps"):
            if value >= 0:
                print(f"pass {args.level} {stage}: worst {what} slack {value:.1f} ps")
                passed += 1
                continue
            row = pending_slack(rows, args.level, what)
            if row:
                print(f"open {args.level} {stage}: worst {what} slack {value:.1f} ps, pending as {row[0]}: {row[1]}")
                passed += 1
            else:
                print(f"FAIL {args.level} {stage}: worst {what} slack {value:.1f} ps")
                failed += 1
        elif value == 0:
            print(f"pass {args.level} {stage}: 0 {what}")
            passed += 1
        else:
            print(f"FAIL {args.level} {stage}: {figures[key]} {what}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
