import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_scan.py"
CASES = ROOT / "tests" / "cases"


def run_check(tmp_path, netlist, *options):
    return subprocess.run([sys.executable, str(CHECK), str(CASES / netlist), "--out", str(tmp_path), *options],
                          capture_output=True, text=True)


def test_slice_chains_shift(tmp_path):
    result = run_check(tmp_path, "scan_slice.v", "--chains", "2")
    assert result.returncode == 0, result.stdout
    assert "chain 0: length 3 (3 own flops), not inverting" in result.stdout
    assert "PASS chain 0: pattern at scan_out[0] after 3 cycles" in result.stdout
    assert "PASS chain 1: pattern at scan_out[1] after 2 cycles" in result.stdout


def test_top_chains_run_through_slices(tmp_path):
    result = run_check(tmp_path, "scan_top.v", "--slice", str(CASES / "scan_slice.v"), "--chains", "3")
    assert result.returncode == 0, result.stdout
    assert "chain 0: length 7 (1 own flops, 2 slices), inverting" in result.stdout
    assert "PASS chain 1: pattern at scan_out[1] after 5 cycles, inverted" in result.stdout
    assert "PASS chain 2: pattern at scan_out[2] after 2 cycles, inverted" in result.stdout


def test_unstitched_flop_fails_the_trace(tmp_path):
    result = run_check(tmp_path, "scan_bad_top.v", "--slice", str(CASES / "scan_slice.v"), "--chains", "3")
    assert result.returncode == 1
    assert "FAIL trace: chain 1 top_flop_1 is fed by constant 0" in result.stdout


def test_flop_outside_shift_fails_the_simulation(tmp_path):
    result = run_check(tmp_path, "scan_top.v", "--slice", str(CASES / "scan_bad_slice.v"), "--chains", "3")
    assert result.returncode == 1
    assert "PASS chain 0" in result.stdout
    assert "FAIL simulation: chain 1:" in result.stdout
    assert "the pattern never appears, expected 5 inverted" in result.stdout


def test_missing_slice_netlist_fails(tmp_path):
    result = run_check(tmp_path, "scan_top.v", "--chains", "3")
    assert result.returncode == 1
    assert "no netlist for bier_slice" in result.stdout


def test_chain_count_is_checked(tmp_path):
    result = run_check(tmp_path, "scan_slice.v", "--chains", "8", "--trace-only")
    assert result.returncode == 1
    assert "FAIL trace: 2 chains, expected 8" in result.stdout
