#!/usr/bin/env python3
"""Grid points of the spare-cell groups over the standard-cell rows of a DEF."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)
BLOCKAGE = re.compile(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)
SITE_HEIGHT = 3780
RASTER = 10000


def free_area(text):
    """Rows (x0, y0, x1, y1) and placement blockages of the DEF, in database units."""
    rows = []
    for x, y, count, lines, step, _ in ROW.findall(text):
        if int(lines) != 1:
            sys.exit("FAIL spare_grid: a ROW of more than one line")
        rows.append((int(x), int(y), int(x) + int(count) * int(step), int(y) + SITE_HEIGHT))
    if not rows:
        sys.exit("FAIL spare_grid: the DEF has no rows")
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    blockages = [tuple(map(int, box)) for box in BLOCKAGE.findall(section.group(1))] if section else []
    return rows, blockages


def is_free(x, y, rows, blockages):
    inside = any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in rows)
    return inside and not any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in blockages)


def grid(pitch, rows, blockages, samples, origin):
    """Points at the pitch; one that falls on no free row moves to the nearest free
    place within half a pitch, or is dropped."""
    x_min, y_min, x_max, y_max = origin
    points = []
    y = y_min + round(pitch * 0.4)
    while y < y_max:
        x = x_min + round(pitch * 0.5)
        while x < x_max:
            if is_free(x, y, rows, blockages):
                points.append((x, y))
            else:
                near = min(samples, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
                if abs(near[0] - x) + abs(near[1] - y) <= pitch / 2:
                    points.append(near)
            x += pitch
        y += pitch
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--count", type=int, default=40, help="groups on the grid")
    parser.add_argument("--start", type=float, default=180.0, help="first pitch tried, um")
    parser.add_argument("--step", type=float, default=1.0, help="pitch step, um")
    parser.add_argument("--last", type=float, default=220.0, help="last pitch tried, um")
    args = parser.parse_args()

    text = args.def_file.read_text()
    rows, blockages = free_area(text)
    origin = (min(row[0] for row in rows), min(row[1] for row in rows),
              max(row[2] for row in rows), max(row[3] for row in rows))
    samples = [(x, y) for y in range(origin[1] + RASTER // 2, origin[3], RASTER)
               for x in range(origin[0] + RASTER // 2, origin[2], RASTER) if is_free(x, y, rows, blockages)]

    pitch = args.start
    while pitch <= args.last:
        points = grid(round(pitch * 1000), rows, blockages, samples, origin)
        if len(points) == args.count:
            print(f"pitch {pitch:.1f}")
            for x, y in points:
                print(x, y)
            return
        pitch += args.step
    sys.exit(f"FAIL spare_grid: no pitch from {args.start} to {args.last} um gives {args.count} points")


if __name__ == "__main__":
    main()
