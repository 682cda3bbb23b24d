import json
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
WRAPPER = "rtl/bier_sram_64x256.sv"
RUN = "+test=backup_load"

WRITE_DATA_MESSAGE = "write data changed while the write enable is low"
ENABLE_MESSAGE = "chip enable is 1 at an edge at which the unit is idle"


def build(out, wrapper):
    """Builds the testbench as sign-off does, with the given SRAM wrapper in place of the design's."""
    files = (ROOT / "tb" / "bier_frr.f").read_text().split()
    assert WRAPPER in files
    files = [str(wrapper) if name == WRAPPER else str(ROOT / name) for name in files]
    (out / "files.f").write_text("\n".join(files) + "\n")
    result = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module",
                             "bier_frr_tb", "-f", str(out / "files.f"), "-Mdir", str(out / "verilator"),
                             "-o", "bier_frr_tb"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return out / "verilator" / "bier_frr_tb"


def run(binary):
    period = json.loads((ROOT / "designs" / "bier_frr.json").read_text())["clocks"][0]["period_ns"]
    result = subprocess.run([str(binary), "+verilator+quiet", RUN, f"+period_ns={period}"], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    text = result.stdout + result.stderr
    lines = [line for line in text.splitlines() if line.strip()]
    passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    return passed and "%Error" not in text, text


@pytest.fixture(scope="module")
def outcome(tmp_path_factory):
    wrappers = {"present": ROOT / WRAPPER,
                "before_fix": CASES / "bier_sram_64x256_before_fix.sv",
                "enable_stuck": CASES / "bier_sram_64x256_enable_stuck.sv"}
    return {name: run(build(tmp_path_factory.mktemp(name), path)) for name, path in wrappers.items()}


def test_present_wrapper_passes(outcome):
    passed, text = outcome["present"]
    assert passed, text[-3000:]
    assert WRITE_DATA_MESSAGE not in text and ENABLE_MESSAGE not in text


def test_read_data_on_write_pins_fails(outcome):
    passed, text = outcome["before_fix"]
    assert not passed
    assert WRITE_DATA_MESSAGE in text, text[-3000:]


def test_enable_while_idle_fails(outcome):
    passed, text = outcome["enable_stuck"]
    assert not passed
    assert ENABLE_MESSAGE in text, text[-3000:]
