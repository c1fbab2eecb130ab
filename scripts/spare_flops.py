"""Scan flops that may stay off the chains: unused spare flops, and flops listed as not scanned."""

import sys

SPARE_PREFIX = "spare_"

# An unused spare flop holds these pins at a tie cell, keeps Q open and has
# its clock tied or on the tree.
UNUSED_TIES = {"D": "low", "SCD": "low", "SCE": "low", "RESET_B": "high"}
UNUSED_CLOCK = ("low", "high", "clock")


def plain(name):
    return name.replace("\\", "")


def is_spare(name):
    return plain(name).startswith(SPARE_PREFIX)


def read_not_scanned(path):
    """Instance name and reason of every flop in the list."""
    listed = {}
    if not path:
        return listed
    for number, line in enumerate(open(path), start=1):
        words = line.split("#", 1)[0].split(maxsplit=1)
        if not words:
            continue
        if len(words) < 2:
            sys.exit(f"FAIL {path} line {number}: {words[0]} is listed without a reason")
        listed[plain(words[0])] = words[1].strip()
    return listed


def describe(pin, kind, net):
    return {"low": f"{pin} tied low", "high": f"{pin} tied high", "floating": f"{pin} floating",
            "clock": f"{pin} on clock net {net}"}.get(kind, f"{pin} on net {net}")


def unused_problems(connection, q_open):
    """Why a spare flop is not tied as an unused one. connection(pin) gives the
    kind of the pin's net (low, high, clock, floating or signal) and its name."""
    problems = [describe(pin, *connection(pin)) for pin, tie in UNUSED_TIES.items() if connection(pin)[0] != tie]
    kind, net = connection("CLK")
    if kind not in UNUSED_CLOCK:
        problems.append(describe("CLK", kind, net))
    if not q_open:
        problems.append("Q connected")
    return problems


def sort_off_chain(flops, listed, problems_of):
    """Split the scan flops on no chain into those listed as not scanned, the
    unused spare flops, the spare flops with their problems, and the rest."""
    allowed, unused, spares, others = [], [], {}, []
    for flop in sorted(flops):
        if plain(flop) in listed:
            allowed.append(flop)
        elif is_spare(flop):
            problems = problems_of(flop)
            if problems:
                spares[flop] = problems
            else:
                unused.append(flop)
        else:
            others.append(flop)
    return allowed, unused, spares, others
