"""Clock arrival comparison by sink."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "clock_compare.py"
HEADER = "clock,corner,sink,arrival_ns"
ARRIVALS = {
    ("clk", "slow"): {"u_ctrl.state[0]$_DFF_PP0_/CLK": "1.440000", "u_ctrl.state[1]$_DFF_PP0_/CLK": "1.456000"},
    ("clk", "fast"): {"u_ctrl.state[0]$_DFF_PP0_/CLK": "0.590000", "u_ctrl.state[1]$_DFF_PP0_/CLK": "0.604000"},
    ("ring_clk", "slow"): {"u_ring.valid$_DFF_PP0_/CLK": "0.714000"},
    ("ring_clk", "fast"): {"u_ring.valid$_DFF_PP0_/CLK": "0.287000"},
}


def view(folder, changes=None, extra=(), drop=(), text=None):
    """A chip view folder whose sink file has arrivals moved by changes and extra sinks added."""
    folder.mkdir()
    if text is None:
        rows = [HEADER]
        for (clock, corner), sinks in ARRIVALS.items():
            for sink, arrival in sinks.items():
                if (clock, corner, sink) in drop:
                    continue
                moved = float(arrival) + (changes or {}).get((clock, corner, sink), 0.0)
                rows.append(f"{clock},{corner},{sink},{moved:.6f}")
        rows += [",".join(row) for row in extra]
        text = "\n".join(rows) + "\n"
    (folder / "clock_sinks.csv").write_text(text)
    return folder


def run(new, reference):
    return subprocess.run([sys.executable, SCRIPT, new, reference], capture_output=True, text=True)


def test_equal_views_pass(tmp_path):
    result = run(view(tmp_path / "new"), view(tmp_path / "reference"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass clock_compare clk slow mean: 1.4480 ns against 1.4480 ns" in result.stdout


@pytest.mark.parametrize("change, code", [(0.02, 0), (-0.02, 0), (0.021, 1), (-0.021, 1), (0.03, 1)])
def test_sink_tolerance(tmp_path, change, code):
    sink = "u_ctrl.state[1]$_DFF_PP0_/CLK"
    result = run(view(tmp_path / "new", changes={("clk", "fast", sink): change}), view(tmp_path / "reference"))
    assert result.returncode == code, result.stdout + result.stderr
    assert (f"FAIL clock_compare clk fast sink {sink}: " in result.stdout) == bool(code)


def test_mean_moved_fails(tmp_path):
    changes = {("ring_clk", "slow", sink): 0.021 for sink in ARRIVALS["ring_clk", "slow"]}
    result = run(view(tmp_path / "new", changes=changes), view(tmp_path / "reference"))
    assert result.returncode == 1
    assert "FAIL clock_compare ring_clk slow mean: 0.7350 ns against 0.7140 ns (+0.0210)" in result.stdout


def test_missing_sink_fails(tmp_path):
    sink = "u_ctrl.state[0]$_DFF_PP0_/CLK"
    result = run(view(tmp_path / "new", drop={("clk", "slow", sink)}), view(tmp_path / "reference"))
    assert result.returncode == 1
    assert f"FAIL clock_compare clk slow sink {sink}: missing" in result.stdout


def test_spare_sinks_are_listed(tmp_path):
    extra = [("clk", "slow", "spare_g03_sdfrbpq_1_0/CLK", "1.501000"),
             ("ring_clk", "fast", "spare_g41_sdfrbpq_1_1/CLK", "0.290000")]
    result = run(view(tmp_path / "new", extra=extra), view(tmp_path / "reference"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare clock_compare clk slow sink spare_g03_sdfrbpq_1_0/CLK: 1.501 ns" in result.stdout
    assert "spare clock_compare ring_clk fast: 1 spare flop sinks" in result.stdout
    assert "with 2 spare flop sinks besides" in result.stdout


def test_spare_sinks_leave_the_mean(tmp_path):
    extra = [("clk", "slow", "spare_g03_sdfrbpq_1_0/CLK", "2.000000")]
    result = run(view(tmp_path / "new", extra=extra), view(tmp_path / "reference"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk slow mean: 1.4480 ns against 1.4480 ns (+0.0000) over 2 of 2" in result.stdout


def test_other_new_sink_fails(tmp_path):
    extra = [("clk", "slow", "u_ctrl.state[2]$_DFF_PP0_/CLK", "1.448000")]
    result = run(view(tmp_path / "new", extra=extra), view(tmp_path / "reference"))
    assert result.returncode == 1
    assert "not a spare flop" in result.stdout


def test_reference_without_sink_file_fails(tmp_path):
    (tmp_path / "reference").mkdir()
    (tmp_path / "reference" / "clock_insertion.txt").write_text("clock insertion report\n")
    result = run(view(tmp_path / "new"), tmp_path / "reference")
    assert result.returncode == 1 and "can't be compared by sink" in result.stderr


def test_new_without_sink_file_fails(tmp_path):
    (tmp_path / "new").mkdir()
    result = run(tmp_path / "new", view(tmp_path / "reference"))
    assert result.returncode == 1 and "can't be compared by sink" in result.stderr


def test_missing_clock_fails(tmp_path):
    drop = {("ring_clk", "fast", sink) for sink in ARRIVALS["ring_clk", "fast"]}
    result = run(view(tmp_path / "new", drop=drop), view(tmp_path / "reference"))
    assert result.returncode == 1 and "no sinks for ring_clk fast" in result.stderr


def test_unread_line_fails(tmp_path):
    text = HEADER + "\nclk,slow,u_ctrl.state[0]$_DFF_PP0_/CLK,1.44x\n"
    result = run(view(tmp_path / "new", text=text), view(tmp_path / "reference"))
    assert result.returncode == 1 and "unread line 2" in result.stderr


def test_wrong_header_fails(tmp_path):
    text = "clock corner sinks min mean max budget\n"
    result = run(view(tmp_path / "new", text=text), view(tmp_path / "reference"))
    assert result.returncode == 1 and "does not start with" in result.stderr
