#!/usr/bin/env python3
"""Spare-cell groups of a routed DEF: their cells, ties, open outputs and reach."""

import argparse
import os
import re
import sys
from pathlib import Path

GROUPS = tuple(f"g{number:02d}" for number in range(44))
GROUP_CELLS = {
    "inv_2": 2, "nand2_2": 2, "nor2_2": 2, "nand3_1": 1, "nor3_1": 1, "a21oi_1": 1, "o21ai_1": 1,
    "mux2_1": 1, "xor2_1": 1, "buf_4": 1, "sdfrbpq_1": 2, "tielo": 5, "tiehi": 1,
}
TIES = {"tielo": ("L_LO", "lo"), "tiehi": ("L_HI", "hi")}
FLOP = "sdfrbpq_1"
HIGH_PINS = {(FLOP, "RESET_B")}
CLOCK_PIN = (FLOP, "CLK")
CLOCK_BUFFER = "clkbuf_"
TIE_FANOUT = 8
REACH_UM = 250.0
REACH_KINDS = ("inv_2", "nand2_2", FLOP)

SPARE_NAME = re.compile(r"^spare_(g\d\d)_(\w+?)_(\d+)$")
TIE_NET_NAME = {"lo": re.compile(r"^spare_(g\d\d)_tie_lo_\d+$"), "hi": re.compile(r"^spare_(g\d\d)_tie_hi$")}
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
MACRO_LEFS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
ROTATED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.size = (0.0, 0.0)
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lef(path, masters):
    """Class, size and pin directions of every macro in a LEF file."""
    master = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters[words[1]] = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master.pins[pin] = ["", "SIGNAL"]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                master.pins[pin][words[0] == "USE"] = words[1].rstrip(";")
            elif pin is None and words[0] == "CLASS":
                master.cell_class = " ".join(words[1:]).rstrip(" ;")
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                master.size = (float(words[1]), float(words[3]))
    return masters


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"

    def place(self):
        return self.master, self.status, self.x, self.y, self.orient


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.shared_pins = []


def read_def(path):
    """Components and net connections of a DEF. Routing is skipped."""
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"can't open {path}: {error.strerror}")
    declared = {}
    section = None
    statement = []
    net = None
    routing = False
    with handle as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}, line {number}"

            if section is None:
                try:
                    if words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
                        section = words[0]
                        if section in declared:
                            raise Unreadable(f"{where}: a second {section} section")
                        declared[section] = int(words[1])
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        design.units = int(words[3])
                except (ValueError, IndexError):
                    raise Unreadable(f"{where}: unread line: {line.strip()}")
                continue

            if words[:2] == ["END", section]:
                if statement or (net is not None):
                    raise Unreadable(f"{where}: the last statement of {section} has no ';'")
                section = None
                continue

            # components, one statement up to its ';'
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                add_component(design, statement, where)
                statement = []
                continue

            # nets: connections up to the first '+', then routing up to ';'
            if routing:
                if words[0] == "-":
                    raise Unreadable(f"{where}: net {net} has no ';'")
                if words[-1] == ";":
                    net = None
                    routing = False
                continue
            position = 0
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    raise Unreadable(f"{where}: unread line: {line.strip()}")
                net = words[1]
                if net in design.nets:
                    raise Unreadable(f"{where}: net {net} is given twice")
                design.nets[net] = []
                position = 2
            while position < len(words):
                word = words[position]
                if word == "(":
                    if position + 3 >= len(words) or words[position + 3] != ")":
                        raise Unreadable(f"{where}: unread connection: {line.strip()}")
                    connection = (words[position + 1], words[position + 2])
                    design.nets[net].append(connection)
                    if connection in design.pin_net:
                        design.shared_pins.append((connection, design.pin_net[connection], net))
                    design.pin_net[connection] = net
                    position += 4
                elif word == ";":
                    net = None
                    break
                elif word == "+":
                    routing = words[-1] != ";"
                    if not routing:
                        net = None
                    break
                else:
                    raise Unreadable(f"{where}: unread connection: {line.strip()}")

    if section is not None:
        raise Unreadable(f"{path} ends inside {section}")
    for section, attribute in (("COMPONENTS", "components"), ("NETS", "nets")):
        if section not in declared:
            raise Unreadable(f"{path} has no {section}")
        found = len(getattr(design, attribute))
        if found != declared[section]:
            raise Unreadable(f"{path} declares {declared[section]} {section} and holds {found}")
    if design.units is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    return design


def add_component(design, words, where):
    if words[0] != "-" or len(words) < 4:
        raise Unreadable(f"{where}: unread component: {' '.join(words)}")
    component = Component(words[1], words[2])
    position = 3
    while words[position] != ";":
        if words[position] != "+" or position + 1 >= len(words):
            raise Unreadable(f"{where}: unread component: {' '.join(words)}")
        keyword = words[position + 1]
        position += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            try:
                opening, x, y, closing, orient = words[position:position + 5]
                if opening != "(" or closing != ")":
                    raise ValueError
                component.x, component.y = int(x), int(y)
            except ValueError:
                raise Unreadable(f"{where}: unread placement: {' '.join(words)}")
            component.status, component.orient = keyword, orient
            position += 5
        elif keyword == "UNPLACED":
            component.status = keyword
        else:
            # other properties (SOURCE, WEIGHT, HALO, ...) are not needed here
            while words[position] not in ("+", ";"):
                position += 1
    if component.name in design.components:
        raise Unreadable(f"{where}: component {component.name} is given twice")
    design.components[component.name] = component


class Check:
    def __init__(self):
        self.problems = []

    def fail(self, message):
        self.problems.append(message)


class Spares:
    """The spare cells of a design, by group, with their kit pins."""

    def __init__(self, design, masters, check):
        self.design = design
        self.masters = masters
        self.cells = {}
        self.groups = {}
        for component in design.components.values():
            if not component.name.startswith("spare_"):
                continue
            found = SPARE_NAME.match(component.name)
            kind = found and found.group(2)
            if not found or component.master != "sg13g2_" + kind:
                check.fail(f"{component.name} ({component.master}) is not named spare_<group>_<cell>_<index>")
                continue
            group = found.group(1)
            if kind not in GROUP_CELLS:
                check.fail(f"{component.name} is a {component.master}, which no spare group holds")
                continue
            if component.master not in masters:
                check.fail(f"{component.name}: no LEF for {component.master}")
                continue
            self.cells[component.name] = (group, kind, int(found.group(3)))
            self.groups.setdefault(group, []).append(component.name)

        # tie nets, by the tie cell that drives them
        self.tie_nets = {}
        for name, (group, kind, _) in self.cells.items():
            if kind in TIES:
                pin, polarity = TIES[kind]
                net = design.pin_net.get((name, pin))
                if net is not None:
                    self.tie_nets.setdefault(net, []).append((group, polarity, name))

    def kind(self, name):
        return self.cells[name][1]

    def master(self, name):
        return self.masters[self.design.components[name].master]

    def tie(self, net):
        """(group, polarity, tie cell) of a net driven by exactly one spare tie, or None."""
        drivers = self.tie_nets.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def clock_driver(self, net):
        """The clock-tree buffer that drives a net, or None."""
        for instance, pin in self.design.nets.get(net, []):
            component = self.design.components.get(instance)
            if component is None or not instance.startswith(CLOCK_BUFFER):
                continue
            master = self.masters.get(component.master)
            if master is not None and master.pins.get(pin, [""])[0] == "OUTPUT":
                return instance
        return None

    def others(self, net, instance, pin):
        return [connection for connection in self.design.nets.get(net, []) if connection != (instance, pin)]


def check_groups(spares, check):
    for group in GROUPS:
        names = spares.groups.get(group, [])
        if not names:
            check.fail(f"group {group} is missing")
            continue
        found = {spares.cells[name][1:] for name in names}
        expected = {(kind, index) for kind, count in GROUP_CELLS.items() for index in range(count)}
        missing = sorted(f"spare_{group}_{kind}_{index}" for kind, index in expected - found)
        extra = sorted(f"spare_{group}_{kind}_{index}" for kind, index in found - expected)
        if missing:
            check.fail(f"group {group} lacks {', '.join(missing)}")
        if extra:
            check.fail(f"group {group} has extra cells {', '.join(extra)}")
    for group in sorted(set(spares.groups) - set(GROUPS)):
        check.fail(f"group {group} is not one of g00-g43")
    for name in spares.cells:
        component = spares.design.components[name]
        if component.status not in ("PLACED", "FIXED"):
            check.fail(f"{name} is {component.status}")


def check_pins(spares, check):
    """Every pin a spare names in a net must be one of its master's pins, on one net only."""
    for instance, pin in spares.design.pin_net:
        if instance in spares.cells and pin not in spares.master(instance).pins:
            check.fail(f"{instance} has no pin {pin}, which net {spares.design.pin_net[instance, pin]} names")
    for (instance, pin), first, second in spares.design.shared_pins:
        if instance in spares.cells:
            check.fail(f"{instance} {pin} is on two nets, {first} and {second}")


def input_state(spares, name, pin):
    """How one spare input is held: ('tied', net), ('clock', net, buffer), ('floating',) or ('net', net, why)."""
    group, kind, _ = spares.cells[name]
    net = spares.design.pin_net.get((name, pin))
    if net is None:
        return ("floating",)
    wanted = "hi" if (kind, pin) in HIGH_PINS else "lo"
    tie = spares.tie(net)
    if tie is not None:
        tie_group, polarity, tie_cell = tie
        if tie_group != group:
            return ("net", net, f"tied to {tie_cell} of group {tie_group}")
        if polarity != wanted:
            return ("net", net, f"tied {polarity} by {tie_cell}, not {wanted}")
        return ("tied", net)
    if (kind, pin) == CLOCK_PIN:
        buffer = spares.clock_driver(net)
        if buffer is not None:
            return ("clock", net, buffer)
    return ("net", net, "not a tie net of its group")


def output_loads(spares, name):
    """Each connected output of a spare with the net it drives."""
    connected = []
    for pin in spares.master(name).signal_pins("OUTPUT"):
        net = spares.design.pin_net.get((name, pin))
        if net is not None and spares.others(net, name, pin):
            connected.append((pin, net))
    return connected


def is_used(spares, name):
    """A spare is used when an output is connected or an input is on a net that is no tie."""
    if spares.kind(name) in TIES:
        group = spares.cells[name][0]
        pin = TIES[spares.kind(name)][0]
        net = spares.design.pin_net.get((name, pin))
        if net is None:
            return False
        return any(instance not in spares.cells or spares.cells[instance][0] != group
                   or spares.kind(instance) in TIES
                   for instance, _ in spares.others(net, name, pin))
    if output_loads(spares, name):
        return True
    for pin in spares.master(name).signal_pins("INPUT"):
        state = input_state(spares, name, pin)
        if state[0] == "net" and spares.tie(state[1]) is None:
            return True
    return False


def check_unused(spares, names, check):
    """Ties and open outputs of spares that are not used. Returns the flops' clocks."""
    clocks = {}
    for name in sorted(names):
        kind = spares.kind(name)
        if kind in TIES:
            continue
        for pin in spares.master(name).signal_pins("INPUT"):
            state = input_state(spares, name, pin)
            if state[0] == "floating":
                check.fail(f"{name} {pin} is floating")
            elif state[0] == "net":
                check.fail(f"{name} {pin} is on net {state[1]}, {state[2]}")
            elif state[0] == "clock":
                clocks[name] = f"{state[1]} ({state[2]})"
            elif (kind, pin) == CLOCK_PIN:
                clocks[name] = "tied low"
        for pin, net in output_loads(spares, name):
            check.fail(f"{name} {pin} is not open, it drives net {net}")
    return clocks


def check_ties(spares, check, used):
    """Names, fanout and loads of the tie nets. Returns the largest fanout."""
    largest = 0
    for net, drivers in sorted(spares.tie_nets.items()):
        if len(drivers) > 1:
            check.fail(f"net {net} is driven by {len(drivers)} ties: {', '.join(tie for _, _, tie in drivers)}")
            continue
        group, polarity, tie_cell = drivers[0]
        found = TIE_NET_NAME[polarity].match(net)
        if not found or found.group(1) != group:
            check.fail(f"{tie_cell} drives net {net}, which is not named as a tie net of group {group}")
        loads = spares.others(net, tie_cell, TIES[spares.kind(tie_cell)][0])
        largest = max(largest, len(loads))
        if len(loads) > TIE_FANOUT:
            check.fail(f"tie net {net} drives {len(loads)} pins, more than {TIE_FANOUT}")
        if tie_cell not in used:
            outside = [f"{instance} {pin}" for instance, pin in loads
                       if instance not in spares.cells or spares.cells[instance][0] != group]
            if outside:
                check.fail(f"tie net {net} of group {group} drives {', '.join(outside)}")
    for net in spares.design.nets:
        if net.startswith("spare_") and net not in spares.tie_nets:
            check.fail(f"net {net} is named as a tie net but no spare tie drives it")
    return largest


def outline(component, masters, units):
    width, height = masters[component.master].size
    if component.orient in ROTATED:
        width, height = height, width
    left, bottom = component.x / units, component.y / units
    return left, bottom, left + width, bottom + height


def centre(component, masters, units):
    left, bottom, right, top = outline(component, masters, units)
    return (left + right) / 2, (bottom + top) / 2


def check_reach(spares, check):
    """Worst Manhattan distance from a core cell to the nearest spare of each kind."""
    design, masters, units = spares.design, spares.masters, spares.design.units
    targets = {kind: [] for kind in REACH_KINDS}
    for name, (_, kind, _) in spares.cells.items():
        if kind in targets:
            targets[kind].append((*centre(design.components[name], masters, units), name))
    cells = []
    for component in design.components.values():
        master = masters.get(component.master)
        if (component.name in spares.cells or master is None or not master.cell_class.startswith("CORE")
                or master.cell_class == "CORE SPACER"):
            continue
        if component.status not in ("PLACED", "FIXED"):
            check.fail(f"{component.name} is {component.status}, so its distance to the spares is unknown")
            continue
        cells.append((*centre(component, masters, units), component.name))
    rows = []
    for kind, points in targets.items():
        if not points:
            check.fail(f"no spare {kind} to reach the core cells from")
            continue
        worst = (-1.0, "", "")
        for x, y, cell in cells:
            distance, nearest = min((abs(x - spare_x) + abs(y - spare_y), spare) for spare_x, spare_y, spare in points)
            if distance > worst[0]:
                worst = (distance, cell, nearest)
        rows.append((kind, len(points), *worst))
        if worst[0] > REACH_UM:
            check.fail(f"{worst[1]} is {worst[0]:.1f} um from the nearest spare {kind}, {worst[2]}, "
                       f"more than {REACH_UM:.0f} um")
    print(f"\n{len(cells)} core cells, Manhattan distance between centres to the nearest spare of each kind")
    print(f"{'kind':<10} {'spares':>6} {'worst um':>9}  cell (nearest spare)")
    for kind, count, distance, cell, nearest in rows:
        print(f"{kind:<10} {count:6d} {distance:9.1f}  {cell} ({nearest})")


def print_groups(spares, clocks, used):
    design, masters, units = spares.design, spares.masters, spares.design.units
    print(f"{'group':<6} {'cells':>5} {'kinds':>5} {'centre x':>9} {'centre y':>9} {'box um':>24}  "
          f"{'used':>4}  flop clocks")
    for group in sorted(spares.groups):
        names = spares.groups[group]
        corners = [outline(design.components[name], masters, units) for name in names]
        left, bottom = min(box[0] for box in corners), min(box[1] for box in corners)
        right, top = max(box[2] for box in corners), max(box[3] for box in corners)
        kinds = len({spares.kind(name) for name in names})
        flops = ", ".join(clocks.get(name, "used" if name in used else "-")
                          for name in sorted(names) if spares.kind(name) == FLOP)
        print(f"{group:<6} {len(names):5d} {kinds:5d} {(left + right) / 2:9.1f} {(bottom + top) / 2:9.1f} "
              f"{right - left:11.1f} x {top - bottom:10.1f}  {sum(name in used for name in names):4d}  {flops}")


def compare_start(spares, start, check):
    """Every component of the start in place and unchanged, none added, so nothing below the metal moved."""
    design = spares.design
    added = sorted(set(design.components) - set(start.components))
    removed = sorted(set(start.components) - set(design.components))
    changed = sorted(name for name in set(design.components) & set(start.components)
                     if design.components[name].place() != start.components[name].place())
    for label, names in (("added", added), ("removed", removed), ("moved or changed", changed)):
        spare_names = [name for name in names if name.startswith("spare_")]
        if spare_names:
            check.fail(f"{len(spare_names)} spare cells {label} against {start.path}: {', '.join(spare_names[:10])}")
        others = [name for name in names if not name.startswith("spare_")]
        if others:
            check.fail(f"{len(others)} other components {label} against {start.path}: {', '.join(others[:10])}")


def report(check):
    shown = check.problems[:60]
    for problem in shown:
        print(f"FAIL spare_cells: {problem}")
    if len(check.problems) > len(shown):
        print(f"FAIL spare_cells: and {len(check.problems) - len(shown)} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, metavar="DEF", help="the final DEF to check")
    parser.add_argument("--stage", choices=("eco3", "eco4"), required=True,
                        help="eco3: the spares as placed; eco4: the spares after a metal-only ECO")
    parser.add_argument("--start", type=Path, help="eco4: the DEF the ECO was made on")
    parser.add_argument("--lef", type=Path, action="append", default=None,
                        help="LEF of the standard cells (the kit's by default), given again for more")
    args = parser.parse_args()
    if args.stage == "eco4" and args.start is None:
        parser.error("--stage eco4 needs --start")

    masters = {}
    for lef in args.lef or [KIT_LEF]:
        try:
            read_lef(lef, masters)
        except OSError as error:
            sys.exit(f"FAIL spare_cells: can't read {lef}: {error.strerror}")
    try:
        design = read_def(args.def_file)
        start = read_def(args.start) if args.stage == "eco4" else None
    except Unreadable as error:
        sys.exit(f"FAIL spare_cells: {error}")
    for name in sorted({component.master for component in design.components.values()} - set(masters)):
        if (MACRO_LEFS / f"{name}.lef").is_file():
            read_lef(MACRO_LEFS / f"{name}.lef", masters)
        else:
            sys.exit(f"FAIL spare_cells: no LEF for {name}, which {args.def_file} places")

    check = Check()
    spares = Spares(design, masters, check)
    check_groups(spares, check)
    check_pins(spares, check)

    if args.stage == "eco3":
        used = set()
        clocks = check_unused(spares, spares.cells, check)
    else:
        compare_start(spares, start, check)
        used = {name for name in spares.cells if is_used(spares, name)}
        clocks = check_unused(spares, set(spares.cells) - used, check)
    largest = check_ties(spares, check, used)

    print(f"spare_cells: {args.def_file}, {len(spares.cells)} spare cells in {len(spares.groups)} groups")
    print_groups(spares, clocks, used)
    clocked = sorted(name for name, clock in clocks.items() if clock != "tied low")
    print(f"\ntie nets: {len(spares.tie_nets)}, the largest drives {largest} pins (at most {TIE_FANOUT})")
    print(f"spare flops: {sum(clock == 'tied low' for clock in clocks.values())} with CLK tied low, "
          f"{len(clocked)} on clock nets{': ' if clocked else ''}{', '.join(clocked)}")

    if args.stage == "eco3":
        check_reach(spares, check)
    else:
        print(f"\n{len(used)} spare cells used by the ECO")
        for name in sorted(used):
            master = spares.master(name)
            pins = [f"{pin}={design.pin_net.get((name, pin), 'open')}"
                    for pin in master.signal_pins("INPUT") + master.signal_pins("OUTPUT")]
            print(f"  {name:<28} {' '.join(pins)}")
            for pin in master.signal_pins("INPUT"):
                if (name, pin) not in design.pin_net:
                    check.fail(f"{name} is used and its {pin} is floating")

    report(check)
    if check.problems:
        count = len(check.problems)
        sys.exit(f"FAIL spare_cells: {count} {'problem' if count == 1 else 'problems'} in {args.def_file}")
    what = f"{len(used)} used by the ECO, the rest" if args.stage == "eco4" else "every spare"
    print(f"pass spare_cells: {len(GROUPS)} groups of {sum(GROUP_CELLS.values())} cells in {args.def_file}, "
          f"{what} tied within its group and open")


if __name__ == "__main__":
    main()
