"""scripts/build_mask.py on pass counts and on small mask netlists written here."""

import itertools
import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import build_mask  # noqa: E402

LIBERTY = Path(os.environ.get("PDK_ROOT", "/PDK_ROOT unset")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
STATES = ROOT / "rtl" / "dpd_ctrl.sv"

# At 76 lanes the build has two passes, with bases 0 and 76. Only the second
# holds cross terms, so TX is enabled when base[6] is set and every other
# memory is enabled in both.
WIDE = """\
module eco2_mask(state, base, tx_mask, b1_mask, b3_mask, b5_mask, b7_mask);
  input [3:0] state;
  input [7:0] base;
  output tx_mask;
  output b1_mask;
  output b3_mask;
  output b5_mask;
  output b7_mask;
  wire low;
  wire high;
  sg13g2_nor3_1 decode (.A(state[0]), .B(state[1]), .C(state[2]), .Y(low));
  sg13g2_nand3b_1 target (.A_N(base[6]), .B(state[3]), .C(low), .Y(tx_mask));
  sg13g2_tiehi tie (.L_HI(high));
  assign b1_mask = high;
  assign {b3_mask, b5_mask, b7_mask} = {high, high, high};
endmodule
"""

# At one lane the cross terms are 136 to 151, so TX is enabled where base[7]
# and either base[4] or base[3] are set.
NARROW = """\
module eco2_mask(state, base, tx_mask, b1_mask, b3_mask, b5_mask, b7_mask);
  input [3:0] state;
  input [7:0] base;
  output tx_mask, b1_mask, b3_mask, b5_mask, b7_mask;
  wire low, upper, cross, high;
  /* build decode */
  sg13g2_nor3_1 decode (
    .Y(low),
    .A(state[0]),
    .B(state[1]),
    .C(state[2])
  );
  sg13g2_or2_1 _1_ (.X(upper), .A(base[4]), .B(base[3]));
  sg13g2_and2_1 _2_ (.X(cross), .A(base[7]), .B(upper));
  sg13g2_nand3b_1 _3_ (.Y(tx_mask), .A_N(cross), .B(state[3]), .C(low));
  sg13g2_tiehi _4_ (.L_HI(high));
  assign b1_mask = high;
  assign b3_mask = high;
  assign b5_mask = 1'b1;
  assign b7_mask = 1'h1;
endmodule
"""

TINY_LIBERTY = """\
library (tiny) {
  cell (sg13g2_nor3_1) {
    pin (Y) { direction : output; function : "!(A+B+C)"; }
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
  }
  cell (sg13g2_nand3b_1) {
    pin (Y) { direction : output; function : "!(!A_N*B*C)"; }
    pin (A_N) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
  }
  cell (sg13g2_tiehi) {
    pin (L_HI) { direction : output; function : "1"; }
  }
}
"""


def check(tmp_path, capsys, text, lanes, liberty=LIBERTY, states=STATES):
    netlist = tmp_path / "eco2_mask.v"
    netlist.write_text(text)
    code = build_mask.main(["check", str(netlist), "--lanes", str(lanes), "--liberty", str(liberty),
                            "--states", str(states)])
    return code, capsys.readouterr().out


# Pass counts

def test_one_lane():
    counts, passes = build_mask.read_counts(1)
    assert passes == 152
    assert counts == {"tx": 16, "b1": 62, "b3": 62, "b5": 62, "b7": 62}


def test_two_lanes():
    counts, passes = build_mask.read_counts(2)
    assert passes == 76
    assert counts == {"tx": 8, "b1": 31, "b3": 33, "b5": 35, "b7": 37}


def test_pass_table(capsys):
    assert build_mask.main(["passes", "--lanes", "1", "2"]) == 0
    rows = {line.split()[0]: line.split()[1:] for line in capsys.readouterr().out.splitlines()[2:]}
    assert rows["B3"] == ["62", "33"]
    assert rows["passes"] == ["152", "76"]


# Liberty functions

@pytest.mark.parametrize("function, rule", [
    ("(A0*(!S0*!S1))+(A1*(S0*!S1))+(A2*(!S0*S1))+(A3*(S0*S1))",
     lambda v: [v["A0"], v["A1"], v["A2"], v["A3"]][v["S0"] + 2 * v["S1"]]),
    ("!((A1*A2)+(B1*B2)+C1)", lambda v: 1 - ((v["A1"] & v["A2"]) | (v["B1"] & v["B2"]) | v["C1"])),
    ("A B' + C", lambda v: (v["A"] & (1 - v["B"])) | v["C"]),
    ("!(A^B)", lambda v: 1 - (v["A"] ^ v["B"])),
    ("A & !B | C ^ D", lambda v: (v["A"] & (1 - v["B"])) | (v["C"] ^ v["D"])),
])
def test_function(function, rule):
    tree = build_mask.parse_function(function)
    pins = sorted(build_mask.function_pins(tree))
    combinations = list(itertools.product((0, 1), repeat=len(pins)))
    full = (1 << len(combinations)) - 1
    values = {}
    for position, pin in enumerate(pins):
        one = sum(1 << number for number, bits in enumerate(combinations) if bits[position])
        values[pin] = (one, full & ~one)
    one, zero = build_mask.evaluate(tree, values, full)
    assert one | zero == full
    for number, bits in enumerate(combinations):
        assert (one >> number & 1) == rule(dict(zip(pins, bits)))


@pytest.mark.parametrize("function", ["A+", "(A*B", "A B)", "A % B", ""])
def test_bad_function(function):
    with pytest.raises(build_mask.NetlistError):
        build_mask.parse_function(function)


# Netlists that pass or fail

def test_wide_passes(tmp_path, capsys):
    code, out = check(tmp_path, capsys, WIDE, 76)
    assert code == 0, out
    assert "PASS tx: on in 1 of 2 passes, the terms read it in 1" in out
    assert "6 passed, 0 failed" in out


def test_wide_at_one_pass(tmp_path, capsys):
    code, out = check(tmp_path, capsys, WIDE, 152)
    assert code == 1
    assert "FAIL tx: on in 0 of 1 passes, the terms read it in 1, off in 1 passes whose terms read it, " \
           "first pass 0 (terms 0 to 151)" in out


def test_wrong_base_bit(tmp_path, capsys):
    code, out = check(tmp_path, capsys, WIDE.replace(".A_N(base[6])", ".A_N(base[5])"), 76)
    assert code == 1
    assert "FAIL tx: on in 0 of 2 passes" in out
    assert "first pass 1 (terms 76 to 151)" in out


def test_state_decode(tmp_path, capsys):
    code, out = check(tmp_path, capsys, WIDE.replace(".B(state[3])", ".B(1'b1)"), 76)
    assert code == 1
    assert "PASS tx" in out
    assert "FAIL other states: every mask 1 in the 15 states besides BUILD at each of the 256 bases, " \
           "tx_mask not 1 in 128, first state 0 base 0 (0)" in out


def test_narrow_per_memory(tmp_path, capsys):
    code, out = check(tmp_path, capsys, NARROW, 1)
    assert code == 1
    assert "PASS tx: on in 16 of 152 passes, the terms read it in 16" in out
    assert "FAIL b1: on in 152 of 152 passes, the terms read it in 62, on in 90 passes whose terms don't read it, " \
           "first pass 58 (term 58)" in out
    assert "PASS other states" in out
    assert "2 passed, 4 failed" in out


def test_tiny_liberty(tmp_path, capsys):
    liberty = tmp_path / "tiny.lib"
    liberty.write_text(TINY_LIBERTY)
    code, out = check(tmp_path, capsys, WIDE, 76, liberty)
    assert code == 0, out


# Inputs the check can't take

@pytest.mark.parametrize("old, new, message", [
    ("  wire high;\n", "  wire high;\n  always @(*) high = 1'b1;\n", ":11: unparsed line \"always @(*)"),
    ("  wire high;\n", "  wire high;\n  wire #low;\n", ":11: unparsed line 'wire #low;'"),
    ("  wire high;\n", "  wire high;\n  sg13g2_inv_1 stray (A, B);\n", "unparsed line"),
    ("  wire high;\n", "  wire high;\n  /* open\n", "unparsed line '/* open'"),
    ("endmodule\n", "", "ends before endmodule"),
    ("endmodule\n", "endmodule\nmodule spare;\nendmodule\n", "a second module"),
    ("sg13g2_nor3_1", "sg13g2_nor7_1", "unknown cell sg13g2_nor7_1 (decode)"),
    (", b7_mask);", ");", "no output port b7_mask"),
    ("input [7:0] base;", "input [8:0] base;", "input base is not [7:0]"),
    ("input [7:0] base;", "input [7:0] base;\n  input spare;", "input spare is not in the module's port list"),
    (", b7_mask);\n  input", ", b7_mask, spare);\n  input spare;\n  input", "port spare is not one of the mask's"),
    (" .C(low),", "", "input C of target is not connected"),
    (".C(low), .Y(tx_mask)", ".C(), .Y(tx_mask)", "input C of target is not connected"),
    (".A(state[0])", ".D(state[0])", "sg13g2_nor3_1 has no pin D (decode)"),
    (".A(state[0])", ".A(state[4])", "state[4:4] is outside its declaration"),
    (".A(state[0])", ".A(spare)", "spare is not declared"),
    (".A(state[0])", ".A(state)", "decode pin A connects 4 bits"),
    (".A(state[0])", ".A(low)", "combinational loop through decode"),
    ("  sg13g2_tiehi tie (.L_HI(high));\n", "", "FAIL b1: on in 0 of 2 passes, the terms read it in 2, "
                                                "X in 2 passes, first pass 0 (terms 0 to 75)"),
    ("assign b1_mask = high;", "assign b1_mask = 1'bx;", "X in 2 passes"),
    ("assign b1_mask = high;", "assign b1_mask = high;\n  assign low = high;", "low has more than one driver"),
    ("assign b1_mask = high;", "assign b1_mask = high;\n  assign state[1] = high;", "state[1] has more than one"),
    ("sg13g2_tiehi tie (.L_HI(high));", "sg13g2_dlhq_1 hold (.D(base[0]), .GATE(base[1]), .Q(high));",
     "sg13g2_dlhq_1 output Q is 'IQ', which reads IQ, not an input pin"),
    ("sg13g2_tiehi tie (.L_HI(high));", "sg13g2_ebufn_2 drive (.A(base[0]), .TE_B(base[1]), .Z(high));",
     "sg13g2_ebufn_2: output Z is three-state"),
])
def test_unreadable(tmp_path, capsys, old, new, message):
    assert old in WIDE
    code, out = check(tmp_path, capsys, WIDE.replace(old, new), 76)
    assert code == 1
    assert message in out
    assert "FAIL" in out


def test_no_function(tmp_path, capsys):
    liberty = tmp_path / "tiny.lib"
    liberty.write_text(TINY_LIBERTY.replace(' function : "1";', ""))
    code, out = check(tmp_path, capsys, WIDE, 76, liberty)
    assert code == 1
    assert "FAIL read: " in out and "sg13g2_tiehi output L_HI has no function in the Liberty" in out


def test_empty_netlist(tmp_path, capsys):
    code, out = check(tmp_path, capsys, "// nothing here\n", 76)
    assert code == 1
    assert "no module" in out


def test_missing_files(tmp_path, capsys):
    code, out = check(tmp_path, capsys, WIDE, 76, liberty=tmp_path / "missing.lib")
    assert code == 1 and "FAIL read" in out
    code, out = check(tmp_path, capsys, WIDE, 76, states=tmp_path / "missing.sv")
    assert code == 1 and "FAIL read" in out


def test_states_without_build(tmp_path, capsys):
    states = tmp_path / "ctrl.sv"
    states.write_text("typedef enum logic [3:0] { IDLE, OPEN, ALIGN } state_t;\n")
    code, out = check(tmp_path, capsys, WIDE, 76, states=states)
    assert code == 1
    assert "FAIL read" in out
