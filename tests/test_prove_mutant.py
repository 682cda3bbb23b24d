import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "prove_mutant.py"


def prove(tmp_path, *arguments):
    return subprocess.run([sys.executable, str(SCRIPT), "--work", str(tmp_path), *arguments],
                          capture_output=True, text=True, cwd=ROOT, timeout=300)


def test_survivor_of_the_arbiter_is_equivalent(tmp_path):
    result = prove(tmp_path, "arbiter", "--engine", "4", "--other", "5")
    assert result.returncode == 0, result.stdout
    assert "behind: differs for some state and input" in result.stdout
    assert "induction closes at length 1" in result.stdout
    assert "prove_mutant: EQUIVALENT, 'distance[x] > distance[e]' stuck at 1 for e = 4, x = 5" in result.stdout


def test_caught_pair_is_not_equivalent(tmp_path):
    result = prove(tmp_path, "arbiter", "--engine", "4", "--other", "6")
    assert result.returncode == 1, result.stdout
    assert "arbiter outputs or registers differ after reset" in result.stdout
    assert "prove_mutant: NOT EQUIVALENT" in result.stdout


def test_short_induction_is_undecided(tmp_path):
    result = prove(tmp_path, "arbiter", "--engine", "4", "--other", "6", "--steps", "2")
    assert result.returncode == 2, result.stdout
    assert "prove_mutant: UNDECIDED, no induction up to length 2" in result.stdout


def test_compare_outside_the_scan_is_refused(tmp_path):
    result = prove(tmp_path, "arbiter", "--engine", "4", "--other", "9")
    assert result.returncode == 2, result.stdout
    assert "the mutant never changes 'behind'" in result.stdout


def test_table_write_survivor_changes_nothing_in_the_top(tmp_path):
    result = prove(tmp_path, "table-write")
    assert result.returncode == 0, result.stdout
    assert "table write, mutant against the RTL under held inputs: PASS" in result.stdout
    assert "bier_frr holds tw_nbr and tw_tun of every slice for the cycle after tw_valid: PASS" in result.stdout


def test_spine_pulse_without_reset_fails(tmp_path):
    result = prove(tmp_path, "table-write", "--substitute", "rtl/bier_spine.sv",
                   "tw_valid <= 1'b0;", "tw_valid <= tw_valid_in;")
    assert result.returncode == 1, result.stdout
    assert "bier_frr holds tw_nbr and tw_tun of every slice for the cycle after tw_valid: FAIL" in result.stdout
    assert "failed assertion bier_frr." in result.stdout


def test_late_write_back_fails(tmp_path):
    result = prove(tmp_path, "table-write", "--substitute", "rtl/bier_table_write.sv",
                   "write_q <= read_q;", "write_q <= read_q | write_q;")
    assert result.returncode == 1, result.stdout
    assert "table write, mutant against the RTL under held inputs: FAIL" in result.stdout


def test_missing_text_is_refused(tmp_path):
    result = prove(tmp_path, "table-write", "--substitute", "rtl/bier_spine.sv", "no such line", "x")
    assert result.returncode == 2, result.stdout
    assert "prove_mutant: UNDECIDED, expected 'no such line' once in rtl/bier_spine.sv" in result.stdout
