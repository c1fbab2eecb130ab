#!/usr/bin/env python3
"""Mean clock arrivals of a chip view against a reference revision's."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

CLOCKS = ("clk", "ring_clk")
CORNERS = ("slow", "fast")
HEADER = re.compile(r"^clock\s+corner\s+sinks\s+min\s+mean\s+max\s+budget$")
ROW = re.compile(r"^(\w+)\s+(slow|fast)\s+(\d+)\s+(-?\d+\.\d{3})\s+(-?\d+\.\d{3})\s+(-?\d+\.\d{3})\s+(-?\d+\.\d{3})$")


def read_means(path):
    """Mean arrival and sink count of each clock and corner in a clock insertion report."""
    if not path.is_file():
        sys.exit(f"FAIL clock_compare: no {path}")
    lines = path.read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if HEADER.match(line))
    except StopIteration:
        sys.exit(f"FAIL clock_compare: {path} has no clock table")
    means = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        found = ROW.match(line)
        if not found:
            sys.exit(f"FAIL clock_compare: unread line in {path}: {line}")
        clock, corner, sinks, _, mean, _, _ = found.groups()
        means[clock, corner] = (int(sinks), Decimal(mean))
    missing = [f"{clock} {corner}" for clock in CLOCKS for corner in CORNERS if (clock, corner) not in means]
    if missing:
        sys.exit(f"FAIL clock_compare: {path} has no row for {', '.join(missing)}")
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", type=Path, help="the chip view folder to check")
    parser.add_argument("reference", type=Path, help="the chip view folder of the revision the chip closed to")
    parser.add_argument("--tolerance", type=Decimal, default=Decimal("0.02"), help="largest change of a mean, ns")
    args = parser.parse_args()

    new = read_means(args.new / "clock_insertion.txt")
    reference = read_means(args.reference / "clock_insertion.txt")
    failed = 0
    for clock in CLOCKS:
        for corner in CORNERS:
            sinks, mean = new[clock, corner]
            reference_sinks, reference_mean = reference[clock, corner]
            change = mean - reference_mean
            verdict = "pass" if abs(change) <= args.tolerance and sinks == reference_sinks else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} clock_compare {clock} {corner}: mean {mean} ns against {reference_mean} ns "
                  f"({change:+.3f}), {sinks} sinks against {reference_sinks}")
    if failed:
        sys.exit(f"FAIL clock_compare: {failed} means moved by more than {args.tolerance} ns or changed their sinks")
    print(f"pass clock_compare: every mean arrival of {args.new} is within {args.tolerance} ns of {args.reference}'s")


if __name__ == "__main__":
    main()
