import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SLICE_SPEF = CASES / "flat_slice.spef"
SDC = CASES / "flat_top.sdc"


def layout_command(log):
    """The layout tool's command line, as tools/tools.mk gives it to make."""
    values = {"THREADS": "1"}
    for line in (ROOT / "tools" / "tools.mk").read_text().splitlines():
        match = re.match(r"(PNR|PNR_CMD|PNR_LOG)\s*:?=\s*(.*)$", line)
        if match:
            values[match[1]] = match[2].strip()

    def expand(text):
        return re.sub(r"\$\((\w+)\)", lambda name: expand(values[name[1]]), text)

    return shlex.split(expand(values["PNR_CMD"])) + [expand(values["PNR_LOG"]), str(log)]


def platform():
    if "PLATFORM_DIR" in os.environ:
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def run(script, tmp_path, **settings):
    env = {name: value for name, value in os.environ.items() if name not in ("MODES", "FAIL_ON_SLACK")}
    env.update({
        "PLATFORM_DIR": platform(),
        "MACRO_LIBS": os.path.join(platform(), "lib", "NLDM", "fakeram7_64x256.lib"),
        "DESIGN": "bier_frr",
        "NETLIST": str(CASES / "flat_top.v"),
        "SPEF_FILE": str(CASES / "flat_top.spef"),
        "SLICE_NETLIST": str(CASES / "flat_slice.v"),
        "SLICE_SPEF": str(SLICE_SPEF),
        "SDC_FILE": str(SDC),
        "REPORT": str(tmp_path / "flat_timing.rpt"),
    })
    env.update({name: str(value) for name, value in settings.items()})
    command = layout_command(tmp_path / f"{Path(script).stem}.log") + [script]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=env, timeout=120)
    result.output = result.stdout + result.stderr
    return result


def altered(tmp_path, source, name, old, new):
    text = source.read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


# FLAT TIMING

def test_block_meets_timing_in_both_modes(tmp_path):
    result = run("flow/flat_timing.tcl", tmp_path)
    assert result.returncode == 0, result.output
    summary = [line for line in result.stdout.splitlines() if line.startswith("flat timing: ")]
    assert len(summary) == 6, result.output
    assert re.search(r"flat timing: func  hold  ff +8\.0 ps MET +launch_q\$_DFF_P_/QN -> "
                     r"g_slice\[0\]\.u_slice/first_q\$_DFF_P_/D", result.stdout)
    report = (tmp_path / "flat_timing.rpt").read_text()
    for heading in ("func setup ss", "func hold ff", "func hold ss", "shift setup ss", "shift hold ff", "shift hold ss"):
        assert f"==== {heading}: worst slack" in report
    assert "g_slice[0].u_slice/clkbuf_0/Y (BUFx4_ASAP7_75t_L)" in report


def test_missing_slice_spef_fails(tmp_path):
    result = run("flow/flat_timing.tcl", tmp_path, SLICE_SPEF=tmp_path / "absent.spef")
    assert result.returncode != 0
    assert f"missing file {tmp_path / 'absent.spef'}" in result.output
    assert "flat timing: " not in result.stdout


def test_spef_of_another_netlist_fails(tmp_path):
    spef = altered(tmp_path, SLICE_SPEF, "renamed.spef", "first_q", "early_q")
    result = run("flow/flat_timing.tcl", tmp_path, SLICE_SPEF=spef)
    assert result.returncode != 0
    assert re.search(r"parasitics: .*renamed\.spef, g_slice\[\d\]\.u_slice: \d+ unannotated", result.stdout)
    assert "parasitics do not cover the design" in result.output


def test_top_without_slice_netlist_fails(tmp_path):
    result = run("flow/flat_timing.tcl", tmp_path, SLICE_NETLIST="", SLICE_SPEF="")
    assert result.returncode != 0
    assert "bier_frr does not link" in result.output


def test_constraints_without_clock_find_no_path(tmp_path):
    sdc = tmp_path / "no_clock.sdc"
    sdc.write_text("set_load 10 [all_outputs]\n")
    result = run("flow/flat_timing.tcl", tmp_path, SDC_FILE=sdc)
    assert result.returncode != 0
    assert "func setup at ss: no path found" in result.output


def test_negative_slack_fails_unless_switched_off(tmp_path):
    sdc = altered(tmp_path, SDC, "fast.sdc", "? 851 :", "? 200 :")
    result = run("flow/flat_timing.tcl", tmp_path, SDC_FILE=sdc)
    assert result.returncode != 0
    assert re.search(r"flat timing: func  setup ss +-\d+\.\d ps VIOLATED", result.stdout)
    assert "negative slack in func setup ss" in result.output

    result = run("flow/flat_timing.tcl", tmp_path, SDC_FILE=sdc, FAIL_ON_SLACK=0)
    assert result.returncode == 0, result.output
    assert "negative slack in func setup ss, not counted as a failure" in result.stdout


# CLOCK TREE

def test_block_clock_tree_within_limits(tmp_path):
    result = run("flow/clocks.tcl", tmp_path)
    assert result.returncode == 0, result.output
    assert re.search(r"ss +g_slice\[2\]\.u_slice +3 +116\.8 +148\.3 +31\.4  skew ok, insertion ok", result.stdout)
    assert re.search(r"ff +whole block +14 +50\.4 +76\.0 +25\.6  skew ok", result.stdout)
    assert re.search(r"clock slew shift ss: 36 pins, worst 109\.7 ps .* 0 over 150 ps, ok", result.stdout)


def test_slice_alone_clock_tree(tmp_path):
    result = run("flow/clocks.tcl", tmp_path, DESIGN="bier_slice", NETLIST=CASES / "flat_slice.v",
                 SPEF_FILE=SLICE_SPEF, SLICE_NETLIST="", SLICE_SPEF="", MODES="func")
    assert result.returncode == 0, result.output
    assert re.search(r"ss +bier_slice +3 +[\d.]+ +[\d.]+ +31\.4  skew ok, insertion ok", result.stdout)
    assert "whole block" not in result.stdout


def test_slow_clock_branch_breaks_slice_skew(tmp_path):
    spef = altered(tmp_path, SLICE_SPEF, "slow_branch.spef",
                   "GCLK second_q\\$_DFF_P_:CLK 30", "GCLK second_q\\$_DFF_P_:CLK 90000")
    result = run("flow/clocks.tcl", tmp_path, SLICE_SPEF=spef, MODES="func")
    assert result.returncode != 0
    assert re.search(r"ss +g_slice\[0\]\.u_slice +3 +[\d.]+ +[\d.]+ +[\d.]+  skew OVER 60", result.stdout)
    assert "clock tree limits broken: func ss skew of g_slice[0].u_slice" in result.output


def test_resistive_slice_clock_input_breaks_insertion(tmp_path):
    spef = altered(tmp_path, SLICE_SPEF, "resistive_input.spef", "1 clk clkbuf_0:A 40", "1 clk clkbuf_0:A 2000000")
    result = run("flow/clocks.tcl", tmp_path, SLICE_SPEF=spef, MODES="func")
    assert result.returncode != 0
    assert re.search(r"ss +g_slice\[3\]\.u_slice +3 +[\d.]+ +[\d.]+ +[\d.]+  skew ok, insertion OVER 650", result.stdout)
    assert "func ss insertion of g_slice[3].u_slice" in result.output


def test_tight_clock_slew_limit_fails(tmp_path):
    sdc = altered(tmp_path, SDC, "tight_slew.sdc", "set_max_transition 150", "set_max_transition 60")
    result = run("flow/clocks.tcl", tmp_path, SDC_FILE=sdc, MODES="func")
    assert result.returncode != 0
    assert re.search(r"clock slew func  ss: 36 pins, worst 109\.7 ps .* over 60 ps, OVER 60", result.stdout)
    assert "func ss clock slew" in result.output


def test_clock_tree_without_spef_fails(tmp_path):
    result = run("flow/clocks.tcl", tmp_path, SPEF_FILE=tmp_path / "absent.spef")
    assert result.returncode != 0
    assert "missing file" in result.output
