#!/usr/bin/env python3
"""Zero-delay Verilog models of the kit cells that a netlist uses, from Liberty."""

import argparse
import re
import sys


def groups(text, kind):
    """Yield (name, body) for each top-level group `kind (name) { ... }` in text."""
    end = 0
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % kind, text):
        if match.start() < end:
            continue
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        end = index
        yield match.group(1).strip(), text[match.end():index - 1]


def attribute(body, name):
    found = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, body)
    return found.group(1).strip() if found else None


def expression(function):
    return function.replace("*", " & ").replace("+", " | ").replace("!", "~")


def edge(signal):
    """Liberty's "CLK" or "!RESET_B" as an event and a condition."""
    name = signal.lstrip("!")
    low = signal.startswith("!")
    return ("negedge " if low else "posedge ") + name, ("~" if low else "") + name


def model(cell, body, q_delay):
    # A scan flop's test_cell holds a second, non-scan view of the same flop
    for _, test_cell in groups(body, "test_cell"):
        body = body.replace(test_cell, "")
    pins = {name: (attribute(pin, "direction"), attribute(pin, "function"))
            for name, pin in groups(body, "pin")}
    ports = [f"input {name}" for name, (direction, _) in pins.items() if direction == "input"]
    ports += [f"output {name}" for name, (direction, _) in pins.items() if direction == "output"]
    lines = [f"module {cell} ({', '.join(ports)});"]

    # Clock gates carry a statetable, which the converter does not read, so
    # they are written from their gating type.
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            sys.exit(f"{cell}: clock gate type {gating} has no model")
        role = {attr: name for name, pin in groups(body, "pin")
                for attr in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                             "clock_gate_test_pin", "clock_gate_out_pin")
                if attribute(pin, attr) == "true"}
        clock, enable = role["clock_gate_clock_pin"], role["clock_gate_enable_pin"]
        test = role.get("clock_gate_test_pin")
        lines += ["  reg enabled;",
                  f"  always_latch if (!{clock}) enabled = {enable}{f' | {test}' if test else ''};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enabled;",
                  "endmodule"]
        return "\n".join(lines)

    states = set()
    for names, ff in groups(body, "ff"):
        state, inverse = [name.strip() for name in names.split(",")]
        states |= {state, inverse}
        clock_event, _ = edge(attribute(ff, "clocked_on"))
        events, branches = [clock_event], []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if attribute(ff, kind):
                event, condition = edge(attribute(ff, kind))
                events.append(event)
                branches.append(f"if ({condition}) {state} <= {value}; else ")
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  always @({' or '.join(events)}) {''.join(branches)}"
                  f"{state} <= {expression(attribute(ff, 'next_state'))};"]
    if list(groups(body, "latch")) or list(groups(body, "statetable")):
        sys.exit(f"{cell}: latches have no model")

    for name, (direction, function) in pins.items():
        if direction != "output":
            continue
        if function is None:
            sys.exit(f"{cell}: output {name} has no function")
        # A flop output gets a small delay, so that a flop behind a clock buffer
        # or gate still samples the old value of the flop before it.
        delay = f"#{q_delay} " if function in states else ""
        lines.append(f"  assign {delay}{name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--q-delay", default="0.1", help="flop output delay in the time unit")
    args = parser.parse_args()

    used = set()
    for path in args.netlists:
        used |= set(re.findall(r"^\s*(sg13g2_\w+)\s", open(path).read(), re.M))
    cells = dict(groups(open(args.liberty).read(), "cell"))
    missing = sorted(used - cells.keys())
    if missing:
        sys.exit(f"cells not in {args.liberty}: {' '.join(missing)}")
    with open(args.output, "w") as handle:
        for cell in sorted(used):
            handle.write(model(cell, cells[cell], args.q_delay) + "\n\n")
    print(f"{len(used)} cell models written to {args.output}")


if __name__ == "__main__":
    main()
