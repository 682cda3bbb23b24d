import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_flow.py"


def layout(tmp_path, setup, hold, routed=0, eco=0, pending="", overflow=(0, 0, 0)):
    reports = tmp_path / "build" / "bier_slice" / "reports"
    reports.mkdir(parents=True)
    (reports / "route_overflow.rpt").write_text(
        f"global route overflow: {overflow[0]} gcell edges after the first route, {overflow[1]} after\n"
        f"  the repair's update, {overflow[2]} in the route for detailed routing\n")
    (reports / "final_wns.rpt").write_text(f"worst slack max {setup}\nworst slack min {hold}\n")
    (reports / "route_drc.rpt").write_text("violation type: Short\n" * routed)
    (reports / "eco_drc.rpt").write_text("violation type: Short\n" * eco)
    (tmp_path / "pending").write_text(pending)


def run(tmp_path):
    return subprocess.run([sys.executable, str(SCRIPT), "slice", "--build", str(tmp_path / "build"),
                           "--pending", str(tmp_path / "pending")], capture_output=True, text=True)


def test_clean_layout_passes(tmp_path):
    layout(tmp_path, 4.0, 9.5)
    assert run(tmp_path).returncode == 0


def test_negative_slack_fails_unless_pending(tmp_path):
    layout(tmp_path, -39.7, 8.5)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "lists no bier_slice:slack" in result.stdout


def test_listed_slack_passes(tmp_path):
    layout(tmp_path, -39.7, 8.5, pending="bier_slice:slack   setup misses by 39.7 ps\n")
    assert run(tmp_path).returncode == 0


def test_router_violation_fails(tmp_path):
    layout(tmp_path, 4.0, 9.5, eco=3)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "3 router violations in eco_drc.rpt" in result.stdout


def test_missing_report_fails(tmp_path):
    layout(tmp_path, 4.0, 9.5)
    (tmp_path / "build" / "bier_slice" / "reports" / "eco_drc.rpt").unlink()
    assert run(tmp_path).returncode == 1


def test_unparsed_pending_line_fails(tmp_path):
    layout(tmp_path, 4.0, 9.5, pending="bier_slice:slack\n")
    assert run(tmp_path).returncode == 1


def test_overflow_fails_unless_pending(tmp_path):
    layout(tmp_path, 4.0, 9.5, overflow=(52, 46, 46))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "global route overflow on 46 gcell edges" in result.stdout


def test_overflow_cleared_before_detailed_routing_passes(tmp_path):
    layout(tmp_path, 4.0, 9.5, overflow=(3, 1, 0))
    assert run(tmp_path).returncode == 0


def test_listed_overflow_passes(tmp_path):
    layout(tmp_path, 4.0, 9.5, overflow=(52, 46, 46), pending="bier_slice:overflow   46 gcell edges over\n")
    assert run(tmp_path).returncode == 0


def test_missing_overflow_report_fails(tmp_path):
    layout(tmp_path, 4.0, 9.5)
    (tmp_path / "build" / "bier_slice" / "reports" / "route_overflow.rpt").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "route_overflow.rpt" in result.stdout


def test_unparsed_overflow_report_fails(tmp_path):
    layout(tmp_path, 4.0, 9.5)
    (tmp_path / "build" / "bier_slice" / "reports" / "route_overflow.rpt").write_text("overflow: none\n")
    assert run(tmp_path).returncode == 1
