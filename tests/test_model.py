import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import sgm_model as model  # noqa: E402
from sgm_model import Pixel  # noqa: E402

ERRORS = 1 << model.OFF_GRID | 1 << model.STRAY | 1 << model.ROW_ERROR
PENDING = 1 << model.PENDING
ACTIVE = 1 << model.ACTIVE
DROPPED = 1 << model.APPLY_DROPPED


def zero_row(width):
    return [Pixel(0, 0, 0) for _ in range(width)]


def test_winner_ties_go_to_lower_index():
    assert model.winner([7, 3, 9, 3]) == 1
    assert model.winner([5] * 64) == 0


def test_right_disparity_ties_and_row_end():
    # column 0 sees S(0, 0) = 4 and S(1, 1) = 4, column 1 has only d = 0
    sums = [[4] + [9] * 63, [9, 4] + [9] * 62]
    assert model.right_disparities(sums) == [0, 0]
    sums[1][1] = 3
    assert model.right_disparities(sums) == [1, 0]


def test_path_cost_saturates_at_255():
    assert model.path_step([24, 24, 24], [0, 255, 255], 200, 255) == [24, 224, 255]
    assert model.path_step([10, 0], [255, 255], 200, 255) == [10, 0]


def test_path_penalties():
    assert model.path_step([5, 5], [10, 100], 8, 32) == [5, 13]
    assert model.path_step([3, 3, 3], [0, 90, 200], 8, 32) == [3, 11, 35]


def test_disparity_edge_cost():
    rights = [0x000000, 0x000001, 0x000003, 0x000007]
    pixels = [Pixel(0x00000F if x == 0 else 0x000007, right, 0) for x, right in enumerate(rights)]
    assert model.disparity_costs(pixels, 0) == [4] + [24] * 63
    assert model.disparity_costs(pixels, 3) == [0, 1, 2, 3] + [24] * 60


def test_change_edge_cost_at_both_ends():
    priors = [0x000000, 0x000001, 0x000003, 0x000007]
    pixels = [Pixel(0x000007 if x == 3 else 0, 0, prior) for x, prior in enumerate(priors)]
    assert model.change_costs(pixels, 0) == [24] * 13 + [3, 2, 1, 0] + [24] * 15
    assert model.change_costs(pixels, 3) == [24] * 16 + [0, 1, 2, 3] + [24] * 12


def test_change_range_inside_a_row():
    pixels = zero_row(40)
    assert model.change_costs(pixels, 20) == [0] * 32
    assert model.change_costs(pixels, 24) == [24] + [0] * 31
    assert model.change_costs(pixels, 14) == [0] * 31 + [24]


def test_path_starts_take_the_cost():
    config = model.Config(enable=1, width=32, height=2)
    first = model.compute_row(zero_row(32), config)
    for x in (0, 5, 31):
        expected = [0] * (x + 1) + [24] * (63 - x)
        for name in ("upper_left", "up", "upper_right"):
            assert first.paths[name][x][0] == expected
    assert first.paths["left"][0][0] == [0] + [24] * 63
    assert first.paths["left"][0][1] == [0] * 17 + [24] * 15

    second = model.compute_row(zero_row(32), config, first.paths)
    assert second.paths["upper_left"][0][0] == [0] + [24] * 63
    assert second.paths["upper_right"][31][0] == [0] * 32 + [24] * 32
    assert second.paths["upper_right"][31][1] == [24] * 16 + [0] * 16


def test_left_right_test():
    right = [3, 9, 4, 2, 0, 0]
    assert model.left_right_valid(2, 3, right) == 0
    assert model.left_right_valid(3, 3, right) == 1
    assert model.left_right_valid(5, 3, right) == 1
    right[2] = 5
    assert model.left_right_valid(5, 3, right) == 0
    right[2] = 2
    assert model.left_right_valid(5, 3, right) == 1


def test_temporal_test_boundaries():
    assert model.temporal_valid(1, 0, -1, 10, 10) == 0
    assert model.temporal_valid(1, 0, 0, 10, 10) == 1
    assert model.temporal_valid(1, 60, 3, 10, 10) == 1
    assert model.temporal_valid(1, 60, 4, 10, 10) == 0
    assert model.temporal_valid(1, 20, 0, 11, 10) == 0
    assert model.temporal_valid(0, 20, 0, 0, 10) == 0


def test_result_lines():
    result = model.Result(7, 1, 0, 0x2A, 1, -1, 0)
    assert result.line() == "7 1 0 2a 1 1f 0"
    assert model.Result(8, 0, 0).line() == "8 0 0 xx x xx x"


def settled_engine():
    engine = model.Engine()
    engine.idle(model.POWER_UP_SLOTS)
    return engine


def configured_engine(**fields):
    engine = settled_engine()
    for address, data in model.Config(**fields).registers().items():
        engine.write(address, data)
    engine.write(model.APPLY, 1)
    engine.idle(12)
    return engine


def status(engine):
    return engine.read(model.STATUS)


def bits(engine, mask):
    value, known = status(engine)
    assert known & mask == mask
    return value & mask


def send_row(engine, width, stripe_start=False):
    engine.pixel(1, int(stripe_start), Pixel(0, 0, 0))
    for _ in range(width - 1):
        engine.pixel(0, 0, Pixel(0, 0, 0))


def test_apply_in_first_slot_is_refused():
    engine = model.Engine()
    assert status(engine)[1] & PENDING == 0
    engine.write(model.CTRL, 1)
    with pytest.raises(model.ModelError):
        engine.write(model.APPLY, 1)

    engine = settled_engine()
    assert bits(engine, PENDING) == 0
    engine.write(model.APPLY, 1)
    assert bits(engine, PENDING) == PENDING


def test_power_up_takes_the_reset_set():
    engine = settled_engine()
    engine.pixel(0, 0, Pixel(1, 2, 3))
    engine.pixel(1, 0, Pixel(1, 2, 3))
    send_row(engine, 32, stripe_start=True)
    engine.off_grid(2, 0, 0, Pixel(1, 2, 3))
    engine.idle(4)
    assert engine.config == model.Config()
    assert not engine.grid
    assert engine.finish() == []
    assert bits(engine, ERRORS | ACTIVE | PENDING) == 0


def test_only_an_accepted_stripe_start_sets_the_grid():
    engine = settled_engine()
    send_row(engine, 32, stripe_start=True)
    engine.off_grid(3, 0, 0, Pixel(0, 0, 0))
    engine.idle(4)
    assert not engine.grid
    assert bits(engine, ERRORS) == 0

    for address, data in model.Config(enable=1, width=32, height=1).registers().items():
        engine.write(address, data)
    engine.write(model.APPLY, 1)
    engine.idle(12)
    send_row(engine, 32, stripe_start=True)
    assert engine.grid
    engine.off_grid(3, 0, 0, Pixel(0, 0, 0))
    engine.idle(4)
    assert bits(engine, ERRORS) == 1 << model.OFF_GRID
    assert len(engine.finish()) == 32


def test_stripe_start_between_slots_before_the_grid_is_refused():
    engine = settled_engine()
    with pytest.raises(model.ModelError):
        engine.off_grid(3, 1, 1, Pixel(0, 0, 0))


def test_apply_while_pending_is_dropped():
    engine = settled_engine()
    engine.write(model.CTRL, 1)
    engine.write(model.GEOMETRY, 1 << 16 | 32)
    engine.write(model.THRESHOLD, 100)
    engine.write(model.APPLY, 1)
    assert status(engine)[0] & 0x801 == 0x001

    engine.write(model.THRESHOLD, 50)
    engine.write(model.APPLY, 1)
    assert status(engine)[0] & 0x801 == 0x801
    assert engine.read(model.THRESHOLD) == (50, model.WORD)

    engine.idle(12)
    engine.pixel(1, 1, Pixel(0, 0, 0))
    assert engine.config.threshold == 100
    for _ in range(31):
        engine.pixel(0, 0, Pixel(0, 0, 0))
    engine.idle(4)
    assert bits(engine, DROPPED | ACTIVE | PENDING) == DROPPED

    engine.write(model.STATUS, 0x800)
    assert status(engine)[0] & 0x800 == 0


def test_cut_row_is_unspecified():
    engine = configured_engine(enable=1, width=32, height=2)
    send_row(engine, 32, stripe_start=True)
    engine.pixel(1, 0, Pixel(0, 0, 0))
    engine.idle(1)
    engine.pixel(0, 0, Pixel(0, 0, 0))
    engine.idle(4)
    results = engine.finish()
    assert len(results) == 33
    assert all(result.specified for result in results[:32])
    assert results[32].line() == "32 1 0 xx x xx x"
    assert status(engine)[0] & 0x600 == 0x600


def test_active_is_a_level():
    engine = configured_engine(enable=1, width=32, height=2)
    send_row(engine, 32, stripe_start=True)
    engine.idle(4)
    assert bits(engine, ACTIVE) == ACTIVE
    send_row(engine, 32)
    assert status(engine)[1] & ACTIVE == 0
    engine.idle(4)
    assert bits(engine, ACTIVE | ERRORS) == 0

    # a cut last row leaves ACTIVE open until the next stripe start
    send_row(engine, 32, stripe_start=True)
    send_row(engine, 20)
    engine.idle(8)
    assert status(engine)[1] & ACTIVE == 0
    send_row(engine, 32, stripe_start=True)
    engine.idle(4)
    assert bits(engine, ACTIVE | ERRORS) == ACTIVE | 1 << model.ROW_ERROR


def test_row_start_inside_the_last_row_cuts_it():
    engine = configured_engine(enable=1, width=32, height=2)
    send_row(engine, 32, stripe_start=True)
    send_row(engine, 10)
    engine.pixel(1, 0, Pixel(0, 0, 0))
    engine.idle(4)
    assert bits(engine, ERRORS) == 1 << model.ROW_ERROR | 1 << model.STRAY
    results = engine.finish()
    assert len(results) == 42
    assert not any(result.specified for result in results[32:])


def test_disabled_stripe_start_cuts_the_row_and_takes_the_copy():
    engine = configured_engine(enable=1, width=32, height=2)
    send_row(engine, 32, stripe_start=True)
    engine.write(model.CTRL, 0)
    engine.write(model.APPLY, 1)
    send_row(engine, 12)
    engine.pixel(1, 1, Pixel(0, 0, 0))
    engine.pixel(0, 0, Pixel(0, 0, 0))
    engine.pixel(1, 0, Pixel(0, 0, 0))
    engine.idle(4)
    assert engine.config.enable == 0
    assert bits(engine, ERRORS | ACTIVE | PENDING) == 1 << model.ROW_ERROR

    engine.off_grid(1, 0, 0, Pixel(0, 0, 0))
    engine.idle(4)
    assert bits(engine, ERRORS) == 1 << model.ROW_ERROR | 1 << model.OFF_GRID
    assert len(engine.finish()) == 44


def test_compute_reset_reloads_the_applied_set():
    engine = configured_engine(enable=1, threshold=100, width=32, height=1)
    send_row(engine, 32, stripe_start=True)
    engine.write(model.THRESHOLD, 60)
    engine.write(model.APPLY, 1)
    engine.write(model.THRESHOLD, 30)
    engine.idle(12)
    engine.compute_reset(12)

    # the pending apply is taken by the reload, the later shadow write is not
    assert status(engine)[1] & PENDING == 0
    send_row(engine, 32, stripe_start=True)
    assert engine.stripe is None
    assert engine.config.threshold == 60
    assert not engine.copy_due

    engine.idle(4)
    engine.compute_reset(12)
    engine.pixel(1, 1, Pixel(0, 0, 0))
    assert engine.config.threshold == 60


def test_apply_near_the_end_of_a_compute_reset():
    engine = configured_engine(enable=1, width=32, height=1)
    engine.compute_reset(12)
    engine.idle(model.ORDER_SLOTS - 1)
    with pytest.raises(model.ModelError):
        engine.write(model.APPLY, 1)

    engine = configured_engine(enable=1, width=32, height=1)
    engine.compute_reset(12)
    engine.idle(model.ORDER_SLOTS)
    assert bits(engine, PENDING | DROPPED) == 0
    engine.write(model.APPLY, 1)
    assert bits(engine, PENDING | DROPPED) == PENDING


def test_errors_are_sticky_until_a_compute_reset():
    engine = configured_engine(enable=1, width=32, height=2)
    send_row(engine, 32, stripe_start=True)
    engine.off_grid(4, 0, 0, Pixel(0, 0, 0))
    engine.pixel(0, 0, Pixel(0, 0, 0))
    engine.idle(4)
    assert bits(engine, ERRORS) == 1 << model.OFF_GRID | 1 << model.STRAY
    send_row(engine, 32, stripe_start=True)
    send_row(engine, 32)
    engine.idle(4)
    assert bits(engine, ERRORS) == 1 << model.OFF_GRID | 1 << model.STRAY

    engine.fabric_reset(12)
    engine.idle(16)
    assert bits(engine, ERRORS) == 1 << model.OFF_GRID | 1 << model.STRAY
    engine.compute_reset(12)
    engine.idle(4)
    assert bits(engine, ERRORS | ACTIVE) == 0


def test_apply_soon_after_a_fabric_reset_is_refused():
    engine = configured_engine(enable=1, width=32, height=1)
    engine.fabric_reset(12)
    engine.idle(1)
    assert status(engine)[1] & PENDING == 0
    with pytest.raises(model.ModelError):
        engine.write(model.APPLY, 1)

    engine = configured_engine(enable=1, width=32, height=1)
    engine.fabric_reset(12)
    engine.idle(12 // 2 + 1 + model.FABRIC_PENDING_SLOTS)
    engine.write(model.APPLY, 1)
    assert bits(engine, PENDING | DROPPED) == PENDING


def test_fabric_reset_during_a_reload():
    engine = configured_engine(enable=1, width=32, height=1)
    engine.compute_reset(12)
    engine.idle(3)
    with pytest.raises(model.ModelError):
        engine.fabric_reset(12)

    # both resets together reload the reset set once hresetn is high again
    engine = configured_engine(enable=1, threshold=60, width=32, height=1)
    engine.fabric_reset(12)
    engine.compute_reset(12)
    with pytest.raises(model.ModelError):
        engine.pixel(1, 1, Pixel(0, 0, 0))

    engine = configured_engine(enable=1, threshold=60, width=32, height=1)
    engine.fabric_reset(12)
    engine.compute_reset(12)
    engine.idle(16)
    assert bits(engine, PENDING | ACTIVE | ERRORS | DROPPED) == 0
    send_row(engine, 32, stripe_start=True)
    assert engine.config == model.Config()
    assert engine.finish() == []
