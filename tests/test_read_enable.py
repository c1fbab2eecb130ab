"""scripts/read_enable.py on traces made here: one update with a whole build at one and at two lanes."""

import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("read_enable", ROOT / "scripts" / "read_enable.py")
read_enable = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(read_enable)

STATES = ["IDLE", "OPEN", "CAPTURE", "ALIGN", "ALIGN_TAIL", "SEARCH", "BASIS", "BASIS_TAIL",
          "BUILD", "BUILD_TAIL", "SOLVE", "OUTPUT", "FINISH"]
LAG = 5
MEMORIES = read_enable.MEMORIES


def cycles(masked, lanes=1, reads=None):
    """(men, ren, wen, state, pass) of every cycle of one update, with or without the build masks."""
    reads = reads or read_enable.pass_memories
    passes = read_enable.build_passes(lanes)
    rows = []

    def add(state, build_pass=0, enabled="", written=""):
        men = "".join("1" if memory in enabled or memory in written else "0" for memory in MEMORIES)
        ren = "".join("1" if memory in enabled else "0" for memory in MEMORIES)
        wen = "".join("1" if memory in written else "0" for memory in MEMORIES)
        rows.append([men, ren, wen, f"{STATES.index(state):04b}", f"{build_pass:08b}"])

    for _ in range(6):
        add("IDLE")
    add("OPEN")
    for _ in range(4):
        add("CAPTURE", written=("tx", "b1"))
    for _ in range(8):
        add("ALIGN", enabled=("tx", "b1"))
    for count in range(8):
        add("BASIS", enabled=("b1",) if count % 2 == 0 else ())
    for build_pass in range(passes):
        read = reads(build_pass, lanes)
        for count in range(512):
            enabled = [memory for memory in MEMORIES if count <= 511 - LAG and (memory != "tx" or count >= 3)]
            if masked:
                enabled = [memory for memory in enabled if memory in read]
            add("BUILD", build_pass, enabled)
    for state in ("BUILD_TAIL", "SOLVE", "OUTPUT", "FINISH", "IDLE"):
        for _ in range(5):
            add(state, passes)
    return rows


def write_trace(path, rows, end=True):
    lines = [read_enable.HEADER]
    lines += [f"{number} {' '.join(row)} 00000" for number, row in enumerate(rows, start=1)]
    if end:
        lines.append(f"# end {len(rows)} cycles")
    path.write_text("\n".join(lines) + "\n")
    return path


def write_log(path, failure=None):
    lines = ["BENCH test workload, seed 1, clk 8.695 ns, ring_clk 40.0 ns from 23.19 ns",
             f"BENCH UPDATE workload_a LAG {LAG} SINGULAR 0 COEF eae943ed 00d0f8ac",
             f"BENCH workload_a: workload_a, LAG {LAG}, BUILD_CYCLES 77837, 105984 cycles from START to the last beat"]
    lines += [failure] if failure else []
    lines += ["BENCH PASS" if not failure else "BENCH FAIL: 1 mismatches, first: x"]
    path.write_text("\n".join(lines) + "\n")
    return path


@pytest.fixture(scope="module")
def traces():
    return {"released": cycles(False), "masked": cycles(True)}


@pytest.fixture(scope="module")
def files(tmp_path_factory, traces):
    folder = tmp_path_factory.mktemp("read_enable")
    return {"released": write_trace(folder / "released.txt", traces["released"]),
            "masked": write_trace(folder / "masked.txt", traces["masked"]),
            "log": write_log(folder / "bench.log")}


def run(capsys, released, dut, released_log, dut_log, exits=("0", "0"), lanes=1):
    code = read_enable.main([str(released), str(released_log), str(dut), str(dut_log),
                             "--states", str(ROOT / "rtl" / "dpd_ctrl.sv"), "--exits", *exits, "--lanes", str(lanes)])
    return code, capsys.readouterr().out


def changed(tmp_path, traces, change, name="changed.txt"):
    rows = [list(row) for row in traces["masked"]]
    change(rows)
    return write_trace(tmp_path / name, rows)


def cycle_of(build_pass, count):
    """Index of a build cycle in the traces above."""
    return 6 + 1 + 4 + 8 + 8 + build_pass * 512 + count


def test_terms():
    assert read_enable.term_selects(0) == (0, 0)
    assert read_enable.term_selects(15) == (0, 15)
    assert read_enable.term_selects(16) == (1, 1)
    assert read_enable.term_selects(135) == (15, 15)
    assert read_enable.term_selects(136) == (0, 16)
    assert read_enable.term_selects(151) == (15, 16)
    sizes = [len(read_enable.pass_memories(term)) for term in range(152)]
    assert (sizes[:136].count(1), sizes[:136].count(2), sizes[136:].count(2)) == (40, 96, 16)
    for memory, passes in (("tx", 16), ("b1", 62), ("b3", 62), ("b5", 62), ("b7", 62)):
        assert read_enable.expected_build(memory, LAG) == (passes * (512 - LAG - (3 if memory == "tx" else 0)), passes)
    # two lanes pair the terms, so the 16 cross terms take 8 passes
    assert read_enable.pass_terms(75, lanes=2) == [150, 151]
    assert [read_enable.expected_build(memory, LAG, lanes=2)[1] for memory in MEMORIES] == [8, 31, 33, 35, 37]


def test_states_of_the_sequencer():
    assert read_enable.read_states(ROOT / "rtl" / "dpd_ctrl.sv") == STATES


def test_masked_passes(capsys, files):
    code, out = run(capsys, files["released"], files["masked"], files["log"], files["log"])
    assert code == 0, out
    assert "FAIL" not in out
    assert f"1 workload_a LAG {LAG}" in out


def test_released_as_design_under_test_fails(capsys, files):
    code, out = run(capsys, files["released"], files["released"], files["log"], files["log"])
    assert code == 1
    assert "FAIL unread: update 1" in out
    assert "tx in 136, b1 in 90, b3 in 90, b5 in 90, b7 in 90 passes" in out


def test_one_extra_read_fails(capsys, tmp_path, files, traces):
    # pass 0 (term (0, 0)) reads B1 alone, and B7 is the last column
    def change(rows):
        rows[cycle_of(0, 100)][0] = rows[cycle_of(0, 100)][0][:4] + "1"
    dut = changed(tmp_path, traces, change)
    code, out = run(capsys, files["released"], dut, files["log"], files["log"])
    assert code == 1
    assert "FAIL unread: update 1" in out
    assert "FAIL cycle: b7 MEN" in out


def test_one_missing_read_fails(capsys, tmp_path, files, traces):
    def change(rows):
        rows[cycle_of(136, 10)][0] = "0" + rows[cycle_of(136, 10)][0][1:]
    dut = changed(tmp_path, traces, change)
    code, out = run(capsys, files["released"], dut, files["log"], files["log"])
    assert code == 1
    assert "FAIL pass: update 1" in out and "first pass 136 tx men has" in out
    assert "FAIL cycle: tx MEN" in out


def test_mask_a_cycle_late_fails(capsys, tmp_path, files, traces):
    # each pass keeps the enables of the pass before in its first cycle
    def change(rows):
        for build_pass in range(1, 152):
            rows[cycle_of(build_pass, 0)][:2] = rows[cycle_of(build_pass - 1, 0)][:2]
    dut = changed(tmp_path, traces, change)
    code, out = run(capsys, files["released"], dut, files["log"], files["log"])
    assert code == 1
    assert "FAIL cycle:" in out


def test_read_enable_without_memory_enable_fails(capsys, tmp_path, files, traces):
    def change(rows):
        rows[cycle_of(3, 40)][1] = "11111"
    dut = changed(tmp_path, traces, change)
    code, out = run(capsys, files["released"], dut, files["log"], files["log"])
    assert code == 1
    assert "FAIL cycle: b3 REN" in out


def test_misaligned_sequencer_fails(capsys, tmp_path, files, traces):
    def change(rows):
        rows[cycle_of(20, 7)][4] = f"{21:08b}"
    dut = changed(tmp_path, traces, change)
    code, out = run(capsys, files["released"], dut, files["log"], files["log"])
    assert code == 1
    assert "FAIL align: sequencer state and pass agree" in out


def test_failed_bench_or_simulator_fails(capsys, tmp_path, files):
    bad = write_log(tmp_path / "bad.log", failure="BENCH FAIL at 1.0 ns: workload_a: LAG 4, model 5")
    code, out = run(capsys, files["released"], files["masked"], files["log"], bad)
    assert code == 1 and "FAIL run: the under test run exited 0, BENCH FAIL" in out
    code, out = run(capsys, files["released"], files["masked"], files["log"], files["log"], exits=("0", "1"))
    assert code == 1 and "FAIL run: the under test run exited 1" in out


def test_unreadable_traces_fail(capsys, tmp_path, files, traces):
    cut = write_trace(tmp_path / "cut.txt", traces["masked"], end=False)
    code, out = run(capsys, files["released"], cut, files["log"], files["log"])
    assert code == 1 and "FAIL read:" in out and "no end line" in out

    text = files["masked"].read_text().splitlines()
    text[500] = text[500] + " extra"
    odd = tmp_path / "odd.txt"
    odd.write_text("\n".join(text) + "\n")
    code, out = run(capsys, files["released"], odd, files["log"], files["log"])
    assert code == 1 and "unparsed line" in out

    code, out = run(capsys, files["released"], tmp_path / "missing.txt", files["log"], files["log"])
    assert code == 1 and "FAIL read:" in out


def test_no_build_fails(capsys, tmp_path, traces, files):
    idle = [list(row) for row in traces["masked"]]
    for row in idle:
        row[3] = "0000"
    idle_trace = write_trace(tmp_path / "idle.txt", idle)
    code, out = run(capsys, idle_trace, idle_trace, files["log"], files["log"])
    assert code == 1 and "FAIL build: 0 updates with a build phase" in out

    short = write_trace(tmp_path / "short.txt", traces["masked"][:1000])
    code, out = run(capsys, short, short, files["log"], files["log"])
    assert code == 1 and "too few for one build" in out


# Two lanes

def first_term_only(build_pass, lanes):
    """A mask that reads like one lane: the pass's first term alone."""
    return read_enable.pass_memories(build_pass * lanes)


@pytest.fixture(scope="module")
def two_lanes(tmp_path_factory):
    folder = tmp_path_factory.mktemp("read_enable_2lane")
    return {"released": write_trace(folder / "released.txt", cycles(False, lanes=2)),
            "masked": write_trace(folder / "masked.txt", cycles(True, lanes=2)),
            "first": write_trace(folder / "first.txt", cycles(True, lanes=2, reads=first_term_only)),
            "log": write_log(folder / "bench.log")}


def two_lane_passes():
    """Build passes per memory at two lanes, from the terms' selects."""
    passes = range(read_enable.build_passes(lanes=2))
    return {memory: sum(memory in read_enable.pass_memories(build_pass, lanes=2) for build_pass in passes)
            for memory in MEMORIES}


def test_two_lane_passes():
    assert read_enable.build_passes(lanes=2) == 76
    for build_pass in range(76):
        assert read_enable.pass_terms(build_pass, lanes=2) == [2 * build_pass, 2 * build_pass + 1]
        assert read_enable.pass_memories(build_pass, lanes=2) == (read_enable.pass_memories(2 * build_pass)
                                                                  | read_enable.pass_memories(2 * build_pass + 1))
    assert [two_lane_passes()[memory] for memory in MEMORIES] == [8, 31, 33, 35, 37]


def test_two_lanes_masked_passes(capsys, two_lanes):
    code, out = run(capsys, two_lanes["released"], two_lanes["masked"], two_lanes["log"], two_lanes["log"], lanes=2)
    assert code == 0, out
    assert "FAIL" not in out
    assert "runs passes 0 to 75 in order" in out
    # count rows: update, case, LAG, lag, memory, align, basis, build, other, total, build by the rule
    rows = {line.split()[4]: line.split() for line in out.splitlines() if line.startswith(f"1 workload_a LAG {LAG} ")}
    for memory, passes in two_lane_passes().items():
        per_pass = 512 - LAG - (3 if memory == "tx" else 0)
        assert rows[memory][7] == f"{76 * per_pass}/{passes * per_pass}"
        assert rows[memory][10] == str(passes * per_pass)


def test_two_lanes_released_fails(capsys, two_lanes):
    code, out = run(capsys, two_lanes["released"], two_lanes["released"], two_lanes["log"], two_lanes["log"],
                    lanes=2)
    assert code == 1
    spread = ", ".join(f"{memory} in {76 - passes}" for memory, passes in two_lane_passes().items())
    assert f"({spread} passes)" in out
    assert "first pass 0 term [0, 1]" in out


def test_two_lanes_first_term_only_fails(capsys, two_lanes):
    missing = [(build_pass, memory) for build_pass in range(76) for memory in MEMORIES
               if memory in read_enable.pass_memories(build_pass, lanes=2) - first_term_only(build_pass, 2)]
    code, out = run(capsys, two_lanes["released"], two_lanes["first"], two_lanes["log"], two_lanes["log"], lanes=2)
    assert code == 1
    assert missing
    assert (f"FAIL pass: update 1 (workload_a, LAG {LAG}) each memory a term reads has the released count, "
            f"first pass {missing[0][0]} {missing[0][1]} men has 0") in out
    assert "FAIL unread:" not in out


def test_wrong_lane_count_fails(capsys, two_lanes, files):
    code, out = run(capsys, two_lanes["released"], two_lanes["masked"], two_lanes["log"], two_lanes["log"])
    assert code == 1 and "too few for one build" in out
    code, out = run(capsys, files["released"], files["masked"], files["log"], files["log"], lanes=2)
    assert code == 1 and "FAIL build: update 1 runs passes 0 to 75 in order" in out
