#!/usr/bin/env python3
"""Pin timing of a chip view against a reference revision's, pin by pin at both corners."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

CORNERS = ("slow", "fast")
HEADER = "port,direction,clock,setup,hold,max,min,capacitance"
TIME = r"(-?\d+\.\d{3}|-)"
ROW = re.compile(rf"^(\w+(?:\[\d+\])?),(input|output),(\w+|-),{TIME},{TIME},{TIME},{TIME},(\d+\.\d{{4}})$")

# Figures of each direction, 1 where a larger figure is worse for the chip
# and -1 where a smaller one is. An earlier output is worse because it leaves
# the chip less hold margin at its capturing registers.
KINDS = {"input": (("setup", 1), ("hold", 1)), "output": (("max", 1), ("min", -1))}
COLUMNS = ("setup", "hold", "max", "min")


def read_pins(path):
    """Clock, direction and figures of every port bit in one corner's pin table."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"pin_compare: {error}")
    if not lines or lines[0] != HEADER:
        sys.exit(f"pin_compare: {path} is not a chip view pin table")
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        found = ROW.match(line)
        if not found:
            sys.exit(f"pin_compare: {path}:{number}: unread line: {line}")
        port, direction, clock, *times, _ = found.groups()
        figures = dict(zip(COLUMNS, times))
        checked = [kind for kind, _ in KINDS[direction]]
        if any(figures[kind] != "-" for kind in COLUMNS if kind not in checked):
            sys.exit(f"pin_compare: {path}:{number}: {direction} {port} has figures of the other direction")
        if port in pins:
            sys.exit(f"pin_compare: {path}:{number}: {port} listed twice")
        pins[port] = {"direction": direction, "clock": clock,
                      **{kind: None if figures[kind] == "-" else Decimal(figures[kind]) for kind in checked}}
    if not pins:
        sys.exit(f"pin_compare: no pins in {path}")
    return pins


def match(new, reference, corner):
    """Reasons why the two tables of a corner can't be compared pin by pin."""
    problems = [f"{port} only in the new view" for port in new if port not in reference]
    problems += [f"{port} only in the reference" for port in reference if port not in new]
    for port in (port for port in new if port in reference):
        ours, theirs = new[port], reference[port]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"{port} is an {ours['direction']} here and an {theirs['direction']} in the reference")
            continue
        if ours["clock"] != theirs["clock"]:
            problems.append(f"{port} is on {ours['clock']} here and on {theirs['clock']} in the reference")
        for kind, _ in KINDS[ours["direction"]]:
            if (ours[kind] is None) != (theirs[kind] is None):
                problems.append(f"{port} has a {kind} figure in one view only")
    return [f"{corner} {problem}" for problem in problems]


def differences(new, reference):
    """(kind, port, new, reference, worse by) for every figure of every pin."""
    rows = []
    for port, ours in new.items():
        theirs = reference[port]
        for kind, sign in KINDS[ours["direction"]]:
            if ours[kind] is not None:
                difference = ours[kind] - theirs[kind] if sign > 0 else theirs[kind] - ours[kind]
                rows.append((kind, port, ours[kind], theirs[kind], difference))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", type=Path, help="the chip view folder to check")
    parser.add_argument("reference", type=Path, help="the chip view folder of the revision the chip closed to")
    parser.add_argument("--tolerance", type=Decimal, default=Decimal("0.05"),
                        help="how much worse a pin may be, ns")
    args = parser.parse_args()

    tables = {(side, corner): read_pins(folder / f"chip_view_{corner}_pins.csv")
              for side, folder in (("new", args.new), ("reference", args.reference)) for corner in CORNERS}
    problems = []
    for corner in CORNERS:
        problems += match(tables["new", corner], tables["reference", corner], corner)
    if problems:
        for problem in problems:
            print(f"FAIL pin_compare {problem}")
        sys.exit(f"FAIL pin_compare: {args.new} and {args.reference} differ in {len(problems)} pins or checks")

    # Worst difference per corner and kind
    worse = []
    count = 0
    print(f"{'corner':8}{'kind':7}{'worse by':>10}  pin")
    for corner in CORNERS:
        rows = differences(tables["new", corner], tables["reference", corner])
        for kind in COLUMNS:
            figures = [row for row in rows if row[0] == kind]
            if not figures:
                sys.exit(f"pin_compare: no {kind} figures at the {corner} corner")
            _, port, _, _, difference = max(figures, key=lambda row: row[4])
            print(f"{corner:8}{kind:7}{difference:>+10.3f}  {port}")
        worse += [(corner, *row) for row in rows if row[4] > args.tolerance]
        count += len(rows)

    for corner, kind, port, ours, theirs, difference in worse:
        print(f"FAIL pin_compare {corner} {kind} {port}: {ours} ns against {theirs} ns, {difference} ns worse")
    if worse:
        sys.exit(f"FAIL pin_compare: {len(worse)} of {count} figures worse than {args.reference} by more than "
                 f"{args.tolerance} ns")
    print(f"pass pin_compare: none of the {len(tables['new', 'slow'])} pins of {args.new} is worse than "
          f"{args.reference} by more than {args.tolerance} ns at either corner")


if __name__ == "__main__":
    main()
