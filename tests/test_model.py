#!/usr/bin/env python3
"""Tests of the reference model (pytest, or plain python)."""

import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import route_computer as rc  # noqa: E402


def fresh(lanes=16):
    return rc.RouteComputer(lanes)


def fill(model, dest, entries):
    """Writes (router, port, hops, congestion) for candidates 0 to 15."""
    for index, (router, port, hops, congestion) in enumerate(entries):
        model.write_path(dest, index, router, port, hops)
        model.write_congestion(dest, index, congestion)


def costly(router, count=16):
    return [(router, 31, 4, 255)] * count


# congestion update

def test_update_examples():
    assert rc.congestion_update(100, 0) == 87
    assert rc.congestion_update(0, 255) == 31


def test_update_every_pair():
    for old in range(256):
        for sample in range(256):
            new = rc.congestion_update(old, sample)
            assert new == old + (sample - old) // 8
            assert min(old, sample) <= new <= max(old, sample)


# cost

def test_slim_fly_example():
    model = fresh()
    model.write_register(rc.REG_BIAS, 0x20)
    model.write_register(rc.REG_LOAD_BASE + 7, 5)
    model.write_register(rc.REG_LOAD_BASE + 31, 200)
    entries = costly(0x100)
    entries[3] = (0x0AA, 7, 2, 10)
    fill(model, 0x123, entries)
    response = model.response(model.route(0x123, 0))
    assert response == rc.Response(0, 3, 0x0AA, 7, 2, 0x0200)


def test_hyperx_example():
    own, dest, width = 0x000, 0x053, 4
    assert rc.coordinates(dest, width) == (5, 3)
    assert rc.hyperx_path(own, 0x003, dest, width) == (2, False)
    assert rc.hyperx_path(own, 0x053, dest, width) == (2, False)
    assert rc.hyperx_path(own, 0x010, dest, width) == (3, True)


def test_hyperx_minimal_through_intermediate():
    model = fresh()
    model.write_register(rc.REG_TOPOLOGY, 0x14)
    model.write_register(rc.REG_BIAS, 0x100)
    model.write_register(rc.REG_LOAD_BASE + 1, 4)
    model.write_register(rc.REG_LOAD_BASE + 2, 7)
    model.write_register(rc.REG_LOAD_BASE + 31, 255)
    model.write_register(rc.REG_HEALTH_BASE + 0x1F, 0x7FFF)
    entries = costly(0x1FF)
    entries[0] = (0x003, 1, 1, 6)
    entries[1] = (0x053, 2, 1, 8)
    fill(model, 0x053, entries)
    response = model.response(model.route(0x053, 0))
    assert response == rc.Response(0, 0, 0x003, 1, 2, 0x140)
    model.write_register(rc.REG_LOAD_BASE + 1, 10)
    response = model.response(model.route(0x053, 0))
    assert response == rc.Response(0, 1, 0x053, 2, 2, 0x1E0)


def test_hyperx_field_width():
    assert rc.coordinates(0x1AB, 0) == (0x1AB, 0)
    assert rc.coordinates(0x1AB, 9) == (0, 0x1AB)
    assert rc.coordinates(0x1AB, 15) == (0, 0x1AB)
    assert rc.coordinates(0x1AB, 1) == (0xD5, 1)
    assert rc.hyperx_path(0x005, 0x005, 0x005, 4) == (1, False)
    assert rc.hyperx_path(0x000, 0x1FF, 0x000, 9) == (2, True)
    assert rc.hyperx_path(0x011, 0x000, 0x022, 4) == (4, True)


def test_saturation():
    top = rc.path_cost(255, 255, 0x3F, 0x3F, 4, True, 0xFFFF)
    assert top == 0xFFFF
    assert rc.path_cost(128, 128, 0x20, 0x20, 4, True, 0x8000) == 0xFFFF
    assert rc.path_cost(128, 128, 0x20, 0x20, 4, True, 0x7FFF) == 0xFFFF
    assert rc.path_cost(128, 128, 0x20, 0x20, 4, True, 0x7FFE) == 0xFFFE
    assert rc.path_cost(255, 255, 0x3F, 0x3F, 4, False, 0) == 0xFFFF


def test_ties_rotate():
    for lanes in (16, 12):
        model = fresh(lanes)
        fill(model, 0x040, [(0x040, 0, 1, 9)] * 16)
        for flow_hash in range(16):
            response = model.response(model.route(0x040, flow_hash))
            assert response.index == flow_hash % lanes


def test_unevaluated_candidates_ignored():
    model = fresh(12)
    entries = costly(0x050)
    entries[12] = (0x050, 0, 1, 0)
    fill(model, 0x050, entries)
    assert model.response(model.route(0x050, 0)).index == 0


def test_all_unhealthy():
    model = fresh()
    model.write_register(rc.REG_HEALTH_BASE + 1, 0x0000)
    entries = [(0x010 + index, 3, 2, 200 - index) for index in range(16)]
    fill(model, 0x123, entries)
    assert model.response(model.route(0x123, 0)) == rc.Response(1, 15, 0x01F, 3, 2, 2 * 185 * 16)
    model.write_register(rc.REG_HEALTH_BASE + 1, 0x0001)
    assert model.response(model.route(0x123, 0)).index == 0


# registers

def test_register_map():
    model = fresh()
    fill(model, 0x020, [(0x020, 5, 1, 1)] * 16)
    assert model.response(model.route(0x020, 0)).cost == 0x10
    model.write_register(0x045, 0xFFFF)
    model.write_register(0x1FF, 0xFFFF)
    assert model.response(model.route(0x020, 0)).cost == 0x10
    model.write_register(rc.REG_PATH_WEIGHT, 0xFFC8)
    assert model.response(model.route(0x020, 0)).cost == 0x08
    model.write_register(rc.REG_TOPOLOGY, 0xFFE0)
    assert not model.registers.hyperx and model.registers.x_width == 0
    model.write_register(rc.REG_OWN_ROUTER, 0xFE00)
    assert model.registers.own == 0


def test_register_write_between_routes():
    model = fresh()
    entries = costly(0x100)
    entries[2] = (0x100, 4, 1, 0)
    entries[5] = (0x100, 6, 1, 1)
    fill(model, 0x100, entries)
    first = model.route(0x100, 0)
    model.write_register(rc.REG_LOAD_BASE + 4, 2)
    second = model.route(0x100, 0)
    assert model.response(first).index == 2
    assert model.response(second).index == 5


def test_unwritten_entry_is_undefined():
    model = fresh()
    fill(model, 0x030, [(0x030, 0, 1, 0)] * 15)
    model.write_path(0x030, 15, 0x030, 0, 1)
    assert model.possible_responses(model.route(0x030, 0)) == {rc.UNDEFINED}


def test_lanes_from_package():
    assert 12 <= rc.read_lanes() <= 16
    with tempfile.TemporaryDirectory() as folder:
        package = Path(folder) / "rc_pkg.sv"
        package.write_text("package rc_pkg;\nendpackage\n")
        try:
            rc.read_lanes(package)
        except RuntimeError as error:
            assert "LANES" in str(error)
        else:
            raise AssertionError("a package without LANES was accepted")


# feedback order

def window_model():
    model = fresh()
    entries = [(0x080, 0, 1, 100)] * 16
    entries[0] = (0x080, 1, 1, 0)
    fill(model, 0x080, entries)
    return model


def test_feedback_window():
    model = window_model()
    early = model.route(0x080, 0, cycle=100)
    middle = model.route(0x080, 0, cycle=120)
    late = model.route(0x080, 0, cycle=101 + rc.UPDATE_DELAY)
    model.feedback(0x080, 0, 255, cycle=100)
    model.feedback(0x080, 0, 255, cycle=101)

    assert model.cut_range(early, 110) == (0, 0)
    assert model.possible_responses(early) == {rc.Response(0, 0, 0x080, 1, 1, 0)}
    assert model.cut_range(early, 111) == (0, 1)
    assert model.cut_range(middle, 130) == (0, 2)
    costs = {response.cost for response in model.possible_responses(middle)}
    assert costs == {0, 31 * 16, 59 * 16}
    assert {response.cost for response in model.responses_at_cut(middle, 1)} == {31 * 16}
    assert model.cut_range(late, late.cycle + 10) == (2, 2)
    assert model.possible_responses(late) == {rc.Response(0, 0, 0x080, 1, 1, 59 * 16)}


def test_feedback_drop_rule():
    model = window_model()
    kept = [model.feedback(0x080, 1, 10, cycle=200 + number) for number in range(10)]
    assert kept == [True] * 8 + [False] * 2
    spaced = [model.feedback(0x080, 1, 10, cycle=400 + 4 * number) for number in range(20)]
    assert all(spaced)


def test_dropped_sample_may_be_missing():
    model = window_model()
    for number in range(9):
        model.feedback(0x080, 0 if number == 8 else 1, 255, cycle=200 + number)
    route = model.route(0x080, 0, cycle=300)
    assert {response.cost for response in model.possible_responses(route)} == {0, 31 * 16}


def test_congestion_write_and_sample_order():
    model = window_model()
    model.write_congestion(0x080, 0, 80, cycle=500)
    model.feedback(0x080, 0, 0, cycle=510)
    route = model.route(0x080, 0, cycle=600)
    assert {response.cost for response in model.possible_responses(route)} == {70 * 16, 80 * 16}
    model.write_congestion(0x080, 0, 80, cycle=700)
    first = model.route(0x080, 0, cycle=701)
    assert {response.cost for response in model.possible_responses(first, 711)} == {80 * 16}
    model.feedback(0x080, 0, 0, cycle=701)
    route = model.route(0x080, 0, cycle=800)
    assert {response.cost for response in model.possible_responses(route)} == {70 * 16}


def test_path_write_then_route():
    model = fresh()
    fill(model, 0x0F0, costly(0x0F0))
    model.write_path(0x0F0, 9, 0x0F0, 0, 1)
    route = model.route(0x0F0, 0)
    assert model.response(route).index == 9


def test_reset():
    model = window_model()
    model.write_register(rc.REG_PORT_WEIGHT, 0x3F)
    model.write_register(rc.REG_LOAD_BASE + 1, 1)
    model.reset(cycle=1000)
    assert model.registers.port_weight == 0x10 and model.registers.load[1] == 0
    assert model.response(model.route(0x080, 0, cycle=1010)).cost == 0
    model.write_congestion(0x080, 0, 50, cycle=1020)
    model.reset(cycle=1022, uncertain_writes=1)
    costs = {response.cost for response in model.possible_responses(model.route(0x080, 0, cycle=1030))}
    assert costs == {0, 50 * 16}


# transaction log replay

REPLAY_LOG = """txn 9 ready
txn 20 request 1 128 0 {entry}
txn 21 request 2 128 0 10
txn 22 request 0 128 0 0
txn 32 response 32 0 0 128 3 1 160
txn 40 end 3 0 1 0
"""


def replay_log(**changes):
    log = REPLAY_LOG.format(entry=rc.make_path_entry(128, 3, 1))
    for old, new in changes.items():
        log = log.replace(old.replace("_", " "), new)
    return log.splitlines()


# One lane evaluated: candidate 0 is minimal, so cost = 10 * 1.0 = 160 in u12.4
def test_replay_agrees():
    result = rc.replay(rc.parse_transactions(replay_log()), lanes=1)
    assert result.errors == [] and result.exact == 1 and result.free == 0


def test_replay_mismatch():
    result = rc.replay(rc.parse_transactions(replay_log(**{"1_160": "1 161"})), lanes=1)
    assert len(result.errors) == 1 and "got Response" in result.errors[0]


def test_replay_end_counts():
    result = rc.replay(rc.parse_transactions(replay_log(**{"end_3": "end 4"})), lanes=1)
    assert len(result.errors) == 1 and "end line counts" in result.errors[0]


def test_replay_rejects_bad_logs():
    bad_logs = {
        "empty": [],
        "truncated": replay_log()[:-1],
        "unknown kind": replay_log() + ["txn 41 pause"],
        "short line": [line.replace(" 160", "") for line in replay_log()],
        "not a number": [line.replace("request 2", "request x") for line in replay_log()],
        "foreign line": ["BENCH PASS"] + replay_log(),
        "cycle order": [replay_log()[1], replay_log()[0]] + replay_log()[2:],
    }
    for name, lines in bad_logs.items():
        try:
            rc.parse_transactions(lines)
        except ValueError:
            continue
        raise AssertionError(f"{name} log parsed")


def main():
    tests = [(name, test) for name, test in globals().items()
             if name.startswith("test_") and callable(test)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
