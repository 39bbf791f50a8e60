# Loop controller tests

import math

import pytest

from ical_model import (
    PHASES, STAT_R, Coefficients, LoopController, Settings, StatisticsMemory, inner_run,
    is_even, outer_step, record_counts, schedule_store, window_min, window_reset, window_store,
)


def closed_epoch(s1, s2, r, epoch=0, generation=0, samples=None):
    samples = samples or [16] * PHASES
    memory = StatisticsMemory()
    memory.begin_epoch(epoch, generation)
    for phase in range(PHASES):
        memory.update(phase, s1[phase], s2[phase], r[phase], samples[phase])
    memory.close()
    return memory


def test_offset_updates():
    s1 = [0, 5, -5, 6, -6, 100, -100, 1, -1, 0, 0, 0, 0, 0, 0, 0]
    memory = closed_epoch(s1, [1000] * 16, [0] * 16)
    active = Coefficients(offset=[0] * 5 + [2047, -2048] + [0] * 9)
    settings = Settings(deadband_offset=5, step_offset=3)
    new = inner_run(memory, 0, active, settings)

    # dead band is exclusive, sign(0) is 0, rails hold
    assert new.offset[:9] == [0, 0, 0, 3, -3, 2047, -2048, 0, 0]
    assert new.gain == active.gain


def test_gain_updates():
    base = 1 << 30
    s2 = [base] * 16
    s2[3] = base + (3 << 16)
    s2[4] = base - (3 << 16)
    s2[5] = base + (2 << 16) + 1
    s2[6] = base - (2 << 16)
    memory = closed_epoch([0] * 16, s2, [0] * 16)
    active = Coefficients(gain=[16384] * 16)
    new = inner_run(memory, 0, active, Settings(deadband_gain=2, step_gain=7))
    assert new.gain[3:7] == [16384 - 7, 16384 + 7, 16384 - 7, 16384]
    assert new.gain[:3] == [16384] * 3 and new.gain[7:] == [16384] * 9

    # rails
    s2 = [0] * 16
    s2[0], s2[1] = 1 << 39, 1 << 40
    memory = closed_epoch([0] * 16, s2, [0] * 16)
    active = Coefficients(gain=[0, 3] + [65535] * 14)
    new = inner_run(memory, 0, active, Settings(step_gain=255))
    assert new.gain == [0, 0] + [65535] * 14


def test_gain_reference_is_phase_0():
    # phase 0 alone is high: only the other 15 move, all up
    s2 = [0] * 16
    s2[0] = 17
    memory = closed_epoch([0] * 16, s2, [0] * 16)
    new = inner_run(memory, 0, Coefficients(), Settings())
    assert new.gain[0] == 16384 and new.gain[1:] == [16385] * 15

    # phase 0 never moves, whatever the others hold
    memory = closed_epoch([0] * 16, [5] + [0] * 7 + [9] * 8, [0] * 16)
    new = inner_run(memory, 0, Coefficients(), Settings(step_gain=3))
    assert new.gain == [16384] + [16387] * 7 + [16381] * 8


@pytest.mark.parametrize("negative", [False, True])
def test_skew_updates(negative):
    polarity = -1 if negative else 1

    # metrics 800, 0 and -400 for track-and-holds 1 to 3
    sums = [0, 400, 300, 100]
    active = Coefficients(skew=[5, 2047, 10, 20])
    new = outer_step(sums, active, Settings(step_skew=4, skew_negative=negative))
    assert new.skew[0] == 5
    assert new.skew[1] == min(2047 + 4 * polarity, 2047)
    assert new.skew[2] == 10
    assert new.skew[3] == 20 - 4 * polarity

    # dead band is exclusive
    new = outer_step(sums, active, Settings(step_skew=4, deadband_skew=3))
    assert new.skew == [5, 2047, 10, 20]
    edge = 3 << 14
    new = outer_step([0, 0, edge, -edge], active, Settings(step_skew=4, deadband_skew=3))
    assert new.skew == [5, 2047, 10, 20]
    new = outer_step([0, 0, edge + 1, -edge - 1], active, Settings(step_skew=4, deadband_skew=3))
    assert new.skew == [5, 2047, 10, 16]


def test_busy_write_splits_inner_run_r3_5():
    # offsets 1 and 4 above the old dead band alone, gains 2 and 5 above both
    s1 = [0, 10, 0, 0, -10, 0, 30, 0, 0, 0, 0, 0, -30, 0, 0, 0]
    base = 1 << 30
    s2 = [base] * 16
    s2[2], s2[5] = base + (9 << 16), base - (9 << 16)
    memory = closed_epoch(s1, s2, [0] * 16)
    active = Coefficients(offset=[100] * 16, gain=[16384] * 16)
    old = Settings(deadband_offset=5, step_offset=2, deadband_gain=1, step_gain=3)
    new = Settings(deadband_offset=20, step_offset=7, deadband_gain=1, step_gain=5)

    # the split at 0 is the new settings and past the last decision the old
    assert inner_run(memory, 0, active, old, change=(new, 0, 0)) == inner_run(memory, 0, active, new)
    assert inner_run(memory, 0, active, old, change=(new, 32, 32)) == inner_run(memory, 0, active, old)

    # the step is read after the compare, so it may turn one decision sooner
    for band_from in range(33):
        for step_from in (band_from - 1, band_from):
            result = inner_run(memory, 0, active, old, change=(new, band_from, max(step_from, 0)))
            for phase in range(16):
                moves = (result.offset[phase] - 100, 16384 - result.gain[phase])
                decided_late = (2 * phase >= band_from, 2 * phase + 1 >= band_from)
                stepped_late = (2 * phase >= step_from, 2 * phase + 1 >= step_from)
                band = new.deadband_offset if decided_late[0] else old.deadband_offset
                step = new.step_offset if stepped_late[0] else old.step_offset
                expected = step * (1 if s1[phase] > 0 else -1) if abs(s1[phase]) > band else 0
                assert moves[0] == expected, (band_from, step_from, phase)
                step = new.step_gain if stepped_late[1] else old.step_gain
                metric = s2[phase] - s2[0]
                expected = step * (1 if metric > 0 else -1) if abs(metric) > 1 << 16 else 0
                assert moves[1] == expected, (band_from, step_from, phase)


def test_busy_write_splits_outer_step_r3_5():
    # metrics 800, 0 and -400 for track-and-holds 1 to 3
    sums = [0, 400, 300, 100]
    active = Coefficients(skew=[0, 0, 0, 0])
    old = Settings(step_skew=4)
    new = Settings(step_skew=9, deadband_skew=1)
    outcomes = [outer_step(sums, active, old, change=(new, split, split)).skew for split in range(4)]
    # the new dead band of 1 << 16 stops every skew
    assert outcomes == [[0, 0, 0, 0], [0, 4, 0, 0], [0, 4, 0, 0], [0, 4, 0, -4]]
    assert outer_step(sums, active, old, change=(new, 1, 0)).skew == [0, 9, 0, 0]


def test_skew_metric_follows_one_track_and_hold():
    # a gap sum moved on either side of track-and-hold 2 alone moves c_2 alone
    base = 1 << 30
    sums = [base, base - 1000, base + 1000, base]
    new = outer_step(sums, Coefficients(), Settings(step_skew=1))
    assert new.skew == [0, 0, 1, 0]

    # skews of track-and-holds 1 and 3 alone leave c_2 where it is
    sums = [base - 1000, base + 1000, base + 1000, base - 1000]
    new = outer_step(sums, Coefficients(), Settings(step_skew=1))
    assert new.skew == [0, 1, 0, -1]


def test_swap_only_on_change():
    controller = LoopController()
    memory = closed_epoch([0] * 16, [5] * 16, [0] * 16)
    decision = controller.process(memory, 0, 0, Coefficients(), Settings())
    assert decision.action == "inner" and decision.coefficients is None

    s1 = [0] * 16
    s1[4] = -1
    memory = closed_epoch(s1, [5] * 16, [0] * 16)
    decision = controller.process(memory, 0, 0, Coefficients(), Settings())
    assert decision.coefficients.offset[4] == -1

    # a step that the rail swallows changes nothing
    memory = closed_epoch(s1, [5] * 16, [0] * 16)
    decision = controller.process(memory, 0, 0, Coefficients(offset=[-2048] * 16), Settings())
    assert decision.coefficients is None


def test_schedule_and_clean_epochs():
    settings = Settings(schedule_p=2, schedule_n=3, freeze_inner=True)
    controller = LoopController()
    r = [0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    actions = []
    generation = 0
    for epoch in range(14):
        # a swap lands during epoch 5
        start = generation
        if epoch == 5:
            generation += 1
        memory = closed_epoch([0] * 16, [0] * 16, [v << 20 for v in r], epoch, start)
        decision = controller.process(memory, epoch, generation, Coefficients(), settings)
        actions.append(decision.action)
        if decision.action == "outer":
            assert decision.coefficients.skew == [0, 1, -1, -1]
    assert actions == ["inner", "inner", "clean", "clean", "outer",
                       "inner", "inner", "clean", "clean", "outer",
                       "inner", "inner", "clean", "clean"]

    # an unclean epoch in the outer phase clears the count
    controller = LoopController()
    actions = []
    for epoch in range(7):
        memory = closed_epoch([0] * 16, [0] * 16, [0] * 16, epoch, 0)
        decision = controller.process(memory, epoch, 1 if epoch == 3 else 0, Coefficients(), settings)
        actions.append(decision.action)
    assert actions == ["inner", "inner", "clean", "unclean", "clean", "clean", "outer"]


def test_both_frozen_is_idle_and_counts():
    controller = LoopController()
    settings = Settings(freeze_inner=True, freeze_outer=True, schedule_p=2, schedule_n=3)
    states = []
    for epoch in range(6):
        # give no memory, so any read fails
        decision = controller.process(None, epoch, 0, Coefficients(), settings)
        assert decision.action == "idle" and decision.coefficients is None
        states.append((controller.outer, controller.inner_done, controller.clean))
    print("idle states:", states)
    assert states == [(False, 1, 0), (True, 0, 0), (True, 0, 1),
                      (True, 0, 2), (False, 0, 0), (False, 1, 0)]
    assert controller.sums == [0] * 4

    # unfreeze the outer loop in the outer phase and carry on from the count
    controller = LoopController()
    r = [0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    memory = closed_epoch([0] * 16, [0] * 16, [v << 20 for v in r])
    actions = [controller.process(None, 0, 0, Coefficients(), settings).action for _ in range(3)]
    settings.freeze_outer = False
    for _ in range(4):
        decision = controller.process(memory, 0, 0, Coefficients(), settings)
        actions.append(decision.action)
    print("actions:", actions)
    assert actions == ["idle", "idle", "idle", "clean", "outer", "inner", "inner"]

    # one frozen loop still lets the phases alternate
    controller = LoopController()
    settings = Settings(freeze_inner=True, schedule_p=1, schedule_n=1)
    actions = [controller.process(memory, 0, 0, Coefficients(), settings).action for _ in range(4)]
    assert actions == ["inner", "outer", "inner", "outer"]


def test_uneven_epoch_skips_gain_sr4():
    s1 = [3] * 8 + [-3] * 8
    s2 = [1 << 30] * 8 + [3 << 28] * 8
    even = closed_epoch(s1, s2, [0] * 16)
    uneven = closed_epoch(s1, s2, [0] * 16, samples=[16] * 8 + [12] * 8)
    assert is_even(even, 0) and not is_even(uneven, 0)
    assert record_counts(uneven, 0) == [16] * 8 + [12] * 8

    # offsets move in both, gains only in the even epoch
    for memory in (even, uneven):
        new = inner_run(memory, 0, Coefficients(), Settings())
        assert new.offset == [1] * 8 + [-1] * 8
    assert inner_run(even, 0, Coefficients(), Settings()).gain == [16384] * 8 + [16385] * 8
    assert inner_run(uneven, 0, Coefficients(), Settings()).gain == [16384] * 16
    assert inner_run(uneven, 0, Coefficients(), Settings(), even_rule=False).gain == \
        [16384] * 8 + [16385] * 8

    # a clean but uneven epoch in the outer phase clears the sums and the count
    settings = Settings(schedule_p=1, schedule_n=2, freeze_inner=True)
    r = [v << 20 for v in range(16)]
    controller = LoopController()
    actions = []
    for epoch in range(6):
        samples = [16] * 15 + [0] if epoch == 2 else None
        memory = closed_epoch([0] * 16, [0] * 16, r, epoch, 0, samples)
        actions.append(controller.process(memory, epoch, 0, Coefficients(), settings).action)
        if epoch == 1:
            assert controller.sums != [0] * 4 and controller.clean == 1
        if epoch == 2:
            assert controller.sums == [0] * 4 and controller.clean == 0
    print("actions:", actions)
    assert actions == ["inner", "clean", "uneven", "clean", "outer", "inner"]


def test_swap_clears_outer_sums_sr9():
    memory = closed_epoch([0] * 16, [0] * 16, [v << 20 for v in range(16)])
    controller = LoopController()
    settings = Settings(schedule_p=1, schedule_n=4, freeze_inner=True)
    actions = [controller.process(memory, 0, 0, Coefficients(), settings).action for _ in range(3)]
    assert actions == ["inner", "clean", "clean"]
    assert controller.clean == 2 and controller.sums != [0] * 4

    # clear on a swap, in the outer phase and while idle
    controller.swap()
    assert controller.outer and controller.clean == 0 and controller.sums == [0] * 4
    settings.freeze_outer = True

    # an idle epoch with a swap in it is not clean, the next one counts
    counts = []
    for swap in (False, False, True, False):
        if swap:
            controller.swap()
        controller.process(None, 0, 0, Coefficients(), settings)
        counts.append(controller.clean)
    print("idle counts:", counts)
    assert controller.outer and counts == [0, 1, 0, 1]

    # an idle inner epoch counts with a swap in it
    controller = LoopController()
    settings = Settings(schedule_p=2, schedule_n=4, freeze_inner=True, freeze_outer=True)
    controller.process(None, 0, 0, Coefficients(), settings)
    controller.swap()
    controller.process(None, 0, 0, Coefficients(), settings)
    assert controller.outer and controller.inner_done == 0 and controller.clean == 0


def test_schedule_fields():
    assert schedule_store(0) == 1 and schedule_store(1) == 1 and schedule_store(15) == 15


@pytest.mark.parametrize("slots", range(2, 9))
def test_window_clamp_dr12(slots):
    shortest = {2: 64, 3: 43, 4: 32, 5: 26, 6: 22, 7: 19, 8: 16}[slots]
    assert window_min(slots) == shortest
    assert 16 * slots * shortest >= 2048 > 16 * slots * (shortest - 1)
    for value in range(shortest):
        assert window_store(value, slots) == shortest
    assert window_store(shortest + 1, slots) == shortest + 1
    assert window_store(0xFFFF, slots) == 0xFFFF
    assert window_store(0x10005, slots) == shortest


@pytest.mark.parametrize("slots", range(2, 9))
def test_window_reset_dr17(slots):
    table = {2: 32768, 3: 21846, 4: 16384, 5: 13108, 6: 10923, 7: 9363, 8: 8192}
    window = window_reset(slots)
    assert window == table[slots] == math.ceil(65536 / slots)
    assert 16 * slots * window >= 1 << 20
    assert 16 * slots * (window - 1) < 1 << 20
    assert Settings(slots=slots).window == window
    assert window_store(window, slots) == window


def test_r_sums_use_record_generation():
    memory = closed_epoch([0] * 16, [0] * 16, list(range(16)), 2, 9)
    controller = LoopController()
    controller.outer = True
    decision = controller.process(memory, 2, 9, Coefficients(), Settings(schedule_n=2))
    assert decision.action == "clean"
    assert controller.sums == [0 + 4 + 8 + 12, 1 + 5 + 9 + 13, 2 + 6 + 10 + 14, 3 + 7 + 11 + 15]
    assert memory.total(2, 3, STAT_R) == 3
