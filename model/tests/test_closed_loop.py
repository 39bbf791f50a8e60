# Closed-loop runs at epoch level

import functools
import math

import numpy as np
import pytest

from converter import Converter, GaussianNoise, Sum, Tones
from ical_model import Coefficients, EpochCalibrator, LoopController, Settings, record_counts

SKEW_STEP = 64
SKEW_OFF = 3 * SKEW_STEP


def differentiator_gain(frequency):
    omega = 2 * math.pi * frequency
    return (96 * math.sin(omega) - 19 * math.sin(2 * omega) + 2 * math.sin(3 * omega)) / 64


def skews_after(history, first_epoch):
    return [report.coefficients.skew for report in history if report.epoch >= first_epoch]


def test_offset_loop_settles_dr1():
    offset = np.zeros(16)
    offset[5] = 0.5
    converter = Converter(GaussianNoise(1.0, seed=3), offset=offset, ph0_start=2)
    settings = Settings(window=64, schedule_p=4, schedule_n=2)
    history = EpochCalibrator(converter, settings).run(35)
    trace = [report.coefficients.offset[5] for report in history]
    print("offset of phase 5 by epoch:", trace)

    # settled from epoch 21 on: +8 within one step, the others within one step of 0
    for report in history[21:]:
        assert abs(report.coefficients.offset[5] - 8) <= settings.step_offset, report.epoch
        others = report.coefficients.offset[:5] + report.coefficients.offset[6:]
        assert max(abs(value) for value in others) <= settings.step_offset, report.epoch


def dr5_run(slots, window, seed=7):
    skew = np.zeros(4)
    skew[2] = SKEW_OFF / 32768
    converter = Converter(Tones.random(8, 0.02, 0.15, 500, seed=seed), skew=skew)
    settings = Settings(slots=slots, window=window, schedule_p=1, schedule_n=15, step_skew=SKEW_STEP,
                        freeze_inner=True)
    history = EpochCalibrator(converter, settings).run(128)
    steps = [(report.epoch, report.coefficients.skew) for report in history if report.action == "outer"]
    print("skews at each outer step:", steps)

    # from the fifth outer step on, every skew stays within one step of its target
    assert [epoch for epoch, _ in steps] == list(range(15, 128, 16))
    for skews in skews_after(history, 64):
        assert abs(skews[1]) <= SKEW_STEP
        assert abs(skews[2] - SKEW_OFF) <= SKEW_STEP
        assert abs(skews[3]) <= SKEW_STEP
        assert skews[0] == 0


def test_skew_held_with_long_outer_sum_dr5():
    dr5_run(4, 16)


def test_skew_held_with_long_outer_sum_dr5_two_slots():
    dr5_run(2, 64)


def test_skew_held_with_long_outer_sum_dr5_two_slots_shortest_window():
    # a written 16 is stored as the shortest window, 64 rotations at two slots
    dr5_run(2, 16)


@pytest.mark.xfail(strict=True, reason="at the shortest window some tone sets still take track-and-hold 1 or 3 "
                   "two steps off; 3 of 36 random sets did so in the scan of the run record")
def test_skew_dr5_tone_set_two_steps_at_shortest_window():
    dr5_run(2, 64, seed=20)


@pytest.mark.parametrize("delay", [0, 2, -2, 1])
def test_skew_three_low_tones_dr5(delay):
    # three fixed tones, started on time, two cycles late, two early and one late
    tones = [(0.0713, 600, 0.3), (0.1377, 500, 1.7), (0.1931, 400, 4.1)]
    step = 128
    skew = np.zeros(4)
    skew[2] = 3 * step / 32768
    signal = Tones([f for f, _, _ in tones], [a for _, a, _ in tones],
                   [phase - 2 * math.pi * f * 8 * delay for f, _, phase in tones])
    settings = Settings(window=16, schedule_p=1, schedule_n=15, step_skew=step, freeze_inner=True)
    history = EpochCalibrator(Converter(signal, skew=skew), settings).run(17 * 6)
    steps = [report.coefficients.skew for report in history if report.action == "outer"]
    print("skews at each outer step:", steps)

    # from the third outer step on, every skew stays within one step of 0 0 3 0
    for skews in steps[2:]:
        assert abs(skews[1]) <= step and abs(skews[3]) <= step
        assert abs(skews[2] - 3 * step) <= step


@pytest.mark.parametrize("p, n", [(3, 2), (2, 4)])
def test_outer_step_period_dr6(p, n):
    converter = Converter(GaussianNoise(30.0, seed=5))
    settings = Settings(window=16, schedule_p=p, schedule_n=n)
    history = EpochCalibrator(converter, settings).run(4 * (p + n + 1))
    actions = [report.action for report in history]
    print("actions:", actions)

    # every inner run swaps, so the first outer epoch is never clean
    pattern = ["inner"] * p + ["unclean"] + ["clean"] * (n - 1) + ["outer"]
    assert actions == pattern * 4
    outer = [report.epoch for report in history if report.action == "outer"]
    assert outer == [k * (p + n + 1) - 1 for k in range(1, 5)]
    assert all(report.swap for report in history if report.action == "inner")


@functools.lru_cache(maxsize=None)
def tone_run(frequency, negative, phase=0.3, noise=0.0):
    skew = np.zeros(4)
    skew[2] = SKEW_OFF / 32768
    signal = Tones([frequency], [990], [phase])
    if noise:
        signal = Sum(signal, GaussianNoise(noise, seed=4))
    converter = Converter(signal, skew=skew)
    settings = Settings(window=16, schedule_p=1, schedule_n=2, step_skew=SKEW_STEP,
                        freeze_inner=True, skew_negative=negative)
    history = EpochCalibrator(converter, settings).run(60)

    # A second-zone tone is seen as its alias, but its timing error follows the
    # true frequency, so its null has the opposite sign.
    alias = min(frequency, 1 - frequency)
    null = SKEW_OFF * 2 * math.pi * frequency / differentiator_gain(alias)
    if frequency > 0.5:
        null = -null
    trace = [tuple(report.coefficients.skew) for report in history if report.action == "outer"]
    print(f"tone {frequency}, polarity {-1 if negative else 1}: "
          f"skews at each outer step {trace}, null {null:.0f}")
    return trace, null


def converges(trace, null):
    return all(abs(skews[2] - null) <= 2 * SKEW_STEP and abs(skews[1]) <= 2 * SKEW_STEP
               and abs(skews[3]) <= 2 * SKEW_STEP for skews in trace[10:])


def walks_away(trace, null):
    moves = np.diff([skews[2] for skews in trace[-5:]])
    return abs(trace[-1][2] - null) > 6 * SKEW_STEP and (np.all(moves > 0) or np.all(moves < 0))


def test_first_zone_tone_above_quarter_rate_dr10():
    assert converges(*tone_run(0.37, False))


def test_first_zone_tone_with_negative_polarity_dr10():
    # recorded miss of the wrong polarity
    assert walks_away(*tone_run(0.37, True))


def test_tone_at_third_of_sample_rate_keeps_default_polarity():
    # 3 GHz at 9 GSPS: the autocorrelation slope is still negative there
    assert converges(*tone_run(1 / 3, False))
    assert walks_away(*tone_run(1 / 3, True))


@pytest.mark.parametrize("phase, noise", [(0.3, 0.0), (0.6, 1.0), (5.0, 1.0), (0.6, 0.0), (5.0, 0.0),
                                          (0.0, 1.0), (0.3, 1.0)])
def test_tone_at_third_of_sample_rate_by_phase(phase, noise):
    assert converges(*tone_run(1 / 3, False, phase, noise))


@pytest.mark.xfail(strict=True, reason="a tone at a multiple of an eighth of the sample rate repeats every "
                   "eight samples, so the metric follows the tone's phase and the skews run to their limits")
@pytest.mark.parametrize("frequency", [1 / 8, 1 / 4, 3 / 8])
def test_tone_at_eighth_multiples(frequency):
    assert converges(*tone_run(frequency, False))


@pytest.mark.xfail(strict=True, reason="the model needs polarity +1 in the second zone too, "
                   "because the correction acts on the alias and flips with the metric")
def test_second_zone_tone_as_specified_dr10():
    assert converges(*tone_run(0.63, True))
    assert walks_away(*tone_run(0.63, False))


def test_second_zone_tone_as_modelled_dr10():
    assert converges(*tone_run(0.63, False))
    assert walks_away(*tone_run(0.63, True))


# shortest window at four slots
GAP_WINDOW = 32


def gap_run(even_rule):
    # drop cycle 100 of every rotation, inside block 3 alone
    converter = Converter(GaussianNoise(300.0, seed=11), gaps=[100])
    settings = Settings(window=GAP_WINDOW, schedule_p=15, step_gain=64, freeze_outer=True)
    calibrator = EpochCalibrator(converter, settings)
    calibrator.controller = LoopController(even_rule=even_rule)
    history = calibrator.run(8)
    counts = record_counts(calibrator.memory, 1)
    gains = [report.coefficients.gain for report in history]
    print(f"even rule {even_rule}: sample counts {counts}, gains by epoch {gains}")
    return history, counts, gains


def test_periodic_gap_leaves_gains_sr4():
    history, counts, gains = gap_run(True)
    short = [phase for phase in range(16) if counts[phase] < max(counts)]
    assert len(short) == 8 and sorted(set(counts)) == [48 * GAP_WINDOW, 64 * GAP_WINDOW]
    assert all(report.action == "inner" for report in history)

    # Epoch 0 also drops block 0, which needs the invalid cycle before input
    # cycle 0.
    assert [report.discards for report in history] == [GAP_WINDOW + 1] + [GAP_WINDOW] * 7

    # gains hold, offsets still run
    assert all(gain == [16384] * 16 for gain in gains)
    assert any(report.coefficients.offset != [0] * 16 for report in history)

    # without the rule the short phases drift up, away from phase 0
    _, _, unguarded = gap_run(False)
    for phase in range(16):
        trace = np.array([gain[phase] for gain in unguarded])
        moves = np.diff(trace)
        if phase in short:
            assert np.all(moves == 64), phase
    full = [phase for phase in range(16) if phase not in short]
    assert all(gain[0] == 16384 for gain in unguarded)
    assert min(unguarded[-1][phase] for phase in short) - max(unguarded[-1][phase] for phase in full) >= 4 * 64


def test_software_swap_clears_outer_sums_sr9():
    converter = Converter(GaussianNoise(30.0, seed=5))
    settings = Settings(window=16, schedule_p=1, schedule_n=3, freeze_inner=True)
    calibrator = EpochCalibrator(converter, settings)
    assert not calibrator.software_swap(Coefficients())
    actions = [report.action for report in calibrator.run(3)]
    assert actions == ["inner", "clean", "clean"]
    assert calibrator.controller.clean == 2

    # swap by software with both loops frozen
    settings.freeze_outer = True
    assert calibrator.software_swap(Coefficients(offset=[1] * 16))
    report = calibrator.run_epoch()
    assert report.action == "idle" and report.coefficients.offset == [1] * 16
    assert report.generation_close == report.generation_start + 1
    assert calibrator.controller.clean == 0 and calibrator.controller.sums == [0] * 4

    # unfreeze and count on from the swap
    settings.freeze_outer = False
    actions = [calibrator.run_epoch().action for _ in range(4)]
    print("actions after the swap:", actions)
    assert actions == ["clean", "clean", "outer", "inner"]

    # an idle outer epoch with no swap counts as clean
    calibrator = EpochCalibrator(converter, Settings(window=16, schedule_p=1, schedule_n=3, freeze_inner=True))
    calibrator.run(2)
    calibrator.settings.freeze_outer = True
    assert calibrator.run_epoch().action == "idle"
    assert calibrator.controller.clean == 2
    calibrator.settings.freeze_outer = False
    assert calibrator.run_epoch().action == "outer"


def gain_run(gain_error, epochs, seed):
    gain = np.ones(16)
    gain[0] = 1 + gain_error
    converter = Converter(GaussianNoise(300.0, seed=seed), gain=gain)
    settings = Settings(window=256, schedule_p=15, step_gain=64, freeze_outer=True)
    history = EpochCalibrator(converter, settings).run(epochs)
    return [report.coefficients.gain for report in history]


def test_gain_reference_holds_the_level():
    # sub-ADC 0 reads 8% high: the other 15 are matched to it
    gains = gain_run(0.08, 50, seed=21)
    target = 16384 * 1.08
    print("gains 0, 1 and 15 by epoch:", [(gain[0], gain[1], gain[15]) for gain in gains])
    assert all(gain[0] == 16384 for gain in gains)
    # At 4096 samples a phase, the noise of S2_0 moves the other 15 together
    # by up to about three steps.
    for gain in gains[40:]:
        assert all(abs(value - target) <= 4 * 64 for value in gain[1:]), gain

    # matched sub-ADCs: the level stays where it is, with no random walk
    gains = gain_run(0.0, 60, seed=22)
    means = [sum(gain) / 16 for gain in gains]
    print("mean gain by epoch:", [round(mean) for mean in means])
    assert all(gain[0] == 16384 for gain in gains)
    print("largest step count from 1.0 by epoch:", [max(abs(value - 16384) for value in gain) // 64 for gain in gains])
    assert all(abs(mean - 16384) <= 2 * 64 for mean in means)
    assert all(max(abs(value - 16384) for value in gain) <= 5 * 64 for gain in gains)
