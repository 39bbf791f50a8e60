# Closed-loop runs at epoch level

import functools
import math

import numpy as np
import pytest

from converter import Converter, GaussianNoise, Tones
from ical_model import EpochCalibrator, Settings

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


def test_skew_held_with_long_outer_sum_dr5():
    skew = np.zeros(4)
    skew[2] = SKEW_OFF / 32768
    converter = Converter(Tones.random(8, 0.02, 0.15, 500, seed=7), skew=skew)
    settings = Settings(window=16, schedule_p=1, schedule_n=15, step_skew=SKEW_STEP,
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
def tone_run(negative):
    frequency = 0.37
    skew = np.zeros(4)
    skew[2] = SKEW_OFF / 32768
    converter = Converter(Tones([frequency], [990], [0.3]), skew=skew)
    settings = Settings(window=16, schedule_p=1, schedule_n=4, step_skew=SKEW_STEP,
                        freeze_inner=True, skew_negative=negative)
    history = EpochCalibrator(converter, settings).run(50)
    null = SKEW_OFF * 2 * math.pi * frequency / differentiator_gain(frequency)
    trace = [tuple(report.coefficients.skew) for report in history if report.action == "outer"]
    print(f"polarity {-1 if negative else 1}: skews at each outer step {trace}, null {null:.0f}")
    return trace, null


def converges(trace, null):
    return all(abs(skews[2] - null) <= 2 * SKEW_STEP and abs(skews[1]) <= 2 * SKEW_STEP
               and abs(skews[3]) <= 2 * SKEW_STEP for skews in trace[5:])


def walks_away(trace, null):
    moves = np.diff([skews[2] for skews in trace[-5:]])
    return abs(trace[-1][2] - null) > 6 * SKEW_STEP and (np.all(moves > 0) or np.all(moves < 0))


@pytest.mark.xfail(strict=True, reason="a single tone above a quarter of the sample rate "
                   "still needs polarity +1, the loop walks away with SKEW_NEGATIVE set")
def test_tone_above_quarter_rate_as_specified_dr10():
    assert converges(*tone_run(True))
    assert walks_away(*tone_run(False))


def test_tone_above_quarter_rate_as_modelled_dr10():
    assert converges(*tone_run(False))
    assert walks_away(*tone_run(True))
