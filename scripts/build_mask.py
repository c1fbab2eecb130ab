#!/usr/bin/env python3
"""Sample memories read in each build pass, and a gate-level build mask checked against them."""

import argparse
import re
import sys
from pathlib import Path

from liberty_models import attribute, groups
from read_enable import MEMORIES, CheckError, Result, build_passes, pass_memories, pass_terms, read_states

ROOT = Path(__file__).resolve().parent.parent
INPUTS = {"state": 4, "base": 8}
OUTPUTS = [f"{memory}_mask" for memory in MEMORIES]


class NetlistError(Exception):
    pass


# Passes per memory

def read_counts(lanes):
    """Build passes whose terms read each memory, and the number of passes."""
    passes = build_passes(lanes)
    counts = {memory: sum(memory in pass_memories(build_pass, lanes) for build_pass in range(passes))
              for memory in MEMORIES}
    return counts, passes


def lane_label(lanes):
    return f"{lanes} lane" if lanes == 1 else f"{lanes} lanes"


def print_counts(lane_counts):
    columns = [(lane_label(lanes), *read_counts(lanes)) for lanes in lane_counts]
    width = max(9, *(len(label) + 1 for label, _, _ in columns))
    print("Build passes whose terms read each memory")
    print(f"{'memory':<8}" + "".join(f"{label:>{width}}" for label, _, _ in columns))
    for memory in MEMORIES:
        print(f"{memory.upper():<8}" + "".join(f"{counts[memory]:>{width}}" for _, counts, _ in columns))
    print(f"{'passes':<8}" + "".join(f"{passes:>{width}}" for _, _, passes in columns))


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'^*&+|()]))")


def parse_function(text):
    """A Liberty function as a tree of ("var", pin), ("const", bit), ("not", a) and ("and"/"or"/"xor", a, b)."""
    tokens = []
    position = 0
    while text[position:].strip():
        found = FUNCTION_TOKEN.match(text, position)
        if not found:
            raise NetlistError(f"function {text!r}: can't read {text[position:].strip()!r}")
        name, constant, symbol = found.groups()
        tokens.append(("var", name) if name else ("const", int(constant)) if constant else ("symbol", symbol))
        position = found.end()
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = both()
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            node = ("or", node, both())
        return node

    # Liberty writes AND as *, & or a plain space between factors.
    def both():
        node = exclusive()
        while peek() in (("symbol", "*"), ("symbol", "&")) or peek()[0] in ("var", "const") \
                or peek() in (("symbol", "("), ("symbol", "!")):
            if peek()[0] == "symbol" and peek()[1] in "*&":
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        kind, value = take()
        if (kind, value) == ("symbol", "!"):
            node = ("not", unary())
        elif (kind, value) == ("symbol", "("):
            node = either()
            if take() != ("symbol", ")"):
                raise NetlistError(f"function {text!r}: unbalanced parentheses")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            raise NetlistError(f"function {text!r}: unexpected {value or 'end'}")
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek()[0] != "end":
        raise NetlistError(f"function {text!r}: unexpected {peek()[1]}")
    return tree


def function_pins(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in tree[1:]))


def evaluate(tree, values, full):
    """Each value is a pair of bit masks over the vectors, (known 1, known 0); a vector in neither is X."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return (full, 0) if tree[1] else (0, full)
    if kind == "not":
        one, zero = evaluate(tree[1], values, full)
        return zero, one
    (one_a, zero_a), (one_b, zero_b) = evaluate(tree[1], values, full), evaluate(tree[2], values, full)
    if kind == "and":
        return one_a & one_b, zero_a | zero_b
    if kind == "or":
        return one_a | one_b, zero_a & zero_b
    return (one_a & zero_b) | (zero_a & one_b), (one_a & one_b) | (zero_a & zero_b)


class Liberty:
    """The cell groups of a Liberty file, each cut out when first used."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.starts = {found.group(1): found.start()
                       for found in re.finditer(r"\bcell\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{", self.text)}
        if not self.starts:
            raise NetlistError(f"{path}: no cells")

    def __contains__(self, cell):
        return cell in self.starts

    def __getitem__(self, cell):
        return next(groups(self.text[self.starts[cell]:], "cell"))[1]


def cell_model(name, body):
    """Input pins and output pins of a Liberty cell, each output with its raw function."""
    for _, test_cell in groups(body, "test_cell"):
        body = body.replace(test_cell, "")
    inputs, outputs = [], {}
    for pin, text in groups(body, "pin"):
        direction = attribute(text, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            if attribute(text, "three_state"):
                raise NetlistError(f"{name}: output {pin} is three-state")
            outputs[pin] = attribute(text, "function")
        else:
            raise NetlistError(f"{name}: pin {pin} has direction {direction}")
    return inputs, outputs


# Netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\\\S+)
  | (?P<symbol>[()\[\]:;,.={}])
""", re.X | re.S)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "always", "initial",
            "parameter", "localparam", "supply0", "supply1", "tri", "generate", "function", "task"}


def constant_bits(text):
    """A Verilog number as ("const", "0"/"1"/"x") bits, most significant first."""
    if "'" not in text:
        value = int(text)
        return [("const", bit) for bit in f"{value:032b}"]
    width, digits = text.split("'")
    digits = digits.lstrip("sS")
    radix, digits = digits[0].lower(), digits[1:].replace("_", "").lower().replace("?", "z")
    if radix == "d":
        pattern = "x" * 32 if set(digits) & set("xz") else f"{int(digits):032b}"
    else:
        size = {"b": 1, "o": 3, "h": 4}[radix]
        pattern = ""
        for digit in digits:
            pattern += digit * size if digit in "xz" else f"{int(digit, 16 if radix == 'h' else 8):0{size}b}"
    if width:
        fill = pattern[0] if pattern[0] in "xz" else "0"
        pattern = (fill * int(width) + pattern)[-int(width):]
    return [("const", "x" if bit in "xz" else bit) for bit in pattern]


class Netlist:
    def __init__(self, path):
        self.path = str(path)
        text = Path(path).read_text()
        self.lines = text.splitlines()
        self.tokens = self.tokenize(text)
        self.index = 0
        self.module = None
        self.ports = []
        self.declared = {}
        self.cells = []
        self.assigns = []
        self.parse()

    def tokenize(self, text):
        tokens = []
        position, line = 0, 1
        while position < len(text):
            found = NETLIST_TOKEN.match(text, position)
            if not found:
                self.unparsed(line)
            if found.lastgroup not in ("space", "comment"):
                value = found.group()
                if found.lastgroup == "name" and value.startswith("\\"):
                    value = value[1:]
                tokens.append((found.lastgroup, value, line))
            line += found.group().count("\n")
            position = found.end()
        return tokens

    def unparsed(self, line):
        shown = self.lines[line - 1].strip() if line <= len(self.lines) else ""
        raise NetlistError(f"{self.path}:{line}: unparsed line {shown!r}")

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends before endmodule")
        return self.tokens[self.index]

    def take(self, expected=None, kind=None):
        token = self.peek()
        if (expected is not None and token[1] != expected) or (kind is not None and token[0] != kind):
            self.unparsed(token[2])
        self.index += 1
        return token

    def number(self):
        return int(self.take(kind="number")[1])

    def identifier(self):
        token = self.take(kind="name")
        if token[1] in KEYWORDS:
            self.unparsed(token[2])
        return token[1]

    # statements

    def parse(self):
        if not self.tokens:
            raise NetlistError(f"{self.path}: no module")
        self.take("module")
        self.module = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.ports.append(self.identifier())
                if self.peek()[1] != ")":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "wire"):
                self.declaration()
            elif value == "assign":
                self.assign()
            elif kind == "name" and value not in KEYWORDS:
                self.instance()
            else:
                self.unparsed(line)
        if self.index < len(self.tokens):
            kind, value, line = self.tokens[self.index]
            if value == "module":
                raise NetlistError(f"{self.path}:{line}: a second module, the check takes one flat module")
            self.unparsed(line)

    def declaration(self):
        _, direction, line = self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.identifier()
            known = self.declared.get(name)
            if known and not (known[1] == width and "wire" in (direction, known[0])):
                raise NetlistError(f"{self.path}:{line}: {name} declared twice")
            if not known or known[0] == "wire":
                self.declared[name] = (direction, width)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits(self, name, line):
        if name not in self.declared:
            raise NetlistError(f"{self.path}:{line}: {name} is not declared")
        width = self.declared[name][1]
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            result = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                result += self.expression()
            self.take("}")
            return result
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        every = self.bits(name, line)
        if self.peek()[1] != "[":
            return every
        self.take("[")
        first = last = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
        self.take("]")
        step = -1 if first >= last else 1
        chosen = [(name, index) for index in range(first, last + step, step)]
        if any(bit not in every for bit in chosen):
            raise NetlistError(f"{self.path}:{line}: {name}[{first}:{last}] is outside its declaration")
        return chosen

    def assign(self):
        line = self.take("assign")[2]
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(source) != len(target) or any(bit[0] == "const" for bit in target):
            raise NetlistError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
        self.assigns += [(drive, bit, line) for drive, bit in zip(target, source)]

    def instance(self):
        line = self.peek()[2]
        cell = self.identifier()
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            net = None
            if self.peek()[1] != ")":
                net = self.expression()
                if len(net) != 1:
                    raise NetlistError(f"{self.path}:{line}: {name} pin {pin} connects {len(net)} bits")
                net = net[0]
            self.take(")")
            if pin in pins:
                raise NetlistError(f"{self.path}:{line}: {name} connects {pin} twice")
            pins[pin] = net
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells.append((cell, name, pins, line))


def bit_name(bit):
    if bit[0] == "const":
        return f"1'b{bit[1]}"
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# Evaluation

class Model:
    """A flat netlist of Liberty cells, evaluated for many input vectors at once."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        path = netlist.path

        # ports
        for name, width in INPUTS.items():
            if netlist.declared.get(name, (None,))[0] != "input" or name not in netlist.ports:
                raise NetlistError(f"{path}: no input port {name}")
            if netlist.declared[name][1] != (width - 1, 0):
                raise NetlistError(f"{path}: input {name} is not [{width - 1}:0]")
        for name in OUTPUTS:
            if netlist.declared.get(name, (None,))[0] != "output" or name not in netlist.ports:
                raise NetlistError(f"{path}: no output port {name}")
            if netlist.declared[name][1] is not None:
                raise NetlistError(f"{path}: output {name} is not one bit")
        for name in netlist.ports:
            if name not in INPUTS and name not in OUTPUTS:
                raise NetlistError(f"{path}: port {name} is not one of the mask's")
        for name, (direction, _) in netlist.declared.items():
            if direction != "wire" and name not in netlist.ports:
                raise NetlistError(f"{path}: {direction} {name} is not in the module's port list")

        # cells from the Liberty
        self.drivers = {bit: ("input",) for name in INPUTS for bit in netlist.bits(name, 0)}
        self.cells = []
        functions = {}
        for cell, name, pins, line in netlist.cells:
            if cell not in liberty:
                raise NetlistError(f"{path}:{line}: unknown cell {cell} ({name})")
            if cell not in functions:
                functions[cell] = cell_model(cell, liberty[cell])
            inputs, outputs = functions[cell]
            for pin in pins:
                if pin not in inputs and pin not in outputs:
                    raise NetlistError(f"{path}:{line}: {cell} has no pin {pin} ({name})")
            for pin in inputs:
                if pins.get(pin) is None:
                    raise NetlistError(f"{path}:{line}: input {pin} of {name} is not connected")
            trees = {}
            for pin, function in outputs.items():
                if pins.get(pin) is None:
                    continue
                if function is None:
                    raise NetlistError(f"{path}:{line}: {cell} output {pin} has no function in the Liberty")
                tree = parse_function(function)
                internal = function_pins(tree) - set(inputs)
                if internal:
                    raise NetlistError(f"{path}:{line}: {cell} output {pin} is {function!r}, "
                                       f"which reads {', '.join(sorted(internal))}, not an input pin")
                trees[pin] = tree
                self.drive(pins[pin], ("cell", len(self.cells), pin), line)
            self.cells.append((name, {pin: pins[pin] for pin in inputs}, trees))
        for target, source, line in netlist.assigns:
            self.drive(target, ("assign", source), line)
        self.order = self.sort()

    def drive(self, bit, driver, line):
        if bit[0] == "const":
            raise NetlistError(f"{self.netlist.path}:{line}: an output drives the constant {bit_name(bit)}")
        if bit in self.drivers:
            raise NetlistError(f"{self.netlist.path}:{line}: {bit_name(bit)} has more than one driver")
        self.drivers[bit] = driver

    def sources(self, bit):
        driver = self.drivers.get(bit)
        if driver is None or driver[0] == "input":
            return []
        if driver[0] == "assign":
            return [driver[1]]
        return list(self.cells[driver[1]][1].values())

    def sort(self):
        """Driven nets in an order that evaluates each after its sources."""
        order, state = [], {}
        for root in self.drivers:
            if root in state:
                continue
            stack = [(root, iter(self.sources(root)))]
            state[root] = "open"
            while stack:
                bit, pending = stack[-1]
                source = next(pending, None)
                if source is None:
                    stack.pop()
                    state[bit] = "done"
                    order.append(bit)
                elif source[0] == "const" or state.get(source) == "done":
                    continue
                elif state.get(source) == "open":
                    loop = [entry for entry, _ in stack[[entry for entry, _ in stack].index(source):]]
                    names = [self.cells[self.drivers[entry][1]][0] for entry in loop
                             if self.drivers[entry][0] == "cell"]
                    raise NetlistError(f"{self.netlist.path}: combinational loop through "
                                       f"{', '.join(names or [bit_name(entry) for entry in loop])}")
                else:
                    state[source] = "open"
                    stack.append((source, iter(self.sources(source))))
        return order

    def run(self, vectors):
        """Output values for (state, base) vectors, as (known 1, known 0) bit masks per output."""
        full = (1 << len(vectors)) - 1
        values = {}
        for name in INPUTS:
            for bit in self.netlist.bits(name, 0):
                one = sum(1 << number for number, vector in enumerate(vectors)
                          if vector[list(INPUTS).index(name)] >> bit[1] & 1)
                values[bit] = (one, full & ~one)

        def value(bit):
            if bit[0] == "const":
                return {"0": (0, full), "1": (full, 0)}.get(bit[1], (0, 0))
            return values.get(bit, (0, 0))

        for bit in self.order:
            driver = self.drivers.get(bit, ("undriven",))
            if driver[0] == "assign":
                values[bit] = value(driver[1])
            elif driver[0] == "cell":
                _, inputs, trees = self.cells[driver[1]]
                values[bit] = evaluate(trees[driver[2]], {pin: value(net) for pin, net in inputs.items()}, full)
        return {name: value((name, None)) for name in OUTPUTS}


# Check

def describe_pass(build_pass, lanes):
    terms = pass_terms(build_pass, lanes)
    if len(terms) == 1:
        listed = f"term {terms[0]}"
    elif len(terms) == 2:
        listed = f"terms {terms[0]}, {terms[1]}"
    else:
        listed = f"terms {terms[0]} to {terms[-1]}"
    return f"pass {build_pass} ({listed})"


def check(model, lanes, build):
    result = Result()
    passes = build_passes(lanes)
    others = [state for state in range(16) if state != build]
    vectors = [(build, build_pass * lanes) for build_pass in range(passes)]
    vectors += [(state, base) for state in others for base in range(256)]
    outputs = model.run(vectors)

    def level(name, number):
        one, zero = outputs[name]
        return "1" if one >> number & 1 else "0" if zero >> number & 1 else "x"

    # build passes
    for memory, name in zip(MEMORIES, OUTPUTS):
        levels = [level(name, build_pass) for build_pass in range(passes)]
        read = [memory in pass_memories(build_pass, lanes) for build_pass in range(passes)]
        off = [p for p in range(passes) if read[p] and levels[p] == "0"]
        on = [p for p in range(passes) if not read[p] and levels[p] == "1"]
        unknown = [p for p in range(passes) if levels[p] == "x"]
        message = f"{memory}: on in {levels.count('1')} of {passes} passes, the terms read it in {sum(read)}"
        for found, text in ((off, "off in {} passes whose terms read it"),
                            (on, "on in {} passes whose terms don't read it"),
                            (unknown, "X in {} passes")):
            if found:
                message += f", {text.format(len(found))}, first {describe_pass(found[0], lanes)}"
        result.check(not (off or on or unknown), message)

    # every other state
    wrong = []
    for name in OUTPUTS:
        cases = [vectors[number] for number in range(passes, len(vectors)) if level(name, number) != "1"]
        if cases:
            state, base = cases[0]
            wrong.append(f"{name} not 1 in {len(cases)}, first state {state} base {base} "
                         f"({level(name, vectors.index((state, base)))})")
    result.check(not wrong, f"other states: every mask 1 in the {len(others)} states besides BUILD at each of "
                 f"the 256 bases" + (", " + ", ".join(wrong) if wrong else ""))
    return result


def run_check(args):
    try:
        names = read_states(args.states)
        build = names.index("BUILD")
        if build >= 16:
            raise CheckError(f"{args.states}: BUILD is state {build}, beyond the four-bit state input")
        netlist = Netlist(args.netlist)
        model = Model(netlist, Liberty(args.liberty))
    except (CheckError, NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"{args.netlist}: module {netlist.module}, {len(netlist.cells)} cells, at {lane_label(args.lanes)} "
          f"against {build_passes(args.lanes)} build passes with base = {args.lanes} x pass in BUILD (state {build})")
    result = check(model, args.lanes, build)
    print(f"{result.passed} passed, {result.failed} failed")
    return 0 if result.failed == 0 and result.passed > 0 else 1


def lane_count(text):
    lanes = int(text)
    if not 1 <= lanes <= 152:
        raise argparse.ArgumentTypeError(f"{lanes} lanes, expected 1 to 152")
    return lanes


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("passes", help="count the build passes that read each memory")
    table.add_argument("--lanes", type=lane_count, nargs="+", required=True)
    netlist = commands.add_parser("check", help="check a mask netlist against the build passes")
    netlist.add_argument("netlist")
    netlist.add_argument("--lanes", type=lane_count, required=True)
    netlist.add_argument("--liberty", required=True, help="cell functions, any corner")
    netlist.add_argument("--states", default=str(ROOT / "rtl" / "dpd_ctrl.sv"),
                         help="the sequencer, for the value of BUILD")
    args = parser.parse_args(argv)

    if args.command == "passes":
        print_counts(args.lanes)
        return 0
    return run_check(args)


if __name__ == "__main__":
    sys.exit(main())
