#!/usr/bin/env python3
"""Turn the kit's clock gates of a flat JSON netlist into register enables."""

import argparse
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
ENABLE_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


def ungate(module):
    """Clock every register behind a gate from the gate's clock, enabled by its GATE or SCE."""
    cells = module["cells"]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0], pins["SCE"][0])
            del cells[name]

    next_bit = 1 + max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int))
    enables = {}
    for gated, (clock, gate, scan) in gates.items():
        enables[gated] = next_bit
        cells["ungate_or_%d" % next_bit] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [gate], "B": [scan], "Y": [next_bit]},
        }
        module["netnames"]["ungate_enable_%d" % next_bit] = {"hide_name": 1, "bits": [next_bit]}
        next_bit += 1

    moved = 0
    for name, cell in cells.items():
        pins = cell["connections"]
        for pin, bits in pins.items():
            if pin != "CLK" and any(b in gates for b in bits):
                sys.exit(f"a gated clock reaches {name}.{pin}")
        if "CLK" not in pins or pins["CLK"][0] not in gates:
            continue
        if cell["type"] not in ENABLE_TYPES:
            sys.exit(f"{name}: a register of type {cell['type']} behind a clock gate")
        gated = pins["CLK"][0]
        cell["type"] = ENABLE_TYPES[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        pins["EN"] = [enables[gated]]
        pins["CLK"] = [gates[gated][0]]
        moved += 1

    for port in module["ports"].values():
        if any(b in gates for b in port["bits"]):
            sys.exit("a gated clock reaches a port")
    return len(gates), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON of one flat top")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"][args.top]
    gates, moved = ungate(module)
    if gates == 0:
        sys.exit("no clock gate found")
    json.dump(design, open(args.output, "w"))
    print(f"{args.top}: {gates} clock gates, {moved} registers now enabled from the gates' clock")


if __name__ == "__main__":
    main()
