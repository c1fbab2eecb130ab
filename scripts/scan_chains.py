#!/usr/bin/env python3
"""Trace the scan chains of a netlist from scan_out back to scan_in and hold them to the stitched order."""

import argparse
import re
import sys
from collections import Counter

from spare_flops import read_not_scanned, sort_off_chain, unused_problems

CHAINS = 8
CLOCK_PORTS = ("clk", "ring_clk")
OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "L_LO", "L_HI")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)")
TIES = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
SCAN_FLOP = re.compile(r"sg13g2_sdf")
# cells that a scan path may pass through: input pin, output pin, inverting
PASS_THROUGH = [(re.compile(r"sg13g2_(buf|dlygate)"), "A", "X", False),
                (re.compile(r"sg13g2_inv_"), "A", "Y", True)]


def plain(name):
    """An escaped Verilog or Tcl name as plain text."""
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_netlist(path):
    text = re.sub(r"//.*", "", open(path).read())
    instances, drivers = {}, {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[plain(name)] = (cell, pins)
        for pattern, source, output, inverting in PASS_THROUGH:
            if pattern.match(cell) and output in pins:
                drivers[pins[output]] = ("pass", pins.get(source), inverting)
        if SCAN_FLOP.match(cell) and "Q" in pins:
            drivers[pins["Q"]] = ("flop", plain(name), False)
    for target, source in re.findall(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+?)\s*;", text, re.M):
        drivers[plain(target)] = ("pass", plain(source), False)
    return instances, drivers


def trace(index, instances, drivers):
    """Flops from scan_in to scan_out, the inversions on the way, and the net where it broke."""
    net, flops, inversions = f"scan_out[{index}]", [], 0
    while net != f"scan_in[{index}]":
        kind, source, inverting = drivers.get(net, (None, None, False))
        if kind is None or len(flops) > len(instances):
            return flops[::-1], inversions, net
        if kind == "flop":
            flops.append(source)
            net = instances[source][1].get("SCD")
        else:
            inversions += inverting
            net = source
    return flops[::-1], inversions, None


def read_connections(path, instances):
    """Where the pins of the spare flops lead: the tie nets, the driver and
    number of pins of every net, and the nets that a port or an assign names."""
    text = re.sub(r"//.*", "", open(path).read())
    named = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))
    for statement in re.findall(r"^\s*assign\s+(.*?);", text, re.M):
        named.update(plain(name) for name in re.split(r"\s*=\s*", statement))
    ties, drivers, pins_on = {}, {}, Counter()
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net:
                pins_on[net] += 1
                if pin in OUTPUT_PINS:
                    drivers[net] = name
        for prefix, (pin, level) in TIES.items():
            if cell.startswith(prefix) and pins.get(pin):
                ties[pins[pin]] = level
    return {"named": named, "ties": ties, "drivers": drivers, "pins_on": pins_on}


def on_clock_tree(net, instances, connections):
    """Whether a net is buffered or gated from a clock port by the tree's cells."""
    for _ in range(64):
        if net in CLOCK_PORTS:
            return True
        driver = connections["drivers"].get(net)
        if driver is None or not TREE_CELL.match(instances[driver][0]):
            return False
        pins = instances[driver][1]
        net = pins.get("CLK") or pins.get("A")
    return False


def spare_problems(flop, instances, connections):
    pins = instances[flop][1]

    def connection(pin):
        net = pins.get(pin, "")
        if not net:
            return "floating", None
        if net in connections["ties"]:
            return connections["ties"][net], net
        if on_clock_tree(net, instances, connections):
            return "clock", net
        return "signal", net

    q = pins.get("Q", "")
    q_open = not q or (connections["pins_on"][q] == 1 and re.sub(r"\[\d+\]$", "", q) not in connections["named"])
    return unused_problems(connection, q_open)


def read_chain_file(path):
    order = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            order[int(words[1])] = [plain(word) for word in words[3:-1]]
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("--lengths", required=True, help="plusargs file for the shift testbench")
    parser.add_argument("--not-scanned", help="list of flops that may stay off the chains, each with its reason")
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)
    listed = read_not_scanned(args.not_scanned)
    stitched = read_chain_file(args.chain_file)
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    seen, lengths, failed = set(), [], 0

    for index in range(CHAINS):
        flops, inversions, broken = trace(index, instances, drivers)
        expected = stitched.get(index, [])
        problems = []
        if broken:
            problems.append(f"broken at net {broken} after {len(flops)} flops from scan_out")
        if inversions % 2:
            problems.append(f"{inversions} inversions")
        if not broken and flops != expected:
            first = next((i for i, (a, b) in enumerate(zip(flops, expected)) if a != b),
                         min(len(flops), len(expected)))
            problems.append(f"differs from the stitched order at position {first} "
                            f"({len(flops)} flops traced, {len(expected)} stitched)")
        seen |= set(flops)
        # A broken chain is simulated at its stitched length, so that the
        # shift run fails too.
        lengths.append(len(expected) if broken else len(flops))
        verdict = "FAIL" if problems else "PASS"
        failed += bool(problems)
        print(f"{verdict} trace chain {index} length {len(flops)} {'; '.join(problems)}".rstrip())

    # Flops off the chains
    connections = read_connections(args.netlist, instances) if scan_flops - seen else None
    allowed, unused, spares, stray = sort_off_chain(
        scan_flops - seen, listed, lambda flop: spare_problems(flop, instances, connections))
    for flop, problems in spares.items():
        print(f"FAIL trace spare flop {flop} is on no chain and not tied as unused: {', '.join(problems)}")
    chained = sorted(flop for flop in seen if flop in listed)
    for flop in chained:
        print(f"FAIL trace {flop} is listed as not scanned but is on a chain")
    verdict = "FAIL" if stray or spares or chained else "PASS"
    failed += verdict == "FAIL"
    print(f"{verdict} trace {len(seen)} of {len(scan_flops)} scan flops on a chain, unused spare flops off them: "
          f"{len(unused)}, listed as not scanned: {len(allowed)}"
          + (f", others not on one: {' '.join(stray[:5])}" if stray else ""))

    with open(args.lengths, "w") as handle:
        handle.write("\n".join(f"+length{index}={length}" for index, length in enumerate(lengths)) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
