#!/usr/bin/env python3
"""Sample memory enables of a design under test against the released design's, masked by the term of each build pass."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MEMORIES = ("tx", "b1", "b3", "b5", "b7")
SIGNALS = ("men", "ren", "wen")
TERMS = 152
MATRIX_TERMS = 136
TARGET = 16
PASS_LENGTH = 512
# cycles left unjudged from power-up, as the testbench leaves its outputs
POWER_UP_CYCLES = 4

HEADER = "# read_enable trace: cycle men ren wen state pass ports"
LINE = re.compile(r"^(\d+) ([01xz]{5}) ([01xz]{5}) ([01xz]{5}) ([01xz]{4}) ([01xz]{8}) ([01xz]{5})$")
END = re.compile(r"^# end (\d+) cycles$")
UPDATE = re.compile(r"^BENCH UPDATE (\S+) LAG (\d+) SINGULAR ([01]) COEF( none|( [0-9a-f]{8})+)$")
SUMMARY = re.compile(r"^BENCH (\S+): (\S+), LAG (\d+), BUILD_CYCLES (\d+), (\d+) cycles from START to the last beat$")


class CheckError(Exception):
    pass


# Terms and masks

def term_selects(term):
    """The two selects of a build term: (i, j) of the upper triangle, or (order x 4 + tap, target)."""
    if not 0 <= term < TERMS:
        raise ValueError(f"term {term} out of range")
    if term >= MATRIX_TERMS:
        return term - MATRIX_TERMS, TARGET
    row = max(i for i in range(16) if term >= 16 * i - i * (i - 1) // 2)
    start = 16 * row - row * (row - 1) // 2
    return row, term - start + row


def select_memory(select):
    if select == TARGET:
        return "tx"
    return ("b1", "b3", "b5", "b7")[select // 4]


def pass_terms(build_pass, lanes=1):
    return [build_pass * lanes + lane for lane in range(lanes) if build_pass * lanes + lane < TERMS]


def pass_memories(build_pass, lanes=1):
    """The memories that the terms of a build pass read."""
    return {select_memory(select) for term in pass_terms(build_pass, lanes) for select in term_selects(term)}


def build_passes(lanes=1):
    return (TERMS + lanes - 1) // lanes


# Inputs

def read_states(path):
    """The sequencer's state names in enum order."""
    text = Path(path).read_text()
    found = re.search(r"typedef\s+enum\s+logic\s*\[\d+:0\]\s*\{([^}]*)\}\s*state_t\s*;", text)
    if not found:
        raise CheckError(f"{path}: no state_t enum")
    names = [name.strip() for name in found.group(1).split(",")]
    if any("=" in name or not re.fullmatch(r"[A-Z_]+", name) for name in names):
        raise CheckError(f"{path}: state_t has a name or value this check can't read")
    for name in ("IDLE", "OPEN", "ALIGN", "ALIGN_TAIL", "BASIS", "BASIS_TAIL", "BUILD"):
        if name not in names:
            raise CheckError(f"{path}: state_t has no {name}")
    return names


def read_trace(path):
    """Cycles of a trace as tuples (men, ren, wen, state, pass, ports), each a string of 0, 1, x and z."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise CheckError(f"{path}: not a read_enable trace")
    cycles = []
    ended = None
    for number, line in enumerate(lines[1:], start=2):
        if ended is not None:
            raise CheckError(f"{path}:{number}: line after the end: {line!r}")
        found = LINE.match(line)
        if found:
            if int(found.group(1)) != len(cycles) + 1:
                raise CheckError(f"{path}:{number}: cycle {found.group(1)}, expected {len(cycles) + 1}")
            cycles.append(found.groups()[1:])
            continue
        found = END.match(line)
        if found:
            ended = int(found.group(1))
            continue
        raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if ended is None:
        raise CheckError(f"{path}: no end line, the run stopped early")
    if ended != len(cycles):
        raise CheckError(f"{path}: end line counts {ended} cycles, the trace holds {len(cycles)}")
    return cycles


def read_log(path):
    """The bench's update lines, per-update summaries and failures."""
    updates, summaries, failures = [], [], []
    verdict = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("BENCH FAIL"):
            failures.append(line)
        if line == "BENCH PASS":
            verdict = True
        if line.startswith("BENCH UPDATE "):
            found = UPDATE.match(line)
            if not found:
                raise CheckError(f"{path}: unparsed update line {line!r}")
            updates.append((line, found.group(1), int(found.group(2))))
        elif SUMMARY.match(line):
            summaries.append(line)
    return {"updates": updates, "summaries": summaries, "failures": failures, "passed": verdict and not failures}


# Checks

def known(value):
    return all(bit in "01" for bit in value)


def bits(value):
    return dict(zip(MEMORIES, value))


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
            print(f"PASS {message}")
        else:
            self.failed += 1
            print(f"FAIL {message}")
        return ok


def phase_of(state_name):
    if state_name in ("ALIGN", "ALIGN_TAIL"):
        return "align"
    if state_name in ("BASIS", "BASIS_TAIL"):
        return "basis"
    if state_name == "BUILD":
        return "build"
    return "other"


def compare(released, released_log, dut, dut_log, states, lanes=1, label="design under test", counts=None,
            exits=(0, 0)):
    result = Result()
    rel_updates, rel_summaries = released_log["updates"], released_log["summaries"]
    dut_updates, dut_summaries = dut_log["updates"], dut_log["summaries"]

    # the runs themselves
    for name, log, code in (("released", released_log, exits[0]), ("under test", dut_log, exits[1])):
        first = log["failures"][0] if log["failures"] else "no BENCH PASS"
        result.check(log["passed"] and code == 0, f"run: the {name} run exited {code}"
                     + (" with BENCH PASS" if log["passed"] else f", {first}"))
    build = states.index("BUILD")
    passes = build_passes(lanes)

    # alignment of the two runs
    result.check(len(released) == len(dut), f"align: {len(dut)} cycles under test, {len(released)} released")
    if len(released) < passes * PASS_LENGTH:
        result.check(False, f"align: {len(released)} cycles are too few for one build")
        return result
    result.check(
        [line for line, _, _ in rel_updates] == [line for line, _, _ in dut_updates] and rel_summaries == dut_summaries,
        f"align: the bench's {len(dut_updates)} update lines and {len(dut_summaries)} summaries agree")
    length = min(len(released), len(dut))
    port_differ = [n for n in range(length) if known(released[n][5]) and dut[n][5] != released[n][5]]
    result.check(not port_differ, "align: port handshakes agree in every cycle"
                 + (f", first differs at cycle {port_differ[0] + 1} of {len(port_differ)}" if port_differ else ""))

    unknown = [n for n in range(POWER_UP_CYCLES, length)
               if not all(known(field) for field in released[n][:5] + dut[n][:5])]
    result.check(not unknown, f"align: enables, state and pass known from cycle {POWER_UP_CYCLES + 1} on"
                 + (f", first unknown at cycle {unknown[0] + 1} of {len(unknown)}" if unknown else ""))
    if unknown:
        return result
    sequencer_differ = [n for n in range(POWER_UP_CYCLES, length) if released[n][3:5] != dut[n][3:5]]
    result.check(not sequencer_differ, "align: sequencer state and pass agree in every cycle"
                 + (f", first differs at cycle {sequencer_differ[0] + 1} of {len(sequencer_differ)}"
                    if sequencer_differ else ""))

    # updates and build passes from the released run
    updates = []
    previous = None
    for n in range(POWER_UP_CYCLES, length):
        state = int(released[n][3], 2)
        if state >= len(states):
            result.check(False, f"state: cycle {n + 1} has state {state}, which state_t does not name")
            return result
        name = states[state]
        if name == "OPEN" and previous != "OPEN":
            updates.append({"passes": {}, "order": [], "cycles": Counter()})
        if updates:
            update = updates[-1]
            phase = phase_of(name)
            men, ren = bits(released[n][0]), bits(released[n][1])
            dut_men, dut_ren = bits(dut[n][0]), bits(dut[n][1])
            for memory in MEMORIES:
                update["cycles"][("released", phase, memory)] += men[memory] == "1" and ren[memory] == "1"
                update["cycles"][("dut", phase, memory)] += dut_men[memory] == "1" and dut_ren[memory] == "1"
            if state == build:
                build_pass = int(released[n][4], 2)
                if not update["order"] or update["order"][-1] != build_pass:
                    update["order"].append(build_pass)
                update["passes"].setdefault(build_pass, []).append(n)
        elif name == "BUILD":
            result.check(False, f"state: build at cycle {n + 1} before any update opened")
            return result
        previous = name

    completed = [update for update in updates if update["order"]]
    if not result.check(completed, f"build: {len(completed)} updates with a build phase"):
        return result
    result.check(len(completed) == len(rel_updates),
                 f"build: {len(completed)} build phases for the bench's {len(rel_updates)} completed updates")
    for number, update in enumerate(completed):
        order = update["order"]
        lengths = {len(cycles) for cycles in update["passes"].values()}
        result.check(order == list(range(passes)) and lengths == {PASS_LENGTH},
                     f"build: update {number + 1} runs passes 0 to {passes - 1} in order, {PASS_LENGTH} cycles each"
                     + ("" if order == list(range(passes)) else f" (saw {len(order)} runs of passes)"))

    # every cycle: the enable under test is the released one ANDed with the mask
    mask = ["11111"] * length
    for update in completed:
        for build_pass, cycles in update["passes"].items():
            read = pass_memories(build_pass, lanes) if build_pass < passes else set()
            pass_mask = "".join("1" if memory in read else "0" for memory in MEMORIES)
            for n in cycles:
                mask[n] = pass_mask
    for column, signal in enumerate(SIGNALS):
        for index, memory in enumerate(MEMORIES):
            wrong = [n for n in range(POWER_UP_CYCLES, length)
                     if dut[n][column][index] != ("1" if released[n][column][index] == "1" and mask[n][index] == "1"
                                                  else "0")]
            detail = ""
            if wrong:
                n = wrong[0]
                detail = (f", {len(wrong)} cycles differ, first at cycle {n + 1} "
                          f"({states[int(released[n][3], 2)]} pass {int(released[n][4], 2)}: "
                          f"{dut[n][column][index]} under test, released {released[n][column][index]}, "
                          f"mask {mask[n][index]})")
            result.check(not wrong, f"cycle: {memory} {signal.upper()} equals the released one ANDed with the mask"
                         + detail)

    # every build pass: the released count where the term reads the memory, none where it does not
    for number, update in enumerate(completed):
        lag = rel_updates[number][2] if number < len(rel_updates) else None
        unread, short, reference = [], [], []
        for build_pass in sorted(update["passes"]):
            read = pass_memories(build_pass, lanes) if build_pass < passes else set()
            cycles = update["passes"][build_pass]
            for index, memory in enumerate(MEMORIES):
                for column, signal in ((0, "men"), (1, "ren")):
                    released_count = sum(released[n][column][index] == "1" for n in cycles)
                    dut_count = sum(dut[n][column][index] == "1" for n in cycles)
                    if memory in read and dut_count != released_count:
                        short.append((build_pass, memory, signal, dut_count, released_count))
                    if memory not in read and dut_count:
                        unread.append((build_pass, memory, signal, dut_count))
                    if lag is not None:
                        figure = PASS_LENGTH - 3 - lag if memory == "tx" else PASS_LENGTH - lag
                        if released_count != figure:
                            reference.append((build_pass, memory, signal, released_count, figure))
        name = f"update {number + 1} ({rel_updates[number][1] if number < len(rel_updates) else '?'}, LAG {lag})"
        result.check(not reference, f"pass: {name} released counts are 512 - LAG on B1 to B7 and 509 - LAG on TX"
                     + ("" if not reference else
                        ", first pass %d %s %s has %d, expected %d (%d differ)" % (*reference[0], len(reference))))
        result.check(not short, f"pass: {name} each memory a term reads has the released count"
                     + ("" if not short else
                        ", first pass %d %s %s has %d, released %d (%d differ)" % (*short[0], len(short))))
        if unread:
            by_memory = Counter(memory for _, memory, signal, _ in unread if signal == "men")
            spread = ", ".join(f"{memory} in {by_memory[memory]}" for memory in MEMORIES if by_memory[memory])
            first = unread[0]
            result.check(False, f"unread: {name} enables memories in passes whose term does not read them "
                         f"({spread} passes), first pass {first[0]} term {pass_terms(first[0], lanes)} "
                         f"{first[1]} {first[2].upper()} {first[3]} cycles")
        else:
            result.check(True, f"unread: {name} enables no memory in a pass whose term does not read it")

    print_counts(completed, rel_updates, label, lanes, counts)
    return result


def expected_build(memory, lag, lanes=1):
    """The build's reads of a memory with the mask, from the terms' selects."""
    passes = sum(memory in pass_memories(build_pass, lanes) for build_pass in range(build_passes(lanes)))
    return passes * (PASS_LENGTH - 3 - lag if memory == "tx" else PASS_LENGTH - lag), passes


def print_counts(completed, rel_updates, label, lanes, counts):
    phases = ("align", "basis", "build", "other")
    rows = []
    for number, update in enumerate(completed):
        name, lag = (rel_updates[number][1], rel_updates[number][2]) if number < len(rel_updates) else ("?", 0)
        for memory in MEMORIES:
            released = [update["cycles"][("released", phase, memory)] for phase in phases]
            dut = [update["cycles"][("dut", phase, memory)] for phase in phases]
            rows.append((number + 1, name, lag, memory, released + [sum(released)], dut + [sum(dut)],
                         expected_build(memory, lag, lanes)[0]))

    print(f"Reads per update (A_MEN and A_REN high), released / {label}")
    columns = phases + ("total",)
    print(f"{'update':<22} {'memory':<6} " + " ".join(f"{column:>13}" for column in columns) + f" {'build, rule':>11}")
    for number, name, lag, memory, released, dut, expected in rows:
        cells = " ".join(f"{f'{a}/{b}':>13}" for a, b in zip(released, dut))
        print(f"{f'{number} {name} LAG {lag}':<22} {memory:<6} {cells} {expected:>11}")
    if counts:
        with open(counts, "w") as out:
            out.write("update,case,lag,memory," + ",".join(f"released_{c}" for c in columns) + ","
                      + ",".join(f"test_{c}" for c in columns) + ",rule_build\n")
            for number, name, lag, memory, released, dut, expected in rows:
                out.write(",".join(str(field) for field in [number, name, lag, memory, *released, *dut, expected]) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released_trace")
    parser.add_argument("released_log")
    parser.add_argument("dut_trace")
    parser.add_argument("dut_log")
    parser.add_argument("--states", default="rtl/dpd_ctrl.sv", help="the released sequencer, for its state names")
    parser.add_argument("--lanes", type=int, default=1, help="terms per build pass, the design's lane count")
    parser.add_argument("--label", default="design under test")
    parser.add_argument("--counts", help="write the read counts per update to this CSV")
    parser.add_argument("--exits", nargs=2, type=int, required=True, metavar=("RELEASED", "DUT"),
                        help="the simulator's exit codes of both runs")
    args = parser.parse_args(argv)

    try:
        states = read_states(args.states)
        released = read_trace(args.released_trace)
        dut = read_trace(args.dut_trace)
        released_log = read_log(args.released_log)
        dut_log = read_log(args.dut_log)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1

    result = compare(released, released_log, dut, dut_log, states, args.lanes, args.label, args.counts,
                     tuple(args.exits))
    print(f"{result.passed} passed, {result.failed} failed")
    return 0 if result.failed == 0 and result.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
