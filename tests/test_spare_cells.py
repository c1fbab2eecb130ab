"""Spare-cell check on small DEFs: 44 groups, a few design cells, a clock buffer and a filler."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parent.parent / "scripts"
CELLS = {
    "inv_2": (1.92, ["A"], ["Y"]), "nand2_2": (2.88, ["A", "B"], ["Y"]), "nor2_2": (2.88, ["A", "B"], ["Y"]),
    "nand3_1": (2.4, ["A", "B", "C"], ["Y"]), "nor3_1": (2.4, ["A", "B", "C"], ["Y"]),
    "a21oi_1": (2.4, ["A1", "A2", "B1"], ["Y"]), "o21ai_1": (2.4, ["A1", "A2", "B1"], ["Y"]),
    "mux2_1": (4.8, ["A0", "A1", "S"], ["X"]), "xor2_1": (3.84, ["A", "B"], ["X"]), "buf_4": (3.84, ["A"], ["X"]),
    "sdfrbpq_1": (16.8, ["CLK", "D", "SCD", "SCE", "RESET_B"], ["Q"]), "tielo": (1.92, [], ["L_LO"]),
    "tiehi": (1.92, [], ["L_HI"]), "buf_8": (6.24, ["A"], ["X"]), "fill_1": (0.48, [], []),
}
COUNTS = {"inv_2": 2, "nand2_2": 2, "nor2_2": 2, "nand3_1": 1, "nor3_1": 1, "a21oi_1": 1, "o21ai_1": 1,
          "mux2_1": 1, "xor2_1": 1, "buf_4": 1, "sdfrbpq_1": 2, "tielo": 5, "tiehi": 1}


def lef():
    text = []
    for cell, (width, inputs, outputs) in CELLS.items():
        text.append(f"MACRO sg13g2_{cell}\n  CLASS CORE{' SPACER' if cell.startswith('fill') else ''} ;\n"
                    f"  SIZE {width} BY 3.78 ;")
        for pin, direction in [(pin, "INPUT") for pin in inputs] + [(pin, "OUTPUT") for pin in outputs]:
            text.append(f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n  END {pin}")
        text.append(f"  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\nEND sg13g2_{cell}")
    return "\n".join(text) + "\nEND LIBRARY\n"


def groups(clocked=(), skip=()):
    """Components and nets of the 44 groups, each in a row of its own 100 um apart."""
    components, nets = [], []
    for number in range(44):
        group = f"g{number:02d}"
        if group in skip:
            continue
        x, y = 10000 + (number % 11) * 100000, 7560 + (number // 11) * 100000
        low, high = [], []
        for cell, count in COUNTS.items():
            for index in range(count):
                name = f"spare_{group}_{cell}_{index}"
                components.append(f"    - {name} sg13g2_{cell} + SOURCE USER + PLACED ( {x} {y} ) N ;")
                x += int(CELLS[cell][0] * 1000)
                for pin in CELLS[cell][1]:
                    if pin == "CLK" and group in clocked:
                        continue
                    (high if pin == "RESET_B" else low).append(f"( {name} {pin} )")
        for tie in range(5):
            nets.append(f"    - spare_{group}_tie_lo_{tie} ( spare_{group}_tielo_{tie} L_LO ) "
                        f"{' '.join(low[tie * 8:tie * 8 + 8])} + USE SIGNAL ;")
        nets.append(f"    - spare_{group}_tie_hi ( spare_{group}_tiehi_0 L_HI ) {' '.join(high)} + USE SIGNAL ;")
    return components, nets


def design(clocked=(), skip=(), far=False, extra_nets=(), edit=None):
    """A DEF with the groups, two design cells, a clock buffer and a filler."""
    components, nets = groups(clocked, skip)
    components += [
        "    - _100_ sg13g2_nand2_2 + PLACED ( 50000 60000 ) FS ;",
        f"    - _101_ sg13g2_inv_2 + SOURCE TIMING + PLACED ( {900000 if far else 60000} {900000 if far else 60000} ) N ;",
        "    - clkbuf_leaf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 70000 60000 ) N ;",
        "    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 900000 900000 ) N ;",
    ]
    clock_pins = " ".join(f"( spare_{group}_sdfrbpq_1_{index} CLK )" for group in clocked for index in (0, 1))
    nets += [
        "    - _000_ ( _100_ Y ) ( _101_ A )\n      ( PIN out ) + USE SIGNAL\n      + ROUTED Metal2 ( 50000 60000 ) ( * 62000 )"
        "\n      NEW Metal1 ( 50000 62000 ) Via1_XY ;",
        f"    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) ( _100_ A ) {clock_pins} + USE CLOCK ;",
        *extra_nets,
    ]
    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 1200000 1000000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "PINS 1 ;", "    - out + NET _000_ + DIRECTION OUTPUT + USE SIGNAL ;", "END PINS",
        "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER ;", "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    return edit(text) if edit else text


def run(tmp_path, text, *options, start=None):
    (tmp_path / "cells.lef").write_text(lef())
    (tmp_path / "new.def").write_text(text)
    command = [sys.executable, SCRIPTS / "spare_cells.py", tmp_path / "new.def", "--lef", tmp_path / "cells.lef"]
    if start is not None:
        (tmp_path / "start.def").write_text(start)
        command += ["--stage", "eco4", "--start", tmp_path / "start.def"]
    else:
        command += ["--stage", "eco3"]
    return subprocess.run(command + list(options), capture_output=True, text=True)


def test_groups_pass(tmp_path):
    result = run(tmp_path, design())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass spare_cells: 44 groups of 21 cells" in result.stdout
    assert "88 with CLK tied low, 0 on clock nets" in result.stdout


def test_clock_leaf_is_reported(tmp_path):
    result = run(tmp_path, design(clocked=["g40"]))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 on clock nets: spare_g40_sdfrbpq_1_0, spare_g40_sdfrbpq_1_1" in result.stdout


def test_clock_on_other_net_fails(tmp_path):
    text = design().replace("( spare_g03_sdfrbpq_1_0 CLK ) ", "").replace("( _100_ Y ) ", "( _100_ Y ) ( spare_g03_sdfrbpq_1_0 CLK ) ")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "FAIL spare_cells: spare_g03_sdfrbpq_1_0 CLK is on net _000_" in result.stdout


def test_floating_input_fails(tmp_path):
    result = run(tmp_path, design().replace("( spare_g05_nand3_1_0 B ) ", ""))
    assert result.returncode == 1
    assert "FAIL spare_cells: spare_g05_nand3_1_0 B is floating" in result.stdout


def test_reset_tied_low_fails(tmp_path):
    text = design().replace("( spare_g05_sdfrbpq_1_1 RESET_B )", "").replace(
        "( spare_g05_tielo_4 L_LO ) ", "( spare_g05_tielo_4 L_LO ) ( spare_g05_sdfrbpq_1_1 RESET_B ) ")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "spare_g05_sdfrbpq_1_1 RESET_B is on net spare_g05_tie_lo_4, tied lo by spare_g05_tielo_4, not hi" in result.stdout


def test_tie_of_other_group_fails(tmp_path):
    text = design().replace("( spare_g05_buf_4_0 A ) ", "").replace(
        "( spare_g06_tielo_4 L_LO ) ", "( spare_g06_tielo_4 L_LO ) ( spare_g05_buf_4_0 A ) ")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "tied to spare_g06_tielo_4 of group g06" in result.stdout
    assert "tie net spare_g06_tie_lo_4 of group g06 drives spare_g05_buf_4_0 A" in result.stdout


def test_tie_fanout_fails(tmp_path):
    text = design().replace("( spare_g07_tielo_4 L_LO ) ( spare_g07_sdfrbpq_1_1 CLK ) ", "( spare_g07_tielo_4 L_LO ) ")
    text = text.replace("( spare_g07_tielo_3 L_LO ) ", "( spare_g07_tielo_3 L_LO ) ( spare_g07_sdfrbpq_1_1 CLK ) ")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "tie net spare_g07_tie_lo_3 drives 9 pins, more than 8" in result.stdout


def test_connected_output_fails(tmp_path):
    result = run(tmp_path, design().replace("( _101_ A )", "( _101_ A ) ( spare_g08_mux2_1_0 X )"))
    assert result.returncode == 1
    assert "spare_g08_mux2_1_0 X is not open, it drives net _000_" in result.stdout


def test_missing_group_fails(tmp_path):
    result = run(tmp_path, design(skip=["g21"]))
    assert result.returncode == 1
    assert "FAIL spare_cells: group g21 is missing" in result.stdout


def test_missing_cell_fails(tmp_path):
    text = design(edit=lambda text: "\n".join(line for line in text.split("\n")
                                              if not line.startswith("    - spare_g09_nor3_1_0 ")))
    text = text.replace(f"COMPONENTS {44 * 21 + 4} ;", f"COMPONENTS {44 * 21 + 3} ;")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "group g09 lacks spare_g09_nor3_1_0" in result.stdout


def test_far_cell_fails(tmp_path):
    result = run(tmp_path, design(far=True))
    assert result.returncode == 1
    assert "FAIL spare_cells: _101_ is" in result.stdout and "more than 250 um" in result.stdout


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace("COMPONENTS", "COMPS"), "has no COMPONENTS"),
    (lambda text: text.replace("( _100_ Y ) ( _101_ A )", "( _100_ Y ) _101_ A"), "unread connection"),
    (lambda text: text.replace("+ PLACED ( 50000 60000 ) FS", "+ PLACED ( 50000 ) FS"), "unread placement"),
    (lambda text: text.replace("NEW Metal1 ( 50000 62000 ) Via1_XY ;", "NEW Metal1 ( 50000 62000 ) Via1_XY"), "has no ';'"),
    (lambda text: text.replace(f"NETS {44 * 6 + 2} ;", f"NETS {44 * 6 + 3} ;"), "declares"),
])
def test_unread_def_fails(tmp_path, edit, message):
    result = run(tmp_path, edit(design()))
    assert result.returncode == 1 and message in result.stderr, result.stderr


def test_missing_def_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(lef())
    result = subprocess.run([sys.executable, SCRIPTS / "spare_cells.py", tmp_path / "none.def", "--stage", "eco3",
                             "--lef", tmp_path / "cells.lef"], capture_output=True, text=True)
    assert result.returncode == 1 and "can't open" in result.stderr


def reconnected(text):
    """spare_g40_nand2_2_0 takes the design net as an input and drives a new net."""
    text = text.replace("( spare_g40_nand2_2_0 A ) ", "").replace("( _101_ A )", "( _101_ A ) ( spare_g40_nand2_2_0 A )")
    text = text.replace(f"NETS {44 * 6 + 2} ;", f"NETS {44 * 6 + 3} ;")
    return text.replace("END NETS", "    - eco_fix ( spare_g40_nand2_2_0 Y ) ( PIN out2 ) + USE SIGNAL ;\nEND NETS")


def test_metal_eco_passes(tmp_path):
    result = run(tmp_path, reconnected(design()), start=design())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 spare cells used by the ECO" in result.stdout
    assert "spare_g40_nand2_2_0          A=_000_ B=spare_g40_tie_lo_0 Y=eco_fix" in result.stdout


def test_metal_eco_moving_a_spare_fails(tmp_path):
    text = reconnected(design()).replace("- spare_g12_inv_2_0 sg13g2_inv_2 + SOURCE USER + PLACED ( ",
                                         "- spare_g12_inv_2_0 sg13g2_inv_2 + SOURCE USER + PLACED ( 1")
    result = run(tmp_path, text, start=design())
    assert result.returncode == 1
    assert "1 spare cells moved or changed against" in result.stdout


def test_metal_eco_floating_unused_spare_fails(tmp_path):
    result = run(tmp_path, reconnected(design()).replace("( spare_g41_inv_2_1 A ) ", ""), start=design())
    assert result.returncode == 1
    assert "spare_g41_inv_2_1 A is floating" in result.stdout


@pytest.mark.parametrize("change, message", [
    ("floating", "FAIL spare_cells: spare_g00_inv_2_0 A is floating"),
    ("without-group", "FAIL spare_cells: group g07 is missing"),
])
def test_negative_copies_fail(tmp_path, change, message):
    (tmp_path / "good.def").write_text(design(clocked=["g07"]))
    made = subprocess.run([sys.executable, SCRIPTS / "spare_negatives.py", change, tmp_path / "good.def",
                           tmp_path / "bad.def"], capture_output=True, text=True)
    assert made.returncode == 0, made.stderr
    result = run(tmp_path, (tmp_path / "bad.def").read_text())
    assert result.returncode == 1 and message in result.stdout, result.stdout + result.stderr
    assert result.stdout.count("FAIL spare_cells:") == 1
