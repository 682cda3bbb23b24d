import importlib.util
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
PATCH = ROOT / "eco" / "model.patch"

# CASE
ROW = 3 * 8 + 2
INGRESS = 5
BINDINGS = {0: (5, 5), 1: (9, 2), 2: (5, 5)}     # position: (neighbor, tunnel)
PACKET_BITS = 0b111
PACKET_EDGE = 600
END_EDGE = 1400


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def models(tmp_path_factory):
    """The committed model and a copy with the ECO's patch applied, under names of their own."""
    copy = tmp_path_factory.mktemp("eco")
    shutil.copytree(ROOT / "model", copy / "model", ignore=shutil.ignore_patterns("__pycache__"))
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(copy),
                             "-i", str(PATCH)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert not list(copy.rglob("*.rej"))
    return load(ROOT / "model" / "bier_model.py", "base_bier_model"), load(copy / "model" / "bier_model.py",
                                                                          "eco_bier_model")


def stimulus(model, ingress_down=False, apbs=()):
    """One packet on slice 0 with ingress 5: bits 0 and 2 go to neighbor 5, bit 1 to neighbor 9."""
    resets = [model.Reset(model.RST_N, 0, model.clk_time(64) + 1003), model.Reset(model.PRESETN, 0, 452003)]
    writes = [model.Apb(10, True, model.SLICE_TW, model.slice_tw_data(ROW, bit, neighbor, tunnel))
              for bit, (neighbor, tunnel) in BINDINGS.items()]
    live = model.ALL_BITS
    if ingress_down:
        live &= ~(1 << ((ROW >> 3) * model.NEIGHBORS + INGRESS))
    header = model.make_header(ROW >> 3, ROW & 0x7, INGRESS, 0x1234)
    return model.Stimulus(resets=resets, descs=[model.Desc(0, PACKET_EDGE, header, PACKET_BITS)],
                          lives=[model.Live(1, live)], apbs=writes + list(apbs), end=END_EDGE)


def status_traffic(model):
    """STATUS read after the packet, a clear of slice 0's bit 1, and a second read."""
    return [model.Apb(70, False, model.STATUS), model.Apb(76, True, model.STATUS_CLEAR, 0x2),
            model.Apb(82, False, model.STATUS)]


# SUPPRESSION
def test_primary_copy_to_ingress_is_suppressed(models):
    base, eco = models
    outcome = eco.run(stimulus(eco))
    reference = base.run(stimulus(base))

    steps = [decision for decision in outcome.decisions if decision.action != "wait"]
    assert [(step.action, step.ident, step.mask) for step in steps] == [("suppress", 5, 0b101), ("copy", 9, 0b010)]
    assert [(copy.kind, copy.ident, copy.bitstring) for copy in outcome.copies] == [(0, 9, 0b010)]
    packet = outcome.packets[0]
    assert packet.finished >= 0 and packet.suppressed == 0b101

    # the suppressed step keeps its cycle, so the copy after it leaves when it does without the ECO
    suppressed, following = steps
    assert following.edge == suppressed.edge + 1
    assert outcome.copies[0].when == next(copy.when for copy in reference.copies if copy.ident == 9)


def test_tunnel_copy_with_ingress_id_is_kept(models):
    _, eco = models
    traffic = status_traffic(eco)
    outcome = eco.run(stimulus(eco, ingress_down=True, apbs=traffic))
    assert "suppress" not in [decision.action for decision in outcome.decisions]
    tunnel = [copy for copy in outcome.copies if copy.kind == 1]
    assert [(copy.ident, copy.bitstring) for copy in tunnel] == [(INGRESS, 0b101)]
    assert eco.header_ingress(tunnel[0].header) == tunnel[0].ident
    assert [apb.read_data for apb in traffic if not apb.write] == [0, 0]


# STICKY FLAG
def test_flag_read_and_cleared_over_apb(models):
    _, eco = models
    traffic = status_traffic(eco)
    eco.run(stimulus(eco, apbs=traffic))
    first, clear, second = traffic
    assert first.error == 0 and clear.error == 0 and second.error == 0
    assert (first.read_data, second.read_data) == (0x2, 0x0)


def test_set_wins_over_clear_at_the_same_edge(models):
    _, eco = models
    unit = eco.Slice(0, eco.ENGINES)
    header = eco.make_header(ROW >> 3, ROW & 0x7, INGRESS, 1)
    idle = [0] * eco.ENGINES

    # The flag follows the copy register, so a suppressed copy held there sets it at the next edge.
    unit.engines[0].copy = eco.Copy(0, INGRESS, header, 0b101, 0, None, 10, suppressed=True)
    unit.step(11, False, None, 0, idle, None, 0x2, [])
    assert unit.flags == 0x2
    unit.step(12, False, None, 0, idle, None, 0x0, [])
    assert unit.flags == 0x2
    unit.step(13, False, None, 0, idle, None, 0x2, [])
    assert unit.flags == 0x0

    # a drop and a clear of the other bit leave bit 1 alone
    unit.engines[1].copy = eco.Copy(0, INGRESS, header, 0b101, 1, None, 13, suppressed=True)
    unit.step(14, False, None, 0, idle, None, 0x1, [])
    assert unit.flags == 0x2


# BASE REVISION
def test_base_model_does_not_suppress(models):
    base, _ = models
    traffic = status_traffic(base)
    outcome = base.run(stimulus(base, apbs=traffic))
    assert "suppress" not in [decision.action for decision in outcome.decisions]
    assert sorted((copy.ident, copy.bitstring) for copy in outcome.copies) == [(5, 0b101), (9, 0b010)]
    assert [apb.read_data for apb in traffic if not apb.write] == [0, 0]
