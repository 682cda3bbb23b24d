import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "cell_breakdown.py"
CASES = ROOT / "tests" / "cases"
LAYOUT = CASES / "cell_breakdown_final.def"
NETLIST = CASES / "cell_breakdown_final.v"
SYNTH = CASES / "cell_breakdown_synth.v"
PLACED = CASES / "cell_breakdown_placed.v"


def run(layout=LAYOUT, netlist=NETLIST):
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(layout), "--netlist", str(netlist),
                           "--synth", str(SYNTH), "--placed", str(PLACED)], capture_output=True, text=True)


def changed(tmp_path, layout_edit, netlist_edit):
    layout = tmp_path / LAYOUT.name
    netlist = tmp_path / NETLIST.name
    layout.write_text(LAYOUT.read_text().replace(*layout_edit))
    netlist.write_text(NETLIST.read_text().replace(*netlist_edit))
    return layout, netlist


def test_every_cell_gets_its_class():
    result = run()
    assert result.returncode == 0, result.stdout
    rows = {" ".join(line.split()[:-2]): line.split()[-2:] for line in result.stdout.splitlines()
            if line[:1].isalpha() and line.split()[-1].isdigit()}
    assert rows["synthesized flops swapped for scan flops"] == ["2", "2"]
    assert rows["clock tree clkbuf_*"] == ["3", "0"]
    assert rows["electrical repair rebuffer* of timing-driven placement"] == ["1", "1"]
    assert rows["electrical repair tie copies (<load>_N)"] == ["1", "1"]
    assert rows["setup repair rebuffer*, split*"] == ["1", "1"]
    assert rows["hold buffers hold*"] == ["2", "0"]
    assert rows["total cells (fillers, taps and blocks aside)"] == ["18", "13"]
    assert "with status PLACED: 18" in result.stdout
    assert "growth: 8 to 18, +10 = 13 added, 3 removed" in result.stdout
    assert "1 tie cells (the RTL's scan_out ties, dropped at stitching)" in result.stdout


def test_buffers_are_traced_to_their_nets():
    lines = run().stdout.splitlines()
    q1 = next(line for line in lines if line.startswith("q1 "))
    assert q1.split()[1:3] == ["r1/QN", "SDFHx1"]
    assert q1.split()[-7:] == ["3", "0", "0", "0", "1", "0", "2"]
    assert "register r1        2" in lines
    assert "other clock net      1                  1             2" in lines


def test_unknown_cell_fails(tmp_path):
    rename = ("remap8", "mystery8")
    result = run(*changed(tmp_path, rename, rename))
    assert result.returncode == 1
    assert "FAIL 1 instance(s) fit no class" in result.stdout
    assert "mystery8 (AO21x1_ASAP7_75t_L)" in result.stdout


def test_hold_name_on_a_gate_fails(tmp_path):
    result = run(*changed(tmp_path, ("hold11 BUFx2_ASAP7_75t_L", "hold11 INVx1_ASAP7_75t_L"),
                          ("BUFx2_ASAP7_75t_L hold11", "INVx1_ASAP7_75t_L hold11")))
    assert result.returncode == 1, result.stdout
    assert "hold11 (INVx1_ASAP7_75t_L): named as hold buffers, but no such cell" in result.stdout


def test_netlist_apart_from_layout_fails(tmp_path):
    netlist = tmp_path / NETLIST.name
    netlist.write_text(NETLIST.read_text().replace("hold11 (", "hold12 ("))
    result = run(netlist=netlist)
    assert result.returncode == 1
    assert "DEF and netlist differ: 2 names in one only" in result.stdout
