#!/usr/bin/env python3
"""Write a copy of a netlist with one known fault, for the DFT negative checks."""

import argparse
import re
import sys

from scan_chains import SCAN_FLOP, read_chain_file, read_netlist
from spare_flops import is_spare

ADDED_SPARE = "spare_negative_sdfrbpq_1_0"


def instance_span(text, name):
    """Start and end of the instance statement called name."""
    escaped = re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    found = re.search(r"^\s*\w+\s+\\?%s\s*\(.*?\);" % escaped, text, re.S | re.M)
    if not found:
        sys.exit(f"instance {name} not found")
    return found.span()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def pin_net(pins, pin):
    net = pins[pin]
    return net if re.fullmatch(r"\w+", net) else f"\\{net} "


def tie_net(instances, cell, pin):
    found = next((pins for name, (master, pins) in sorted(instances.items())
                  if master.startswith(cell) and pins.get(pin)), None)
    if found is None:
        sys.exit(f"no {cell} drives a net")
    return pin_net(found, pin)


def spare_flop(text, instances):
    """The first spare flop, or one added tied as unused where the netlist has none."""
    spares = sorted(name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell) and is_spare(name))
    if spares:
        return text, spares[0]
    low, high = tie_net(instances, "sg13g2_tielo", "L_LO"), tie_net(instances, "sg13g2_tiehi", "L_HI")
    statement = (f" sg13g2_sdfrbpq_1 {ADDED_SPARE} (.CLK({low}),\n    .D({low}),\n    .RESET_B({high}),\n"
                 f"    .SCD({low}),\n    .SCE({low}));\n")
    end = text.rindex("endmodule")
    print(f"no spare flop, so {ADDED_SPARE} is added tied as unused")
    return text[:end] + statement + text[end:], ADDED_SPARE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain-file")
    parser.add_argument("--cut-scan", type=int, metavar="CHAIN",
                        help="tie the scan input of the middle flop of CHAIN low")
    parser.add_argument("--swap-scan", type=int, metavar="CHAIN",
                        help="swap two flops of CHAIN in the stitching")
    parser.add_argument("--drop-reset", metavar="PORT",
                        help="tie the reset of the flop behind PORT inactive")
    parser.add_argument("--spare-sce-net", action="store_true",
                        help="move the scan enable of a spare flop to an ordinary flop's")
    parser.add_argument("--spare-sce-floating", action="store_true",
                        help="leave the scan enable of a spare flop unconnected")
    parser.add_argument("--unchain", type=int, metavar="CHAIN",
                        help="take the middle flop of CHAIN off the chain, its scan input tied low")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances, drivers = read_netlist(args.netlist)

    if args.cut_scan is not None or args.swap_scan is not None:
        chain = read_chain_file(args.chain_file)[args.cut_scan if args.swap_scan is None else args.swap_scan]
        middle = len(chain) // 2
        if args.cut_scan is not None:
            text = set_pin(text, chain[middle], "SCD", "1'b0")
            print(f"scan input of {chain[middle]} tied low")
        else:
            # order ... A, next_a ... B, next_b ... becomes ... B, next_a ... A, next_b ...
            a, b = chain[middle], chain[middle + 4]
            after_a, after_b = chain[middle + 1], chain[middle + 5]
            a_pins, b_pins = instances[a][1], instances[b][1]
            text = set_pin(text, a, "SCD", pin_net(b_pins, "SCD"))
            text = set_pin(text, b, "SCD", pin_net(a_pins, "SCD"))
            text = set_pin(text, after_a, "SCD", pin_net(b_pins, "Q"))
            text = set_pin(text, after_b, "SCD", pin_net(a_pins, "Q"))
            print(f"{a} and {b} swapped")

    if args.drop_reset:
        net = args.drop_reset
        while drivers.get(net, ("flop",))[0] == "pass":
            net = drivers[net][1]
        kind, flop, _ = drivers.get(net, (None, None, None))
        if kind != "flop":
            sys.exit(f"no flop behind {args.drop_reset}")
        text = set_pin(text, flop, "RESET_B", "1'b1")
        print(f"reset of {flop} tied inactive")

    if args.spare_sce_net or args.spare_sce_floating:
        text, spare = spare_flop(text, instances)
        if args.spare_sce_net:
            donor = sorted(name for name, (cell, pins) in instances.items()
                           if SCAN_FLOP.match(cell) and not is_spare(name) and pins.get("SCE"))[0]
            net = pin_net(instances[donor][1], "SCE")
            text = set_pin(text, spare, "SCE", net)
            print(f"flop {spare}: SCE moved to {net.strip()}, the scan enable of {donor}")
        else:
            text = set_pin(text, spare, "SCE", "")
            print(f"flop {spare}: SCE left floating")

    if args.unchain is not None:
        # ... A, B, C ... becomes ... A, C ..., with B's scan input on a tie cell
        chain = read_chain_file(args.chain_file)[args.unchain]
        flop, following = chain[len(chain) // 2], chain[len(chain) // 2 + 1]
        text = set_pin(text, following, "SCD", pin_net(instances[flop][1], "SCD"))
        text = set_pin(text, flop, "SCD", tie_net(instances, "sg13g2_tielo", "L_LO"))
        print(f"flop {flop}: taken off chain {args.unchain}, {following} now follows its predecessor")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
