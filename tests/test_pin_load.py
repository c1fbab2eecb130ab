"""The pin-load check of scripts/pin_timing.py on small chip view reports: it
passes within the bounds and fails on one input or one clock pin over them."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "pin_timing.py"


def report(corner, data_cap="0.0061", clock_cap="0.0126"):
    return "\n".join([
        f"block, {corner} corner, clocks at the pins: times in ns, capacitance in pF",
        "",
        "input                        clock      pins    setup     hold  ideal_setup   ideal_hold      cap",
        f"tx_tdata/tx_tvalid           clk          33    0.887    0.925        1.794       -0.699   {data_cap}",
        "scan_en                      -             1        -        -            -            -   0.0065",
        "",
        "output                       clock      pins      max      min    ideal_max    ideal_min      cap",
        "tx_tready                    clk           1    2.720    2.579        1.096        1.673   0.0006",
        "",
        "clock pin                         cap",
        f"clk                         {clock_cap}",
        "ring_clk                      0.0076",
        "",
    ])


def check(tmp_path, slow, fast):
    (tmp_path / "slow.txt").write_text(slow)
    (tmp_path / "fast.txt").write_text(fast)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "slow.txt"), str(tmp_path / "fast.txt"),
                           "--max-load", "0.015", "--max-clock-load", "0.025"], capture_output=True, text=True)


def test_within_bounds_passes(tmp_path):
    result = check(tmp_path, report("slow"), report("fast"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass pin_load: all 4 input groups and clock pins" in result.stdout


def test_data_input_over_bound_fails(tmp_path):
    result = check(tmp_path, report("slow"), report("fast", data_cap="0.0151"))
    assert result.returncode != 0
    assert "FAIL over at fast pin_load tx_tdata/tx_tvalid" in result.stdout


def test_clock_pin_over_bound_fails(tmp_path):
    result = check(tmp_path, report("slow", clock_cap="0.1247"), report("fast"))
    assert result.returncode != 0
    assert "FAIL over at slow pin_load clk" in result.stdout


def test_unread_line_fails(tmp_path):
    result = check(tmp_path, report("slow").replace("0.0065", "0.00x5"), report("fast"))
    assert result.returncode != 0
    assert "unread input line" in result.stderr
