#!/usr/bin/env python3
"""Split of sign-off's per-instance power table by memory, register unit and cell kind."""

import argparse
import math
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

MEMORIES = ["u_mem_tx", "u_mem_b1", "u_mem_b3", "u_mem_b5", "u_mem_b7", "u_mem_mat"]

# register units by the first level of the instance name
UNITS = [
    ("register file", re.compile(r"u_regfile$")),
    ("lane", re.compile(r"u_lane\[\d+\]$")),
    ("solver", re.compile(r"u_solver$")),
    ("sequencer", re.compile(r"u_ctrl$")),
    ("basis generator", re.compile(r"u_basis$")),
    ("capture", re.compile(r"u_capture$")),
    ("ring", re.compile(r"u_ring$")),
    ("memory read registers", re.compile(r"u_mem_\w+$")),
    ("others", re.compile(r".*")),
]

GROUPS = ([f"memory {name}" for name in MEMORIES]
          + [f"flip-flops, {unit}" for unit, _ in UNITS]
          + ["clock buffers", "clock gates", "other logic", "fill, tap and antenna"])

FILL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$|\w*tapcell\w*$", re.IGNORECASE)
MACRO = re.compile(r"RM_IHPSG13_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"sg13g2_(s?dfr|sdfb|edf|dl[hl])\w*$")

# Clock tree cells, the memories' own clock buffers, and the buffers that the
# flow and the pin-load ECO put at a clock pin. The tree's netlist names are
# the only trace of these in the table, so a new kind of clock buffer needs
# its name here.
CLOCK_BUFFER = re.compile(r"clkbuf_\w+|\w+_clock_buffer|(ring_)?clk_(root|trim|port)_buffer\d*"
                          r"|pin_eco_(ring_)?clk\d+")

# Sign-off's table prints a few digits short of exact, so parts and total
# agree only to about 1e-7.
PARTS_TOLERANCE = 1e-6

# The antenna diodes leak a few pW each, so the fill group is zero only at the
# printed resolution.
FILL_LIMIT_MW = 0.0005


def fail(message):
    sys.exit(f"power_split: {message}")


def read_table(path):
    """Rows of (instance, cell, internal, switching, leakage, total) in watts."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not start with the header {' '.join(HEADER)}")
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        try:
            figures = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        if not all(math.isfinite(figure) for figure in figures):
            fail(f"{path}:{number}: not a finite power: {line!r}")
        internal, switching, leakage, total = figures
        if abs(internal + switching + leakage - total) > PARTS_TOLERANCE * abs(total) + 1e-15:
            fail(f"{path}:{number}: the parts do not add up to the total: {line!r}")
        if fields[0] in seen:
            fail(f"{path}:{number}: {fields[0]} listed twice")
        seen.add(fields[0])
        rows.append((fields[0], fields[1], *figures))
    if not rows:
        fail(f"no instances in {path}")
    return rows


def group_of(instance, cell):
    """The one group that an instance falls in."""
    name = instance.removeprefix("u_core.")
    top = name.split(".")[0]
    if FILL.match(cell):
        return "fill, tap and antenna"
    if MACRO.match(cell):
        if top not in MEMORIES or name != f"{top}.u_macro":
            fail(f"memory {instance} ({cell}) is none of {', '.join(MEMORIES)}")
        return f"memory {top}"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flip-flops, " + next(unit for unit, pattern in UNITS if pattern.match(top))
    if CLOCK_BUFFER.fullmatch(name):
        return "clock buffers"
    return "other logic"


def split(path):
    """Power in mW and instance count of each group, and the table's total in mW."""
    power = dict.fromkeys(GROUPS, 0.0)
    count = dict.fromkeys(GROUPS, 0)
    total = 0.0
    for instance, cell, *_, watts in read_table(path):
        group = group_of(instance, cell)
        power[group] += watts * 1e3
        count[group] += 1
        total += watts * 1e3
    for name in MEMORIES:
        if not count[f"memory {name}"]:
            fail(f"no {name} in {path}")
    if abs(power["fill, tap and antenna"]) >= FILL_LIMIT_MW:
        fail(f"fill, tap and antenna cells draw {power['fill, tap and antenna']:.4f} mW in {path}")
    if abs(sum(power.values()) - total) > 1e-9 * max(total, 1.0):
        fail(f"the groups add up to {sum(power.values()):.6f} mW, not the total {total:.6f} mW")
    return power, count, total


def check_clocks(path, log):
    """Compare the split with the clock network and registers that sign-off's power step found."""
    try:
        lines = Path(log).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))
    listed = {"clock": set(), "sequential": set()}
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "GROUP":
            if len(fields) != 3 or fields[1] not in listed:
                fail(f"{log}: unparsed line: {line!r}")
            listed[fields[1]].add(fields[2])
    if not listed["clock"] or not listed["sequential"]:
        fail(f"{log} lists no clock network or no registers")

    groups = {instance: group_of(instance, cell) for instance, cell, *_ in read_table(path)}
    ours = {"clock": {instance for instance, group in groups.items() if group in ("clock buffers", "clock gates")},
            "sequential": {instance for instance, group in groups.items()
                           if group.startswith(("flip-flops", "memory"))}}
    problems = []
    for kind in listed:
        problems += [f"{instance} is {kind} in {log} only" for instance in sorted(listed[kind] - ours[kind])]
        problems += [f"{instance} is {kind} in the split only" for instance in sorted(ours[kind] - listed[kind])]
    for problem in problems[:20]:
        print(f"FAIL power_split {problem}")
    if problems:
        fail(f"the split and {log} differ in {len(problems)} instances")
    return (f"pass power_split: the {len(ours['clock'])} clock network cells and {len(ours['sequential'])} "
            f"registers and memories of {path} are those of {log}")


def text_table(rows, header):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    lines = []
    for row in [header, *rows]:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(rows, header, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append("   * - " + re.sub(r"(u_mem_\w+)", r"``\1``", row[0]))
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def single(path, rst, title):
    power, count, total = split(path)
    rows = [[group, f"{count[group]:,}", f"{power[group]:.3f}", f"{100 * power[group] / total:.1f}%"]
            for group in GROUPS]
    rows.append(["total", f"{sum(count.values()):,}", f"{total:.3f}", "100.0%"])
    header = ["Group", "Instances", "mW", "Share"]
    if rst:
        return rst_table(rows, header, title or f"Power by group, {path}")
    return text_table(rows, header)


def difference(before, after):
    """Signed difference at the printed resolution, with no -0.000."""
    return f"{round(after - before, 3) + 0.0:+.3f}"


def compare(before_path, after_path, rst, title):
    before, _, before_total = split(before_path)
    after, _, after_total = split(after_path)
    rows = [[group, f"{before[group]:.3f}", f"{after[group]:.3f}", difference(before[group], after[group])]
            for group in GROUPS]
    rows.append(["total", f"{before_total:.3f}", f"{after_total:.3f}", difference(before_total, after_total)])
    header = ["Group", "Before (mW)", "After (mW)", "Difference (mW)"]
    if rst:
        return rst_table(rows, header, title or f"Power by group, {before_path} and {after_path}")
    return text_table(rows, header)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sign-off's instances.tsv")
    parser.add_argument("after", nargs="?", help="a second instances.tsv, shown beside the first with the difference")
    parser.add_argument("--rst", action="store_true", help="print an RST list-table")
    parser.add_argument("--title", help="the list-table's title")
    parser.add_argument("--clocks", help="sign-off's clocks.log of the first table, to check the groups against")
    args = parser.parse_args()
    if args.clocks:
        print(check_clocks(args.table, args.clocks))
    if args.after:
        print(compare(args.table, args.after, args.rst, args.title))
    else:
        print(single(args.table, args.rst, args.title))


if __name__ == "__main__":
    main()
