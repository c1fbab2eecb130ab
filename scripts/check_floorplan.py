#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

from spare_flops import plain as unescaped, read_not_scanned, sort_off_chain, unused_problems

BASIS_ROW = ["u_mem_b1", "u_mem_b3", "u_mem_b5", "u_mem_b7"]
SIDE_HALO = 5.0
PIN_HALO = 20.0
ROW_GAP = 10.0
MAX_UTILIZATION = 60.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAIN_CLOCKS = {k: "clk" for k in range(7)} | {7: "ring_clk"}
PASS_THROUGH = {"A": ("X", "Y")}
EDGE_TOLERANCE = 1.0
TIES = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
TREE_CELL = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def need(path):
    if not os.path.isfile(path):
        print(f"FAIL missing {path}")
        sys.exit(1)
    return path


# LEF: sizes and pin directions

def read_lef(path, masters):
    name = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "pins": {}}
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            masters[name]["pins"][pin] = words[1]
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = pin = None


# DEF: outline, rows, parts, pins, blockages, nets

def read_def(path):
    text = open(path).read()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {},
              "special_layers": set()}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA (.*?);", text).group(1)
    design["die"] = [(int(x) / scale, int(y) / scale)
                     for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match[2]), int(match[3]), int(match[4]), int(match[6])
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            design["components"][found[1]] = (found[2], int(found[3]) / scale, int(found[4]) / scale, found[5])
    for entry in section("PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if name and place and not re.search(r"USE\s+(POWER|GROUND)", entry):
            design["pins"][name[1]] = (int(place[1]) / scale, int(place[2]) / scale, layer[1] if layer else "")
    for found in re.finditer(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section("BLOCKAGES")):
        design["blockages"].append(tuple(int(v) / scale for v in found.groups()))
    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    for entry in section("NETS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        design["nets"][name[1]] = {
            "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]),
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry)),
        }
    return design


def box(masters, component):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


# Checks

def check_outline(design):
    die = design["die"]
    xs, ys = sorted({x for x, _ in die}), sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        fail(f"die is not an L: {die}")
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    if (xs[2], ys[2]) in die:
        fail("the die's northeast corner is not notched")
    notch = (xs[1], ys[1])
    print(f"die {width:.2f} x {height:.2f} um, notch {xs[2] - xs[1]:.2f} x {ys[2] - ys[1]:.2f} um, "
          f"west arm {xs[1] - xs[0]:.2f} um, south arm {ys[1] - ys[0]:.2f} um")
    return notch


def check_utilization(design, masters):
    die = design["die"]
    left = min(x for x, _, _ in design["rows"])
    bottom = min(y for _, y, _ in design["rows"])
    right = max(end for _, _, end in design["rows"])
    top = max(y for _, y, _ in design["rows"]) + masters_row_height(design)
    inset_x, inset_y = left - min(x for x, _ in die), bottom - min(y for _, y in die)
    xs, ys = sorted({x for x, _ in die}), sorted({y for _, y in die})
    core = [(left, bottom), (right, bottom), (right, ys[1] - inset_y), (xs[1] - inset_x, ys[1] - inset_y),
            (xs[1] - inset_x, top), (left, top)]
    core_area = polygon_area(core)
    cells = macros = 0.0
    for master, *_ in design["components"].values():
        width, height = masters[master]["size"]
        if master.startswith("RM_"):
            macros += width * height
        elif "fill" not in master and "decap" not in master:
            cells += width * height
    utilization = 100 * (cells + macros) / core_area
    print(f"core {core_area:.0f} um2 (L), cells {cells:.0f} um2, SRAMs {macros:.0f} um2, "
          f"utilization {utilization:.1f}%")
    if utilization > MAX_UTILIZATION:
        fail(f"utilization {utilization:.1f}% over {MAX_UTILIZATION}%")
    return bottom, right, ys[1] - inset_y, top


def masters_row_height(design):
    ys = sorted({y for _, y, _ in design["rows"]})
    return min(b - a for a, b in zip(ys, ys[1:]))


def find_sram(design, name):
    found = [c for c, v in design["components"].items()
             if v[0].startswith("RM_") and re.search(rf"(^|\.){name}(\.|$)", c)]
    if len(found) != 1:
        fail(f"{len(found)} SRAMs match {name}")
        return None
    return found[0]


def check_macros(design, masters, notch, core):
    bottom, right, notch_floor, top = core
    srams = {name: find_sram(design, name) for name in BASIS_ROW + ["u_mem_tx", "u_mem_mat"]}
    if None in srams.values():
        return {}
    boxes = {name: box(masters, design["components"][inst]) for name, inst in srams.items()}
    orients = {name: design["components"][inst][3] for name, inst in srams.items()}
    for name in BASIS_ROW:
        if orients[name] != "FS":
            fail(f"{name} is {orients[name]}, not mirrored (FS) with its pins north")
        if abs(boxes[name][1] - bottom) > 0.01:
            fail(f"{name} is not flush with the core's south edge")
    for west, east in zip(BASIS_ROW, BASIS_ROW[1:]):
        gap = boxes[east][0] - boxes[west][2]
        if abs(gap - ROW_GAP) > 0.5:
            fail(f"gap {west} to {east} is {gap:.2f} um, not {ROW_GAP}")
    for name in ("u_mem_tx", "u_mem_mat"):
        if orients[name] != "N":
            fail(f"{name} is {orients[name]}, not N with its pins south")
    tx = boxes["u_mem_tx"]
    if tx[0] < notch[0] or abs(tx[3] - notch_floor) > 0.01:
        fail("u_mem_tx is not under the notch, against its floor")
    mat = boxes["u_mem_mat"]
    if mat[2] > notch[0] or abs(mat[3] - top) > 0.01:
        fail("u_mem_mat is not on the west arm's north edge")
    print("SRAMs: " + ", ".join(f"{n} {orients[n]} at ({boxes[n][0]:.2f}, {boxes[n][1]:.2f})" for n in boxes))
    return boxes, orients


def check_keepouts(design, masters, boxes, orients):
    zones, rows_clear = [], []
    for name, (x0, y0, x1, y1) in boxes.items():
        north = orients[name] == "FS"
        zones.append((name, (x0 - SIDE_HALO, y0 - (SIDE_HALO if north else PIN_HALO),
                             x1 + SIDE_HALO, y1 + (PIN_HALO if north else SIDE_HALO))))
        rows_clear.append((name, (x0 - SIDE_HALO, y0 - SIDE_HALO, x1 + SIDE_HALO, y1 + SIDE_HALO)))
        pin_band = (x0, y1, x1, y1 + PIN_HALO) if north else (x0, y0 - PIN_HALO, x1, y0)
        if not any(b[0] <= pin_band[0] and b[2] >= pin_band[2] and b[1] <= pin_band[1] + 0.01
                   and b[3] >= pin_band[3] - 0.01 for b in design["blockages"]):
            fail(f"{name} has no placement blockage over its pin edge")
    height = masters_row_height(design)
    for x, y, end in design["rows"]:
        for name, zone in rows_clear:
            if overlap((x, y, end, y + height), zone):
                fail(f"a row at ({x:.2f}, {y:.2f}) enters the keep-out of {name}")
    intruders = defaultdict(int)
    for component in design["components"].values():
        if component[0].startswith("RM_"):
            continue
        cell = box(masters, component)
        for name, zone in zones:
            if overlap(cell, zone):
                intruders[name] += 1
    for name, count in intruders.items():
        fail(f"{count} cells inside the keep-out of {name}")


def check_pins(design, notch, boxes):
    pins = design["pins"]
    die = design["die"]
    width = max(x for x, _ in die)

    def on(port, edge):
        x, y, _ = pins[port]
        return {
            "west": x <= EDGE_TOLERANCE,
            "south": y <= EDGE_TOLERANCE,
            "notch floor": abs(y - notch[1]) <= EDGE_TOLERANCE and notch[0] < x < width,
            "notch wall": abs(x - notch[0]) <= EDGE_TOLERANCE and y > notch[1],
        }[edge]

    sides = [
        (r"tx_", "notch floor"), (r"coef_", "notch wall"), (r"fb_", "south"),
        (r"ring_|scan_|test_mode|clk$|rst_n$", "west"),
    ]
    for port in sorted(pins):
        edge = next((e for pattern, e in sides if re.match(pattern, port)), None)
        if edge is None:
            fail(f"port {port} belongs to no interface")
        elif not on(port, edge):
            fail(f"port {port} at {pins[port][:2]} is not on the {edge}")
        elif pins[port][2] not in SIGNAL_LAYERS:
            fail(f"port {port} is on {pins[port][2]}")
    missing = {"clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "test_mode"} - set(pins)
    if missing:
        fail(f"ports not placed: {sorted(missing)}")
    if "clk" in pins and pins["clk"][1] > notch[1]:
        fail("clk is above the south arm")
    if boxes:
        if any(pins[p][0] > boxes["u_mem_b1"][0] for p in pins if p.startswith("fb_")):
            fail("feedback pins reach under the basis row")
        if any(pins[p][0] > boxes["u_mem_tx"][0] for p in pins if p.startswith("tx_")):
            fail("transmit pins reach over TX")
    for bus, axis in (("fb_tdata", 0), ("tx_tdata", 0), ("coef_tdata", 1), ("ring_in_data", 1),
                      ("ring_out_data", 1), ("scan_in", 1), ("scan_out", 1)):
        places = [pins.get(f"{bus}[{i}]") for i in range(32)]
        places = [p[axis] for p in places if p]
        if places != sorted(places):
            fail(f"{bus} bits are out of order along their edge")
    print(f"pins: {len(pins)} placed by interface")


def check_layers(design, flow):
    settings = "".join(open(os.path.join(flow, f)).read() for f in sorted(os.listdir(flow)) if f.endswith(".tcl"))
    ranges = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", settings)
    if not ranges:
        fail("the flow sets no signal routing layers")
    for low, high in ranges:
        if low not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
            fail(f"signal layers {low}-{high}, not within Metal1 to Metal5")
    if "TopMetal2" in design["special_layers"]:
        fail("the supply grid uses TopMetal2")
    if "TopMetal1" not in design["special_layers"]:
        fail("the supply grid has no TopMetal1 straps")
    for name, net in design["nets"].items():
        above = net["layers"] - set(SIGNAL_LAYERS)
        if above:
            fail(f"net {name} is routed on {sorted(above)}")
    print(f"layers: signals {ranges[0][0]}-{ranges[0][1]}, grid on {sorted(design['special_layers'])}")


def check_scan(design, masters, listed):
    drivers, loads = {}, defaultdict(list)
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            direction = masters[design["components"][inst][0]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))
    net_of = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
    port_net = {pin: name for name, net in design["nets"].items() for inst, pin in net["pins"] if inst == "PIN"}

    def master(inst):
        return design["components"][inst][0]

    # Repair may put buffers or pairs of inverters into a chain, so both are
    # followed, and an odd number of inversions counts as a fault.
    def forward(net, depth=0, inverted=False):
        yield net, inverted
        for inst, pin in loads.get(net, []):
            cell = master(inst)
            if pin != "A" or depth > 32:
                continue
            if re.match(r"sg13g2_(buf|dlygate)", cell) and net_of.get((inst, "X")):
                yield from forward(net_of[(inst, "X")], depth + 1, inverted)
            elif re.match(r"sg13g2_inv", cell) and net_of.get((inst, "Y")):
                yield from forward(net_of[(inst, "Y")], depth + 1, not inverted)

    def scan_loads(net):
        return [(inst, inverted) for reached, inverted in forward(net)
                for inst, pin in loads.get(reached, []) if pin == "SCD"]

    def reaches_port(net, port):
        return any(port_net.get(port) == reached and not inverted for reached, inverted in forward(net))

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for i, pin in design["nets"][net]["pins"] if i == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            cell, _ = drivers[net]
            net = net_of.get((cell, "CLK")) or net_of.get((cell, "A"))
        return None

    def on_clock_tree(net):
        for _ in range(64):
            if any(inst == "PIN" and pin in CHAIN_CLOCKS.values() for inst, pin in design["nets"][net]["pins"]):
                return True
            cell, _ = drivers.get(net, (None, None))
            if cell is None or not TREE_CELL.match(master(cell)):
                return False
            net = net_of.get((cell, "CLK")) or net_of.get((cell, "A"))
            if net is None:
                return False
        return False

    def spare_problems(flop):
        def connection(pin):
            net = net_of.get((flop, pin))
            if net is None:
                return "floating", None
            driver = drivers.get(net)
            if driver and master(driver[0]) in TIES:
                return TIES[master(driver[0])], net
            if on_clock_tree(net):
                return "clock", net
            return "signal", net

        q = net_of.get((flop, "Q"))
        return unused_problems(connection, q is None or design["nets"][q]["pins"] == [(flop, "Q")])

    flops = {c for c, v in design["components"].items() if v[0].startswith("sg13g2_sdf")}
    plain = [c for c, v in design["components"].items() if re.match(r"sg13g2_df", v[0])]
    if plain:
        fail(f"{len(plain)} flops without scan, such as {plain[0]}")
    stitched, lengths = set(), {}
    for k, clock in CHAIN_CLOCKS.items():
        port = f"scan_in[{k}]"
        if port not in port_net:
            fail(f"{port} drives nothing")
            continue
        chain, net = [], port_net[port]
        while True:
            following = scan_loads(net)
            if len(following) != 1:
                break
            flop, inverted = following[0]
            if inverted:
                fail(f"chain {k} inverts on its way into {flop}")
            if flop in stitched or flop in chain:
                fail(f"chain {k} meets {flop} twice")
                break
            chain.append(flop)
            net = net_of.get((flop, "Q"))
        if not chain:
            fail(f"chain {k} is empty")
            continue
        if not reaches_port(net, f"scan_out[{k}]"):
            fail(f"chain {k} ends on {chain[-1]}, which does not reach scan_out[{k}]")
        if re.search(r"(^|\.)meta(\$|\[|$)", chain[-1].replace("\\", "")):
            fail(f"chain {k} ends on a synchronizer's first stage, {chain[-1]}")
        domains = {clock_of(f) for f in chain}
        if domains != {clock}:
            fail(f"chain {k} is clocked by {sorted(map(str, domains))}, not {clock} alone")
        stitched.update(chain)
        lengths[k] = len(chain)

    # Flops off the chains
    allowed, unused, spares, others = sort_off_chain(flops - stitched, listed, spare_problems)
    for flop, problems in spares.items():
        fail(f"spare flop {flop} is on no chain and not tied as unused: {', '.join(problems)}")
    if others:
        fail(f"{len(others)} scan flops on no chain and not listed as not scanned, such as {' '.join(others[:5])}")
    for flop in sorted(stitched):
        if unescaped(flop) in listed:
            fail(f"{flop} is listed as not scanned but is on a chain")
    clk_lengths = [lengths[k] for k in lengths if CHAIN_CLOCKS[k] == "clk"]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        fail(f"clk chains are unbalanced: {clk_lengths}")
    print(f"scan: {len(lengths)} chains, lengths {[lengths[k] for k in sorted(lengths)]}, "
          f"unused spare flops off them: {len(unused)}, listed as not scanned: {len(allowed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/flow/3_place/wheatear_dpd.def")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--not-scanned", help="list of flops that may stay off the chains, each with its reason")
    args = parser.parse_args()
    listed = read_not_scanned(args.not_scanned)

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = {}
    for lef in (os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                os.path.join(srams, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
                os.path.join(srams, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")):
        read_lef(need(lef), masters)
    need(os.path.join(args.flow, "floorplan.tcl"))
    design = read_def(need(args.def_file))
    unknown = {v[0] for v in design["components"].values()} - set(masters)
    if unknown:
        fail(f"cells without a LEF view: {sorted(unknown)}")
        return 1

    notch = check_outline(design)
    if notch:
        core = check_utilization(design, masters)
        found = check_macros(design, masters, notch, core)
        boxes, orients = found if found else ({}, {})
        if boxes:
            check_keepouts(design, masters, boxes, orients)
        check_pins(design, notch, boxes)
    check_layers(design, args.flow)
    check_scan(design, masters, listed)

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
