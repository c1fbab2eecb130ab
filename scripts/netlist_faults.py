#!/usr/bin/env python3
"""Write a copy of a netlist with one known fault, for the DFT negative checks."""

import argparse
import re
import sys

from scan_chains import read_chain_file, read_netlist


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

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
