"""scripts/power_split.py on small power tables: the groups, the three ways of
printing them, the check against sign-off's clock list, and the tables it must
refuse."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "power_split.py"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# instance, cell, total in uW, group
INSTANCES = [
    ("u_mem_tx.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", 3100, "memory u_mem_tx"),
    ("u_mem_b1.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", 3130, "memory u_mem_b1"),
    ("u_mem_b3.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", 2130, "memory u_mem_b3"),
    ("u_mem_b5.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", 2120, "memory u_mem_b5"),
    ("u_mem_b7.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", 2110, "memory u_mem_b7"),
    ("u_mem_mat.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 20, "memory u_mem_mat"),
    ("u_regfile.window[3][0]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 7, "flip-flops, register file"),
    ("u_lane[0].u_lane.acc_re[5]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 5, "flip-flops, lane"),
    ("u_lane[1].u_lane.acc_im[2]$_DFF_PP0_", "sg13g2_sdfrbpq_2", 5, "flip-flops, lane"),
    ("u_solver.u_fma.s1_addend[4]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 3, "flip-flops, solver"),
    ("u_ctrl.count[2]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 4, "flip-flops, sequencer"),
    ("u_basis.b3_i[5][0]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 1, "flip-flops, basis generator"),
    ("u_capture.u_tx.count[0]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 2, "flip-flops, capture"),
    ("u_ring.frame[1]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 1, "flip-flops, ring"),
    ("u_mem_b3.rdata[7]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 6, "flip-flops, memory read registers"),
    ("u_mem_tx.read_pending$_DFF_PP0_", "sg13g2_sdfrbpq_1", 5, "flip-flops, memory read registers"),
    ("u_coef_out.skid[3]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 2, "flip-flops, others"),
    ("u_rst_ring.stage[0]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 1, "flip-flops, others"),
    ("clkbuf_leaf_12_clk", "sg13g2_buf_8", 40, "clock buffers"),
    ("u_mem_b1_u_macro_clock_buffer", "sg13g2_buf_8", 9, "clock buffers"),
    ("pin_eco_clk9403", "sg13g2_buf_8", 28, "clock buffers"),
    ("ring_clk_port_buffer8450", "sg13g2_buf_4", 1, "clock buffers"),
    ("u_mem_tx.u_read_gate.u_cell", "sg13g2_slgcp_1", 5, "clock gates"),
    ("_25691_", "sg13g2_a22oi_1", 3, "other logic"),
    ("rebuffer1000", "sg13g2_buf_1", 2, "other logic"),
    ("pin_eco_fb_tdata_0_9404", "sg13g2_buf_4", 1, "other logic"),
    ("tx_tdata_0__port_buffer8468", "sg13g2_buf_4", 1, "other logic"),
    ("u_mem_b1.u_macro_4177", "sg13g2_tielo", 0, "other logic"),
    ("FILLER_0_0", "sg13g2_fill_8", 0, "fill, tap and antenna"),
    ("port_diode_1", "sg13g2_antennanp", 0, "fill, tap and antenna"),
]


def line(instance, cell, microwatts):
    """A row whose parts add up to its total, in watts as sign-off writes them."""
    total = microwatts * 1e-6
    return "\t".join([instance, cell, repr(total * 0.7), repr(total * 0.3), "0.0", repr(total)])


def table(instances=INSTANCES, extra=()):
    return "\n".join([HEADER, *(line(*row[:3]) for row in instances), *extra]) + "\n"


def run(tmp_path, *texts, options=()):
    paths = []
    for number, text in enumerate(texts):
        path = tmp_path / f"instances{number}.tsv"
        if text is not None:
            path.write_text(text)
        paths.append(str(path))
    return subprocess.run([sys.executable, str(SCRIPT), *paths, *options], capture_output=True, text=True)


def rows(stdout):
    """Group and figures of each line of a text table."""
    found = {}
    for text in stdout.splitlines()[2:]:
        name, *figures = text.rsplit(None, 3) if not text.startswith("total") else text.split()
        found[name.strip()] = figures
    return found


def test_every_instance_in_its_group(tmp_path):
    result = run(tmp_path, table())
    assert result.returncode == 0, result.stderr
    found = rows(result.stdout)
    for group in {row[3] for row in INSTANCES}:
        members = [row for row in INSTANCES if row[3] == group]
        count, milliwatts, _ = found[group]
        assert int(count) == len(members), group
        assert float(milliwatts) == pytest.approx(sum(row[2] for row in members) / 1e3, abs=5e-4), group
    assert found["total"][:2] == [str(len(INSTANCES)), f"{sum(row[2] for row in INSTANCES) / 1e3:.3f}"]


def test_groups_add_up_to_total(tmp_path):
    result = run(tmp_path, table())
    found = rows(result.stdout)
    total = float(found.pop("total")[1])
    assert sum(float(figures[1]) for figures in found.values()) == pytest.approx(total, abs=0.02)
    assert found["flip-flops, others"][0] == "2"
    assert found["clock gates"][0] == "1"


def test_wrapped_top_has_the_same_groups(tmp_path):
    wrapped = [(f"u_core.{name}" if name.startswith("u_") else name, cell, power, group)
               for name, cell, power, group in INSTANCES]
    assert run(tmp_path, table(wrapped)).stdout == run(tmp_path, table()).stdout


def test_rst_list_table(tmp_path):
    result = run(tmp_path, table(), options=["--rst"])
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0].startswith(".. list-table:: Power by group")
    assert lines[1:3] == ["   :header-rows: 1", ""]
    assert lines[3:7] == ["   * - Group", "     - Instances", "     - mW", "     - Share"]
    assert lines[lines.index("   * - memory ``u_mem_tx``") + 2] == "     - 3.100"


def test_comparison_gives_the_difference(tmp_path):
    after = [(name, cell, power // 4 if name == "u_mem_b3.u_macro" else power, group)
             for name, cell, power, group in INSTANCES]
    result = run(tmp_path, table(), table(after))
    assert result.returncode == 0, result.stderr
    found = rows(result.stdout)
    assert found["memory u_mem_b3"] == ["2.130", "0.532", "-1.598"]
    assert found["memory u_mem_tx"] == ["3.100", "3.100", "+0.000"]
    assert found["total"][2] == "-1.598"
    rst = run(tmp_path, table(), table(after), options=["--rst"]).stdout.splitlines()
    assert rst[3:7] == ["   * - Group", "     - Before (mW)", "     - After (mW)", "     - Difference (mW)"]


def clocks_log(instances=INSTANCES):
    lines = [f"GROUP sequential {name}" for name, _, _, group in instances
             if group.startswith(("flip-flops", "memory"))]
    lines += [f"GROUP clock {name}" for name, _, _, group in instances if group in ("clock buffers", "clock gates")]
    return "\n".join([*lines, "CLOCK clk 8.695e-9 3704"]) + "\n"


def test_clock_list_agrees(tmp_path):
    (tmp_path / "clocks.log").write_text(clocks_log())
    result = run(tmp_path, table(), options=["--clocks", str(tmp_path / "clocks.log")])
    assert result.returncode == 0, result.stderr
    assert "pass power_split: the 5 clock network cells and 18 registers and memories" in result.stdout


def test_clock_list_disagrees(tmp_path):
    named = [row if row[0] != "pin_eco_clk9403" else ("clk_new_root", *row[1:]) for row in INSTANCES]
    (tmp_path / "clocks.log").write_text(clocks_log(named))
    result = run(tmp_path, table(named), options=["--clocks", str(tmp_path / "clocks.log")])
    assert result.returncode == 1
    assert "FAIL power_split clk_new_root is clock in" in result.stdout
    assert "differ in 1 instances" in result.stderr


@pytest.mark.parametrize("text", ["", "GROUP clock clkbuf_leaf_12_clk\n", "GROUP clock\n"])
def test_clock_list_unreadable(tmp_path, text):
    (tmp_path / "clocks.log").write_text(text)
    result = run(tmp_path, table(), options=["--clocks", str(tmp_path / "clocks.log")])
    assert result.returncode == 1
    assert result.stderr.startswith("power_split: ")


def test_missing_clock_list(tmp_path):
    result = run(tmp_path, table(), options=["--clocks", str(tmp_path / "clocks.log")])
    assert result.returncode == 1
    assert "No such file" in result.stderr


def test_missing_file(tmp_path):
    result = run(tmp_path, None)
    assert result.returncode == 1
    assert "No such file" in result.stderr


def test_missing_second_file(tmp_path):
    result = run(tmp_path, table(), None)
    assert result.returncode == 1
    assert "No such file" in result.stderr


@pytest.mark.parametrize("text, message", [
    ("", "does not start with the header"),
    (HEADER + "\n", "no instances in"),
    ("instance\tcell\ttotal_w\n" + line("_1_", "sg13g2_inv_1", 1) + "\n", "does not start with the header"),
    (table(extra=["_1_\tsg13g2_inv_1\t0.0\t0.0\t0.0"]), "unparsed line"),
    (table(extra=["_1_\tsg13g2_inv_1\t0.0\t0.0\t0.0\t0.0\t0.0"]), "unparsed line"),
    (table(extra=["_1_\tsg13g2_inv_1\t1e-6\tabout\t0.0\t1e-6"]), "unparsed line"),
    (table(extra=["\tsg13g2_inv_1\t0.0\t0.0\t0.0\t0.0"]), "unparsed line"),
    (table(extra=["_1_\tsg13g2_inv_1\tnan\t0.0\t0.0\tnan"]), "not a finite power"),
    (table(extra=["_1_\tsg13g2_inv_1\t1e-6\t1e-6\t0.0\t1e-6"]), "do not add up to the total"),
    (table(extra=[line("_25691_", "sg13g2_a22oi_1", 3)]), "_25691_ listed twice"),
    (table(INSTANCES[1:]), "no u_mem_tx in"),
    (table(extra=[line("u_mem_b9.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", 5)]), "memory u_mem_b9.u_macro"),
    (table(extra=[line("u_mem_tx.u_spare", "RM_IHPSG13_1P_512x32_c2_bm_bist", 5)]), "memory u_mem_tx.u_spare"),
    (table(extra=[line("FILLER_9_9", "sg13g2_fill_1", 1)]), "fill, tap and antenna cells draw 0.0010 mW"),
])
def test_bad_table_fails(tmp_path, text, message):
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert message in result.stderr
    assert result.stdout == ""


def test_bad_second_table_fails(tmp_path):
    result = run(tmp_path, table(), table(extra=["_1_\tsg13g2_inv_1\t0.0"]))
    assert result.returncode == 1
    assert "instances1.tsv:32: unparsed line" in result.stderr


def test_rst_title(tmp_path):
    result = run(tmp_path, table(), options=["--rst", "--title", "Power of eco1 at the workload"])
    assert result.stdout.splitlines()[0] == ".. list-table:: Power of eco1 at the workload"
