import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_floorplan.py"
BAD = ROOT / "tests" / "cases" / "floorplan_bad_slice.def"


def run_check(def_file):
    return subprocess.run([sys.executable, str(CHECK), "slice", str(def_file), "--max-layer", "M6"],
                          capture_output=True, text=True)


def repaired(text):
    text = re.sub(r"\+ PLACED \( (\d+) 0 \) N ;", r"+ PLACED ( \1 240030 ) S ;", text)
    text = text.replace("LAYER M7", "LAYER M4")
    text = text.replace("g_plane\\[2\\].u_sram.u_ram fakeram7_64x256 + FIXED ( 0 93960 ) N ;",
                        "g_plane\\[2\\].u_sram.u_ram fakeram7_64x256 + FIXED ( 0 93960 ) FN ;")
    text = text.replace("- scan_chain_5 ( u_engine\\[1\\].row_q_reg_5 QN ) + USE SIGNAL ;\n", "")
    text = text.replace("- scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;",
                        "- scan_out[5] ( PIN scan_out[5] ) ( u_engine\\[1\\].row_q_reg_5 QN ) + USE SIGNAL ;")
    return text


def test_bad_floorplan_fails():
    result = run_check(BAD)
    assert result.returncode == 1
    assert "FAIL pins: desc_valid is on the S edge, expected N" in result.stdout
    assert "FAIL layers: pin scan_en is on M7, above M6" in result.stdout
    assert "FAIL macros: neighbor plane u_table.g_plane[2].u_sram.u_ram is N, not mirrored" in result.stdout
    assert "FAIL macros: u_table.g_plane[2].u_sram.u_ram pins face W, where 0% of the 5 um" in result.stdout
    assert "FAIL scan: chain 5 ends after 1 flops without reaching scan_out[5]" in result.stdout
    assert "floorplan check failed, 6 faults" in result.stdout


def test_repaired_floorplan_passes(tmp_path):
    good = tmp_path / "floorplan_good_slice.def"
    good.write_text(repaired(BAD.read_text()))
    result = run_check(good)
    assert result.returncode == 0, result.stdout
    assert "utilization 56.0%" in result.stdout


def test_layer_setting_above_limit_fails(tmp_path):
    good = tmp_path / "floorplan_good_slice.def"
    good.write_text(repaired(BAD.read_text()))
    result = subprocess.run([sys.executable, str(CHECK), "slice", str(good), "--max-layer", "M7"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "the flow routes signals up to M7, above M6" in result.stdout


BAD_TOP = ROOT / "tests" / "cases" / "floorplan_bad_top.def"
SLICE_LEF = ROOT / "tests" / "cases" / "floorplan_slice_outline.lef"


def run_top(def_file):
    return subprocess.run([sys.executable, str(CHECK), "top", str(def_file), "--lef", str(SLICE_LEF),
                           "--max-layer", "M7"], capture_output=True, text=True)


def repaired_top(text):
    text = text.replace("( 800000 410000 )", "( 800000 400000 )").replace(" 410000 ) N ;", " 400000 ) N ;")
    text = text.replace("BY 1518 STEP", "BY 1481 STEP")
    text = text.replace("( 549000 0 )", "( 546000 0 )")
    text = text.replace("( 700000 400000 )", "( 790000 400000 )")
    text = text.replace("fakeram7_128x64 + FIXED ( 722000 70000 ) N ;", "fakeram7_128x64 + FIXED ( 722000 70000 ) FN ;")
    text = text.replace("( 0 220000 )", "( 800000 220000 )")
    return text


def test_bad_top_floorplan_fails():
    result = run_top(BAD_TOP)
    assert result.returncode == 1
    assert "FAIL pins: copy_kind[0] is on the W edge, expected E" in result.stdout
    assert "FAIL die: aspect 1.951:1, expected 2:1" in result.stdout
    assert "FAIL pins: clk is 100.0 um from the east end" in result.stdout
    assert "FAIL macros: a channel between slices is 15.00 um, limit 12" in result.stdout
    assert "FAIL macros: g_stream[1].u_egress.u_tun_table.u_ram pins face W, where 0% of the 5 um" in result.stdout
    assert "floorplan check failed, 5 faults" in result.stdout


def test_repaired_top_floorplan_passes(tmp_path):
    good = tmp_path / "floorplan_good_top.def"
    good.write_text(repaired_top(BAD_TOP.read_text()))
    result = run_top(good)
    assert result.returncode == 0, result.stdout
    assert "2.000:1" in result.stdout
