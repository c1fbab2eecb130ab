#!/usr/bin/env python3
"""Write a copy of a DEF with one scan fault, for the floorplan check's negative runs."""

import argparse
import re
import sys

from scan_chains import read_chain_file
from spare_flops import is_spare, plain

ADDED_SPARE = "spare_negative_sdfrbpq_1_0"
NET_START = "\n    - "


class Layout:
    """The DEF text with its components and the net of every instance pin."""

    def __init__(self, text):
        self.text = text
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        self.components = dict(re.findall(r"^\s*- (\S+) (\S+) ", components, re.M))
        self.nets_start = re.search(r"^NETS \d+ ;", text, re.M).end()
        self.nets_end = text.index("\nEND NETS", self.nets_start)

    def net_span(self, net):
        """Start of the net's entry and end of its pin list."""
        found = re.compile(r"^    - %s\s" % re.escape(net), re.M).search(self.text, self.nets_start, self.nets_end)
        if not found:
            sys.exit(f"net {net} not found")
        return found.start(), re.compile(r"\+|;").search(self.text, found.start()).start()

    def net_of(self, inst, pin):
        found = re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(inst), re.escape(pin))).search(
            self.text, self.nets_start, self.nets_end)
        if not found:
            return None
        start = self.text.rindex(NET_START, 0, found.start()) + len(NET_START)
        return self.text[start:self.text.index(" ", start)]

    def driven_by(self, master, pin):
        for inst in sorted(name for name, cell in self.components.items() if cell.startswith(master)):
            net = self.net_of(inst, pin)
            if net:
                return net
        sys.exit(f"no {master} drives a net")

    def remove_pin(self, inst, pin):
        net = self.net_of(inst, pin)
        if net is None:
            sys.exit(f"{inst} {pin} is on no net")
        start, end = self.net_span(net)
        header, count = re.subn(r"\s*\(\s*%s\s+%s\s*\)" % (re.escape(inst), re.escape(pin)), "",
                                self.text[start:end], count=1)
        self.replace(start, end, header)
        return net

    def add_pin(self, net, inst, pin):
        start, end = self.net_span(net)
        name_end = start + len(f"    - {net}")
        self.replace(name_end, name_end, f" ( {inst} {pin} )")

    def move_pin(self, inst, pin, net):
        self.remove_pin(inst, pin)
        self.add_pin(net, inst, pin)

    def replace(self, start, end, new):
        self.text = self.text[:start] + new + self.text[end:]
        self.nets_end += len(new) - (end - start)

    def add_spare(self, beside):
        """A spare flop on the site of another flop, tied as unused."""
        low, high = self.driven_by("sg13g2_tielo", "L_LO"), self.driven_by("sg13g2_tiehi", "L_HI")
        place = re.search(r"^(\s*)- %s \S+ (.*;)$" % re.escape(beside), self.text, re.M)
        count = re.search(r"^COMPONENTS (\d+) ;", self.text, re.M)
        end = self.text.index("\nEND COMPONENTS")
        line = f"\n{place.group(1)}- {ADDED_SPARE} sg13g2_sdfrbpq_1 {place.group(2)}"
        self.text = self.text[:end] + line + self.text[end:]
        self.text = self.text[:count.start(1)] + str(int(count.group(1)) + 1) + self.text[count.end(1):]
        self.nets_start = re.search(r"^NETS \d+ ;", self.text, re.M).end()
        self.nets_end = self.text.index("\nEND NETS", self.nets_start)
        self.components[ADDED_SPARE] = "sg13g2_sdfrbpq_1"
        for pin in ("CLK", "D", "SCD", "SCE"):
            self.add_pin(low, ADDED_SPARE, pin)
        self.add_pin(high, ADDED_SPARE, "RESET_B")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--chain-file", required=True)
    parser.add_argument("--spare-sce-net", action="store_true",
                        help="move the scan enable of a spare flop to an ordinary flop's")
    parser.add_argument("--spare-sce-floating", action="store_true",
                        help="leave the scan enable of a spare flop unconnected")
    parser.add_argument("--unchain", type=int, metavar="CHAIN",
                        help="take the middle flop of CHAIN off the chain, its scan input tied low")
    args = parser.parse_args()

    layout = Layout(open(args.def_file).read())
    names = {plain(name): name for name in layout.components}
    chains = {index: [names[flop] for flop in chain] for index, chain in read_chain_file(args.chain_file).items()}

    if args.spare_sce_net or args.spare_sce_floating:
        spares = sorted(name for name, cell in layout.components.items()
                        if cell.startswith("sg13g2_sdf") and is_spare(name))
        spare = spares[0] if spares else ADDED_SPARE
        if not spares:
            layout.add_spare(chains[0][0])
            print(f"no spare flop, so {ADDED_SPARE} is added tied as unused")
        if args.spare_sce_net:
            donor = chains[0][0]
            net = layout.net_of(donor, "SCE")
            layout.move_pin(spare, "SCE", net)
            print(f"flop {spare}: SCE moved to {net}, the scan enable of {donor}")
        else:
            layout.remove_pin(spare, "SCE")
            print(f"flop {spare}: SCE left floating")

    if args.unchain is not None:
        # ... A, B, C ... becomes ... A, C ..., with B's scan input on a tie cell
        chain = chains[args.unchain]
        flop, following = chain[len(chain) // 2], chain[len(chain) // 2 + 1]
        layout.move_pin(following, "SCD", layout.net_of(flop, "SCD"))
        layout.move_pin(flop, "SCD", layout.driven_by("sg13g2_tielo", "L_LO"))
        print(f"flop {flop}: taken off chain {args.unchain}, {following} now follows its predecessor")

    open(args.output, "w").write(layout.text)


if __name__ == "__main__":
    main()
