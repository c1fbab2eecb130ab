"""Layer comparison of small streams: a cell with Activ and Metal1, placed twice under a top cell with Metal2."""

import subprocess
import sys
from pathlib import Path

import pytest

db = pytest.importorskip("klayout.db")

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "gds_compare.py"
LAYERS = {"Activ.drawing": (1, 0), "GatPoly.drawing": (5, 0), "Metal1.drawing": (8, 0), "Metal1.pin": (8, 2),
          "Metal2.drawing": (10, 0), "Via1.drawing": (19, 0), "Metal3.drawing": (30, 0), "Via2.drawing": (29, 0),
          "Metal4.drawing": (50, 0), "Via3.drawing": (49, 0), "Metal5.drawing": (67, 0), "Via4.drawing": (66, 0)}


def properties(path):
    entries = "".join(f"<properties><name>{name}</name><source>{layer}/{datatype}@1</source></properties>"
                      for name, (layer, datatype) in LAYERS.items())
    path.write_text(f"<?xml version='1.0' encoding='UTF-8'?>\n<layer-properties>{entries}</layer-properties>\n")
    return path


def stream(path, top="chip", shift=0, extra=None, label=(10, 300)):
    """Writes the stream, with the second instance moved by shift dbu and one more box on extra."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("cell")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 500))
    cell.shapes(layout.layer(8, 0)).insert(db.Box(100, 100, 900, 300))
    cell.shapes(layout.layer(8, 2)).insert(db.Text("A", db.Trans(db.Vector(200, 200))))
    chip = layout.create_cell(top)
    chip.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(0, 0))))
    chip.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(2000 + shift, 0))))
    chip.shapes(layout.layer(10, 0)).insert(db.Box(0, 200, 3000, 400))
    chip.shapes(layout.layer(10, 25)).insert(db.Text("out", db.Trans(db.Vector(*label))))
    if extra:
        chip.shapes(layout.layer(*extra)).insert(db.Box(500, 1000, 700, 1200))
    layout.write(str(path))
    return path


def compare(tmp_path, start, new):
    command = [sys.executable, SCRIPT, start, new, "--layer-properties", properties(tmp_path / "layers.lyp"),
               "--threads", "1", "--tile", "1"]
    return subprocess.run(command, capture_output=True, text=True)


def test_same_streams_pass(tmp_path):
    result = compare(tmp_path, stream(tmp_path / "a.gds"), stream(tmp_path / "b.gds"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Metal2.drawing" in result.stdout and "differs," not in result.stdout


@pytest.mark.parametrize("layer", [(10, 0), (19, 0), (67, 0), (8, 5)])
def test_metal_change_passes(tmp_path, layer):
    result = compare(tmp_path, stream(tmp_path / "a.gds"), stream(tmp_path / "b.gds", extra=layer))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "differs, allowed" in result.stdout


@pytest.mark.parametrize("layer", [(1, 0), (5, 0), (126, 0)])
def test_base_change_fails(tmp_path, layer):
    result = compare(tmp_path, stream(tmp_path / "a.gds"), stream(tmp_path / "b.gds", extra=layer))
    assert result.returncode == 1
    assert f"{layer[0]}/{layer[1]}" in result.stderr


def test_moved_cell_fails(tmp_path):
    result = compare(tmp_path, stream(tmp_path / "a.gds"), stream(tmp_path / "b.gds", shift=480))
    assert result.returncode == 1
    assert "Activ.drawing 1/0" in result.stderr
    assert "0.480" in result.stdout


def test_moved_label_is_found(tmp_path):
    result = compare(tmp_path, stream(tmp_path / "a.gds"), stream(tmp_path / "b.gds", label=(20, 300)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 moved  differs, allowed" in result.stdout


def test_top_cell_mismatch_fails(tmp_path):
    result = compare(tmp_path, stream(tmp_path / "a.gds"), stream(tmp_path / "b.gds", top="other"))
    assert result.returncode == 1 and "top cell other" in result.stderr


def test_unreadable_stream_fails(tmp_path):
    (tmp_path / "b.gds").write_bytes(b"not a stream")
    result = compare(tmp_path, stream(tmp_path / "a.gds"), tmp_path / "b.gds")
    assert result.returncode == 1 and "can't read" in result.stderr


def test_missing_stream_fails(tmp_path):
    result = compare(tmp_path, stream(tmp_path / "a.gds"), tmp_path / "none.gds")
    assert result.returncode == 1 and "no " in result.stderr
