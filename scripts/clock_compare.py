#!/usr/bin/env python3
"""Clock arrival at every register sink of a chip view against a reference revision's."""

import argparse
import csv
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

CLOCKS = ("clk", "ring_clk")
CORNERS = ("slow", "fast")
SINK_FILE = "clock_sinks.csv"
HEADER = ["clock", "corner", "sink", "arrival_ns"]
SPARE_PREFIX = "spare_"


def read_sinks(folder):
    """Arrival of each sink pin, by clock and corner, from a chip view's sink file."""
    path = folder / SINK_FILE
    if not path.is_file():
        sys.exit(f"FAIL clock_compare: no {path}, so {folder} can't be compared by sink")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        sys.exit(f"FAIL clock_compare: {path} does not start with {','.join(HEADER)}")
    sinks = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            clock, corner, sink, arrival = row
            sinks.setdefault((clock, corner), {})[sink] = Decimal(arrival)
        except (ValueError, InvalidOperation):
            sys.exit(f"FAIL clock_compare: unread line {number} in {path}: {','.join(row)}")
    missing = [f"{clock} {corner}" for clock in CLOCKS for corner in CORNERS if not sinks.get((clock, corner))]
    if missing:
        sys.exit(f"FAIL clock_compare: {path} has no sinks for {', '.join(missing)}")
    return sinks


def is_spare(sink):
    return sink.rpartition("/")[0].startswith(SPARE_PREFIX)


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", type=Path, help="the chip view folder to check")
    parser.add_argument("reference", type=Path, help="the chip view folder of the revision the chip closed to")
    parser.add_argument("--tolerance", type=Decimal, default=Decimal("0.02"),
                        help="largest change of a sink's arrival or of a clock's mean, ns")
    args = parser.parse_args()

    new = read_sinks(args.new)
    reference = read_sinks(args.reference)
    failed = 0
    spares = 0

    for clock in CLOCKS:
        for corner in CORNERS:
            label = f"{clock} {corner}"
            ours, theirs = new[clock, corner], reference[clock, corner]

            # Sinks of the reference
            changes = {}
            for sink, arrival in theirs.items():
                if sink not in ours:
                    print(f"FAIL clock_compare {label} sink {sink}: missing, {arrival:.3f} ns in the reference")
                    failed += 1
                    continue
                changes[sink] = ours[sink] - arrival
                if abs(changes[sink]) > args.tolerance:
                    print(f"FAIL clock_compare {label} sink {sink}: {ours[sink]:.3f} ns against {arrival:.3f} ns "
                          f"({changes[sink]:+.3f})")
                    failed += 1

            # Mean over the reference's sinks
            if changes:
                present = [ours[sink] for sink in changes]
                new_mean, reference_mean = mean(present), mean(list(theirs.values()))
                change = new_mean - reference_mean
                worst = max(changes, key=lambda sink: (abs(changes[sink]), sink))
                verdict = "pass" if abs(change) <= args.tolerance else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict} clock_compare {label} mean: {new_mean:.4f} ns against {reference_mean:.4f} ns "
                      f"({change:+.4f}) over {len(changes)} of {len(theirs)} reference sinks, "
                      f"largest sink change {changes[worst]:+.3f} at {worst}")

            # Sinks that the reference lacks
            added = sorted(set(ours) - set(theirs))
            for sink in added:
                if is_spare(sink):
                    print(f"spare clock_compare {label} sink {sink}: {ours[sink]:.3f} ns, not in the reference")
                else:
                    print(f"FAIL clock_compare {label} sink {sink}: {ours[sink]:.3f} ns, not in the reference "
                          f"and not a spare flop")
                    failed += 1
            spare_count = sum(map(is_spare, added))
            spares += spare_count
            if spare_count:
                print(f"spare clock_compare {label}: {spare_count} spare flop sinks not in the reference")

    if failed:
        sys.exit(f"FAIL clock_compare: {args.new} against {args.reference}, {failed} failed among the sinks and means "
                 f"(tolerance {args.tolerance} ns)")
    print(f"pass clock_compare: every sink and mean arrival of {args.new} is within {args.tolerance} ns of "
          f"{args.reference}'s, with {spares} spare flop sinks besides")


if __name__ == "__main__":
    main()
