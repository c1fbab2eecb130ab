#!/usr/bin/env python3
"""Compare a layout's outline, rows, ports, pins and pin order with a start DEF."""

import argparse
import re
import sys


def read_def(path):
    """Units, die area, rows and pins of a DEF, each as normalized text."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL frozen_outline: {error}")
    units = re.findall(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    die = re.findall(r"^DIEAREA (.*);$", text, re.M)
    rows = re.findall(r"^ROW .*;$", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS$", text, re.M | re.S)
    if len(units) != 1 or len(die) != 1 or not rows or not section:
        sys.exit(f"FAIL frozen_outline: {path} lacks its units, die area, rows or pins")
    pins = {}
    for entry in re.split(r";\s*\n", section.group(2)):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"FAIL frozen_outline: unread pin entry in {path}: {entry.strip()[:60]}")
        pins[words[1]] = " ".join(words[2:])
    if len(pins) != int(section.group(1)):
        sys.exit(f"FAIL frozen_outline: {path} declares {section.group(1)} pins and holds {len(pins)}")
    return {"units": units[0], "die": " ".join(die[0].split()), "rows": rows, "pins": pins}


def clause_change(start, final):
    """The first clause of a pin entry that differs, as final against start."""
    start_clauses = start.split(" + ")
    final_clauses = final.split(" + ")
    for before, after in zip(start_clauses, final_clauses):
        if before != after:
            return f"{after} against {before}"
    return f"{len(final_clauses)} clauses against {len(start_clauses)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the DEF that the layout must keep the place of")
    parser.add_argument("final", help="the layout's DEF")
    args = parser.parse_args()

    start = read_def(args.start)
    final = read_def(args.final)
    failures = []
    for key, name in (("units", "units"), ("die", "die area")):
        if start[key] != final[key]:
            failures.append(f"{name}: {final[key]} against {start[key]}")
    if start["rows"] != final["rows"]:
        changed = len(set(start["rows"]) ^ set(final["rows"]))
        failures.append(f"rows: {len(final['rows'])} against {len(start['rows'])}, {changed} differ")
    for pin in sorted(set(start["pins"]) | set(final["pins"])):
        if pin not in final["pins"]:
            failures.append(f"pin {pin}: missing")
        elif pin not in start["pins"]:
            failures.append(f"pin {pin}: not in the start")
        elif start["pins"][pin] != final["pins"][pin]:
            failures.append(f"pin {pin}: {clause_change(start['pins'][pin], final['pins'][pin])}")

    for failure in failures:
        print(f"FAIL frozen_outline {failure}")
    if failures:
        print(f"FAIL frozen_outline: {args.final} differs from {args.start} in {len(failures)} items")
        sys.exit(1)
    print(f"pass frozen_outline: {args.final} keeps the units, die area, {len(final['rows'])} rows "
          f"and {len(final['pins'])} pins (names, nets, directions, layers, shapes and places) of {args.start}")


if __name__ == "__main__":
    main()
