import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_reset_x.py"
CASES = ROOT / "tests" / "cases"


def run_check(tmp_path, *arguments):
    return subprocess.run([sys.executable, str(CHECK), *arguments, "--out", str(tmp_path)],
                          capture_output=True, text=True)


def test_slice_netlist_with_reset_passes(tmp_path):
    result = run_check(tmp_path, "slice", "--netlist", str(CASES / "reset_x_slice.v"))
    assert result.returncode == 0, result.stdout
    assert "reset rst_n low for 54.464 ns (64.0 clk cycles)" in result.stdout
    assert "PASS copy_req: known in every sample" in result.stdout


def test_flop_left_out_of_reset_fails(tmp_path):
    result = run_check(tmp_path, "slice", "--netlist", str(CASES / "reset_x_bad_slice.v"))
    assert result.returncode == 1
    assert "FAIL copy_req is unknown after reset in 256 samples, first x0" in result.stdout
    assert "PASS desc_ready: known in every sample" in result.stdout


def test_top_rtl_passes(tmp_path):
    result = run_check(tmp_path, "top")
    assert result.returncode == 0, result.stdout
    assert "reset presetn low for 40.000 ns" in result.stdout
    assert "PASS pslverr: known in every sample" in result.stdout
