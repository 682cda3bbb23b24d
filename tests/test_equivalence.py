import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "tools" / "equivalence.sh"
CASES = ROOT / "tests" / "cases"
DESIGN = CASES / "equivalence_small.json"


def prove(netlist, out):
    return subprocess.run([str(SCRIPT), str(DESIGN), str(netlist), str(out)],
                          capture_output=True, text=True, cwd=ROOT, timeout=300)


def test_scanned_netlist_is_equivalent(tmp_path):
    result = prove(CASES / "equivalence_small.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "equivalence: PASS equivalence_small" in result.stdout
    assert "constants: {scan_en: 0, test_mode: 0}" in (tmp_path / "job.yaml").read_text()


def test_and_gate_turned_into_or_fails(tmp_path):
    result = prove(CASES / "equivalence_small_bad.v", tmp_path)
    assert result.returncode == 1
    assert "FAIL: not equivalent" in result.stderr
    assert "suspect cell both_gate (OR3x1_ASAP7_75t_L)" in result.stdout
    assert "PASS" not in result.stdout


def test_unknown_cell_fails(tmp_path):
    netlist = tmp_path / "unknown.v"
    text = (CASES / "equivalence_small.v").read_text()
    netlist.write_text(text.replace("XOR2x2_ASAP7_75t_L", "XOR2x2_UNKNOWN"))
    result = prove(netlist, tmp_path / "out")
    assert result.returncode == 1
    assert "FAIL: the netlist was refused" in result.stderr


def test_netlist_without_scan_out_fails(tmp_path):
    netlist = tmp_path / "no_scan_out.v"
    text = (CASES / "equivalence_small.v").read_text()
    netlist.write_text(text.replace(",\n    scan_out);", ");").replace(" output [0:0] scan_out;\n", " wire [0:0] scan_out;\n"))
    result = prove(netlist, tmp_path / "out")
    assert result.returncode == 1
    assert "no port scan_out in the module header" in result.stderr


def test_missing_netlist_fails(tmp_path):
    result = prove(tmp_path / "absent.v", tmp_path / "out")
    assert result.returncode == 1
    assert "FAIL: no netlist" in result.stderr
