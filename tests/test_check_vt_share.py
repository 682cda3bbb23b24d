import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_vt_share.py"
CASES = ROOT / "tests" / "cases"
BAD_SLICE = CASES / "vt_share_bad_slice.def"
TOP = CASES / "vt_share_top.def"


def run_check(*arguments):
    return subprocess.run([sys.executable, str(CHECK), *arguments], capture_output=True, text=True)


def test_slice_over_limit_fails():
    result = run_check("--slice", str(BAD_SLICE))
    assert result.returncode == 1
    assert ("FAIL slice: SLVT 3 of 10 cells = 30.00% (limit 28%), LVT 4, RVT 3; "
            "5 physical-only cells left out (20.00% if counted)") in result.stdout


def test_whole_block_counts_four_slices(tmp_path):
    good = tmp_path / "vt_share_slice.def"
    good.write_text(BAD_SLICE.read_text().replace("INVx2_ASAP7_75t_SL", "INVx2_ASAP7_75t_R"))
    result = run_check("--slice", str(good), "--top", str(TOP))
    assert result.returncode == 0, result.stdout
    assert "PASS top own cells: SLVT 1 of 4 cells = 25.00%" in result.stdout
    assert "PASS whole block (top and 4 slices): SLVT 9 of 44 cells = 20.45%" in result.stdout


def test_top_without_slice_fails():
    result = run_check("--top", str(TOP))
    assert result.returncode == 1
    assert "FAIL whole block: the top holds 4 slices, give the slice's file" in result.stdout


def test_unreadable_def_fails(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text(BAD_SLICE.read_text().replace("COMPONENTS 16 ;", "COMPONENTS 17 ;"))
    result = run_check("--slice", str(broken))
    assert result.returncode == 1
    assert "COMPONENTS declares 17, 16 read" in result.stdout
