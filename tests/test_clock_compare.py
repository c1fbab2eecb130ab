"""Mean clock arrival comparison."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "clock_compare.py"
REPORT = """wheatear_dpd final database, times in ns from the clock ports, rising edge
budget: mean_clock_arrival, which the port budgets count from

clock      corner  sinks      min     mean      max   budget
clk        slow     3698    1.236    {clk_slow}    1.729    1.447
clk        fast     3698    0.510    0.597    0.707    0.597
ring_clk   slow       90    0.670    0.714    0.757    0.714
ring_clk   fast       {ring_sinks}    0.267    0.287    0.305    0.287

SRAM               clock  corner      min   middle      max     lead
"""


def view(folder, clk_slow="1.448", ring_sinks="90", text=None):
    folder.mkdir()
    (folder / "clock_insertion.txt").write_text(text if text is not None else
                                                REPORT.format(clk_slow=clk_slow, ring_sinks=ring_sinks))
    return folder


def run(new, reference):
    return subprocess.run([sys.executable, SCRIPT, new, reference], capture_output=True, text=True)


def test_equal_views_pass(tmp_path):
    result = run(view(tmp_path / "new"), view(tmp_path / "reference"))
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("mean, code", [("1.468", 0), ("1.428", 0), ("1.469", 1), ("1.427", 1)])
def test_tolerance(tmp_path, mean, code):
    result = run(view(tmp_path / "new", clk_slow=mean), view(tmp_path / "reference"))
    assert result.returncode == code, result.stdout + result.stderr


def test_changed_sinks_fail(tmp_path):
    result = run(view(tmp_path / "new", ring_sinks="91"), view(tmp_path / "reference"))
    assert result.returncode == 1


def test_missing_row_fails(tmp_path):
    text = REPORT.format(clk_slow="1.448", ring_sinks="90").replace("ring_clk   fast", "ring_clk   slow")
    result = run(view(tmp_path / "new", text=text), view(tmp_path / "reference"))
    assert result.returncode == 1 and "no row" in result.stderr


def test_unread_line_fails(tmp_path):
    text = REPORT.format(clk_slow="1.448", ring_sinks="90").replace("0.597    0.707", "0.597 x 0.707")
    result = run(view(tmp_path / "new", text=text), view(tmp_path / "reference"))
    assert result.returncode == 1 and "unread line" in result.stderr


def test_missing_report_fails(tmp_path):
    (tmp_path / "new").mkdir()
    result = run(tmp_path / "new", view(tmp_path / "reference"))
    assert result.returncode == 1
