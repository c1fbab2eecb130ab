#!/usr/bin/env python3
"""Utilization over the L-shaped core, and clock skew and insertion delay by corner, from the layout dumps."""

import argparse
import statistics
import sys


def read_dump(path):
    dump = {"die": [], "arrivals": {}, "sinks": {}}
    for line in open(path):
        words = line.split()
        if words[0] == "die_point":
            dump["die"].append((float(words[1]), float(words[2])))
        elif words[0] == "core_box":
            dump["core_box"] = [float(word) for word in words[1:]]
        elif words[0] in ("cell_area", "macro_area"):
            dump[words[0]] = float(words[1])
        elif words[0] == "corner":
            dump["corner"] = words[1]
        elif words[0] == "sinks_on_port":
            dump["sinks"][words[1]] = int(words[2])
        elif words[0] == "arrival":
            dump["arrivals"].setdefault(words[1], []).append(float(words[2]))
    return dump


def signed_area(points):
    return sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) / 2


def core_outline(die, core_box):
    """The rectilinear die outline with each edge moved in by the core margin on its side.

    The margins come from the core box, and an inner edge of the L takes the
    margin of the outer edge that faces the same way.
    """
    points = [p for i, p in enumerate(die) if p != die[i - 1]]
    if signed_area(points) < 0:
        points.reverse()
    xs, ys = [x for x, _ in points], [y for _, y in points]
    left, bottom = core_box[0] - min(xs), core_box[1] - min(ys)
    right, top = max(xs) - core_box[2], max(ys) - core_box[3]
    # counterclockwise, so the inside lies left of each edge
    shifted = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1:
            shifted.append(("y", y0 + bottom if x1 > x0 else y0 - top))
        else:
            shifted.append(("x", x0 - right if y1 > y0 else x0 + left))
    return [(a, b) if axis == "x" else (b, a)
            for (axis, a), (_, b) in zip(shifted[-1:] + shifted[:-1], shifted)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="one dump a corner")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    dumps = [read_dump(path) for path in args.dumps]
    first = dumps[0]
    core_area = signed_area(core_outline(first["die"], first["core_box"]))
    used = first["cell_area"] + first["macro_area"]
    figures = {"core_area_um2": core_area, "cell_area_um2": first["cell_area"],
               "macro_area_um2": first["macro_area"], "utilization_percent": 100 * used / core_area}
    results = [f"PASS layout utilization {figures['utilization_percent']:.1f}% "
               f"({used:.0f} um2 over an L-shaped core of {core_area:.0f} um2)"]

    rows = []
    for dump in dumps:
        corner = dump["corner"]
        for clock in ("clk", "ring_clk"):
            arrivals = dump["arrivals"].get(clock)
            if not arrivals:
                results.append(f"FAIL layout {clock} {corner}: no clock tree, the port drives "
                               f"{dump['sinks'].get(clock, 0)} register clock pins itself")
                continue
            low, mean, high = min(arrivals), statistics.mean(arrivals), max(arrivals)
            prefix = f"{clock}_{corner}"
            figures.update({f"{prefix}_registers": len(arrivals), f"{prefix}_insertion_min_ns": low,
                            f"{prefix}_insertion_mean_ns": mean, f"{prefix}_insertion_max_ns": high,
                            f"{prefix}_skew_ns": high - low})
            rows.append((clock, corner, len(arrivals), low, mean, high, high - low))
            results.append(f"PASS layout {clock} {corner}: tree to {len(arrivals)} registers")

    with open(args.output, "w") as handle:
        for name, value in figures.items():
            handle.write(f"{name} {value:.4f}\n" if isinstance(value, float) else f"{name} {value}\n")

    print(f"core {core_area:.0f} um2, cells {first['cell_area']:.0f} um2, SRAMs {first['macro_area']:.0f} um2, "
          f"utilization {figures['utilization_percent']:.1f}%")
    if rows:
        print(f"{'clock':10}{'corner':8}{'registers':>10}{'min ns':>9}{'mean ns':>9}{'max ns':>9}{'skew ns':>9}")
        for clock, corner, count, low, mean, high, skew in rows:
            print(f"{clock:10}{corner:8}{count:>10}{low:>9.3f}{mean:>9.3f}{high:>9.3f}{skew:>9.3f}")
    print("\n".join(results))
    sys.exit(1 if any(line.startswith("FAIL") for line in results) else 0)


if __name__ == "__main__":
    main()
