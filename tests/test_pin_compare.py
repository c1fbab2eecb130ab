"""scripts/pin_compare.py on small pin tables: it passes on equal views and on
pins within the tolerance or better, and fails on a worse pin, on pins that
don't match and on tables it can't read."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "pin_compare.py"
HEADER = "port,direction,clock,setup,hold,max,min,capacitance"
COLUMNS = HEADER.split(",")
PINS = [
    "clk,input,clk,-,-,-,-,0.0126",
    "coef_tdata[0],output,clk,-,-,2.212,2.193,0.0013",
    "rst_n,input,clk,-0.782,-,-,-,0.0108",
    "scan_en,input,-,-,-,-,-,0.0065",
    "scan_out[7],output,ring_clk,-,-,1.732,1.650,0.0014",
    "tx_tdata[0],input,clk,-0.608,0.915,-,-,0.0056",
]


def table(changes=None, pins=PINS):
    """A pin table with some figures replaced, keyed by (port, column)."""
    rows = []
    for line in pins:
        fields = line.split(",")
        for (port, column), value in (changes or {}).items():
            if fields[0] == port:
                fields[COLUMNS.index(column)] = value
        rows.append(",".join(fields))
    return "\n".join([HEADER, *rows]) + "\n"


def compare(tmp_path, slow=None, fast=None, reference=None):
    """Run the script on a new view (tables given, or the reference's) against the reference."""
    for side, tables in (("new", {"slow": slow, "fast": fast}), ("reference", {"slow": reference, "fast": None})):
        folder = tmp_path / side
        folder.mkdir(exist_ok=True)
        for corner, text in tables.items():
            (folder / f"chip_view_{corner}_pins.csv").write_text(table() if text is None else text)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "new"), str(tmp_path / "reference")],
                          capture_output=True, text=True)


def test_equal_views_pass(tmp_path):
    result = compare(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass pin_compare: none of the 6 pins" in result.stdout


@pytest.mark.parametrize("corner", ["slow", "fast"])
@pytest.mark.parametrize("port, column, value", [
    ("tx_tdata[0]", "setup", "-0.557"),
    ("tx_tdata[0]", "hold", "0.966"),
    ("coef_tdata[0]", "max", "2.263"),
    ("coef_tdata[0]", "min", "2.142"),
])
def test_worse_pin_fails(tmp_path, corner, port, column, value):
    result = compare(tmp_path, **{corner: table({(port, column): value})})
    assert result.returncode == 1
    assert f"FAIL pin_compare {corner} {column} {port}: {value} ns" in result.stdout
    assert "0.051 ns worse" in result.stdout
    assert "FAIL pin_compare: 1 of 14 figures worse" in result.stderr


def test_worse_within_tolerance_passes(tmp_path):
    changes = {("tx_tdata[0]", "setup"): "-0.558", ("tx_tdata[0]", "hold"): "0.965",
               ("coef_tdata[0]", "max"): "2.262", ("scan_out[7]", "min"): "1.600"}
    result = compare(tmp_path, slow=table(changes), fast=table(changes))
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split() for line in result.stdout.splitlines()]
    assert ["slow", "setup", "+0.050", "tx_tdata[0]"] in rows
    assert ["fast", "min", "+0.050", "scan_out[7]"] in rows


def test_better_pins_pass(tmp_path):
    changes = {("tx_tdata[0]", "setup"): "-0.900", ("tx_tdata[0]", "hold"): "0.700",
               ("rst_n", "setup"): "-0.982", ("coef_tdata[0]", "max"): "2.012", ("coef_tdata[0]", "min"): "2.393"}
    result = compare(tmp_path, slow=table(changes), fast=table(changes))
    assert result.returncode == 0, result.stdout + result.stderr


def test_missing_pin_fails(tmp_path):
    result = compare(tmp_path, fast=table(pins=[pin for pin in PINS if not pin.startswith("scan_en,")]))
    assert result.returncode == 1
    assert "FAIL pin_compare fast scan_en only in the reference" in result.stdout


def test_extra_pin_fails(tmp_path):
    result = compare(tmp_path, slow=table(pins=PINS + ["test_mode,input,-,-,-,-,-,0.0101"]))
    assert result.returncode == 1
    assert "FAIL pin_compare slow test_mode only in the new view" in result.stdout


def test_other_clock_fails(tmp_path):
    result = compare(tmp_path, slow=table({("scan_out[7]", "clock"): "clk"}))
    assert result.returncode == 1
    assert "FAIL pin_compare slow scan_out[7] is on clk here and on ring_clk in the reference" in result.stdout


def test_unread_line_fails(tmp_path):
    result = compare(tmp_path, fast=table({("tx_tdata[0]", "hold"): "0.9x5"}))
    assert result.returncode == 1
    assert "unread line: tx_tdata[0],input,clk,-0.608,0.9x5" in result.stderr


def test_missing_file_fails(tmp_path):
    compare(tmp_path)
    (tmp_path / "new" / "chip_view_fast_pins.csv").unlink()
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "new"), str(tmp_path / "reference")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "chip_view_fast_pins.csv" in result.stderr


def test_empty_file_fails(tmp_path):
    result = compare(tmp_path, slow="")
    assert result.returncode == 1
    assert "is not a chip view pin table" in result.stderr


def listed_doc(tmp_path, rows):
    """A document whose table lists figures (port, corner, figure name) as worse."""
    lines = [".. grade pins worse than eco1 begin", "", ".. list-table:: Worse", "   :header-rows: 1", "",
             "   * - Pin", "     - Corner", "     - Figure", "     - This macro", "     - Reference", "     - Worse by"]
    for port, corner, name in rows:
        lines += [f"   * - ``{port}``", f"     - {corner}", f"     - {name}", "     - 1.000", "     - 0.900",
                  "     - 0.100"]
    doc = tmp_path / "notes.rst"
    doc.write_text("\n".join(lines + ["", ".. grade pins worse than eco1 end", ""]))
    return doc


def compare_listed(tmp_path, doc, slow):
    for side, text in (("new", slow), ("reference", None)):
        folder = tmp_path / side
        folder.mkdir(exist_ok=True)
        (folder / "chip_view_slow_pins.csv").write_text(table() if text is None else text)
        (folder / "chip_view_fast_pins.csv").write_text(table())
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "new"), str(tmp_path / "reference"),
                           "--listed", str(doc), "grade pins worse than eco1"], capture_output=True, text=True)


def test_listed_figure_passes(tmp_path):
    doc = listed_doc(tmp_path, [("tx_tdata[0]", "slow", "setup")])
    result = compare_listed(tmp_path, doc, table({("tx_tdata[0]", "setup"): "-0.500"}))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "listed pin_compare slow setup tx_tdata[0]" in result.stdout


def test_unlisted_figure_fails(tmp_path):
    doc = listed_doc(tmp_path, [("tx_tdata[0]", "slow", "hold")])
    result = compare_listed(tmp_path, doc, table({("tx_tdata[0]", "setup"): "-0.500"}))
    assert result.returncode != 0
    assert "FAIL pin_compare slow setup tx_tdata[0]" in result.stdout


def test_unread_listed_table_fails(tmp_path):
    doc = listed_doc(tmp_path, [("tx_tdata[0]", "slow", "setup")])
    doc.write_text(doc.read_text().replace("     - slow", "     - warm"))
    result = compare_listed(tmp_path, doc, table())
    assert result.returncode != 0
