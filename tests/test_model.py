import copy as copying
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bier_model as model  # noqa: E402
import gen_cases  # noqa: E402

TRAFFIC_RUNS = ("directed", "random_1", "random_2", "liveness", "rewrite", "backup_load", "zero")


@pytest.fixture(scope="module")
def runs():
    return {name: gen_cases.build(name) for name in TRAFFIC_RUNS + ("workload",)}


# CHECKS
def check_bits_once(packets):
    """Every bit leaves in exactly one copy or is dropped on tunnel 0, never in a primary and a tunnel copy."""
    for packet in packets:
        seen = 0
        primary = 0
        tunnel = 0
        for copy in packet.copies:
            assert copy.bitstring, f"packet {packet.ident}: empty copy"
            assert not seen & copy.bitstring, f"packet {packet.ident}: a bit left twice"
            seen |= copy.bitstring
            if copy.kind == 0:
                primary |= copy.bitstring
            else:
                tunnel |= copy.bitstring
        assert not seen & packet.dropped, f"packet {packet.ident}: a dropped bit also left in a copy"
        assert not primary & tunnel, f"packet {packet.ident}: a bit in a primary and a tunnel copy"
        assert not tunnel & ~packet.moved, f"packet {packet.ident}: tunnel copy of a bit never moved to backup"
        assert seen | packet.dropped == packet.bitstring, f"packet {packet.ident}: bits lost or invented"


def check_pins_match_engines(outcome):
    """Each engine copy reaches the pins exactly three edges after its decision."""
    decided = sorted((copy.decided, copy.engine) for packet in outcome.packets for copy in packet.copies)
    shown = sorted((copy.when - 3, copy.engine) for copy in outcome.copies)
    assert decided == shown


def check_one_copy_per_engine(decisions):
    steps = set()
    for decision in decisions:
        key = (decision.engine, decision.edge)
        assert key not in steps, f"engine {decision.engine} decided twice at edge {decision.edge}"
        steps.add(key)


def check_streams(copies):
    slots = set()
    for copy in copies:
        key = (copy.stream, copy.when)
        assert key not in slots, f"two copies on stream {copy.stream} after edge {copy.when}"
        slots.add(key)


def check_liveness(outcome):
    """No primary copy leaves for a neighbor that was down at the live_up pins five edges earlier."""
    for copy in outcome.copies:
        if copy.kind == 0:
            bit = model.header_subdomain(copy.header) * 32 + copy.ident
            assert (outcome.lives[copy.when - 5] >> bit) & 1, (
                f"copy after edge {copy.when} to neighbor {copy.ident}, down at edge {copy.when - 5}")


# PROPERTIES ON THE GENERATED TRAFFIC
@pytest.mark.parametrize("name", TRAFFIC_RUNS)
def test_every_bit_leaves_once(runs, name):
    outcome = runs[name].outcome
    finished = [packet for packet in outcome.packets if packet.finished >= 0]
    assert len(finished) == len(outcome.packets)
    check_bits_once(finished)
    check_pins_match_engines(outcome)


@pytest.mark.parametrize("name", TRAFFIC_RUNS)
def test_one_copy_per_engine_per_cycle(runs, name):
    check_one_copy_per_engine(runs[name].outcome.decisions)
    check_streams(runs[name].outcome.copies)


@pytest.mark.parametrize("name", TRAFFIC_RUNS)
def test_no_copy_to_down_neighbor(runs, name):
    check_liveness(runs[name].outcome)


def test_workload_engine_copy_rate(runs):
    assert runs["workload"].outcome.figures[0] == 1.0


# THE CHECKS FAIL ON BAD INPUT
def test_checks_catch_faults(runs):
    outcome = runs["random_1"].outcome
    packet = next(packet for packet in outcome.packets if len(packet.copies) >= 2)

    twice = copying.copy(packet)
    twice.copies = packet.copies + [packet.copies[0]]
    with pytest.raises(AssertionError):
        check_bits_once([twice])

    lost = copying.copy(packet)
    lost.copies = packet.copies[1:]
    with pytest.raises(AssertionError):
        check_bits_once([lost])

    doubled = outcome.decisions[:1] * 2
    with pytest.raises(AssertionError):
        check_one_copy_per_engine(doubled)

    with pytest.raises(AssertionError):
        check_streams(outcome.copies[:1] * 2)

    stale = copying.copy(outcome)
    stale.lives = {edge: 0 for edge in outcome.lives}
    with pytest.raises(AssertionError):
        check_liveness(stale)


# A LONE ENGINE
def lone_packet(engines, neighbors):
    case = gen_cases.Case("lone", 5)
    row = 2 * 8 + 3
    positions = [index * 7 + 3 for index in range(neighbors)]
    for index, bit in enumerate(positions):
        case.bind(row, bit, index, 0)
    start = case.apb_idle_edge()
    case.desc(0, start, row, gen_cases.mask_of(positions))
    case.stimulus.end = start + 200
    return model.run(case.stimulus, engines)


@pytest.mark.parametrize("engines", (1, 2))
def test_lone_engine_one_copy_per_cycle(engines):
    outcome = lone_packet(engines, 20)
    packet = outcome.packets[0]
    edges = [copy.decided for copy in packet.copies]
    assert len(edges) == 20
    assert edges == list(range(packet.fetched + 4, packet.fetched + 24))
    assert [copy.when for copy in outcome.copies] == [edge + 3 for edge in edges]
    assert packet.accepted + 2 == packet.fetched


def test_unwritten_position_is_refused():
    case = gen_cases.Case("unwritten", 6)
    case.bind(0, 10, 1, 0)
    start = case.apb_idle_edge()
    case.desc(0, start, 0, (1 << 10) | (1 << 11))
    case.stimulus.end = start + 100
    with pytest.raises(model.ModelError):
        model.run(case.stimulus)


# THE COMMITTED VECTOR FILES
@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
def test_generator_reproduces_files(name):
    committed = (ROOT / "tests" / "cases" / f"{name}.hex").read_bytes()
    assert gen_cases.build(name).text.encode() == committed


# IDLE WINDOWS
@pytest.mark.parametrize("name", TRAFFIC_RUNS + ("workload",))
def test_idle_windows_hold_no_packet(runs, name):
    case = runs[name]
    windows = [window for window in case.stimulus.windows if window.figure == model.IDLE_WINDOW]
    release = min(reset.release_time for reset in case.stimulus.resets if reset.pin == model.RST_N)
    assert windows
    assert windows[0].first > model.first_clk_edge_after(release) + gen_cases.RESET_SETTLE
    for before, after in zip(windows, windows[1:]):
        assert before.last < after.first
    # A packet enters the unit at its acceptance edge and leaves it at the edge of its last decision.
    for packet in case.outcome.packets:
        for window in windows:
            assert window.last <= packet.accepted or window.first > packet.finished, (
                f"packet {packet.ident} in the idle window {window.first} to {window.last}")


def test_idle_windows_leave_out_table_writes():
    case = gen_cases.Case("idle", 7)
    case.bind(0, 3, 1, 2)
    case.finish()
    windows = [window for window in case.stimulus.windows if window.figure == model.IDLE_WINDOW]
    busy = [edge for edge in range(1, case.stimulus.end + 1)
            if not any(window.first <= edge <= window.last for window in windows)]
    access = model.first_clk_edge_after(model.pclk_time(case.stimulus.apbs[0].complete_edge))
    # The slice reads the row three edges and writes it four edges after the access, all before it completes.
    assert any(access - 80 < edge < access and edge + 1 in busy for edge in busy)
    assert windows[-1].last == case.stimulus.end
