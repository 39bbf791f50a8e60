# Correction lane tests

import random
from fractions import Fraction

import numpy as np

from ical_model import (
    Coefficients, LANES, correct, lane_terms, round_half_even,
)
from literal import literal_lane


def constant_stream(cycles, value, ph0_start=0):
    ph0 = [(ph0_start + 8 * n) % 16 for n in range(cycles)]
    return ph0, np.full((cycles, LANES), value)


def random_coefficients(rng):
    return Coefficients(
        [rng.randint(-2048, 2047) for _ in range(16)],
        [rng.randint(0, 65535) for _ in range(16)],
        [rng.randint(-2048, 2047) for _ in range(4)],
    )


def test_round_half_even_matches_exact_rounding():
    rng = random.Random(11)
    values = [rng.randint(-(1 << 55), (1 << 55) - 1) for _ in range(2000)]
    values += [(k << 36) + (1 << 35) for k in range(-6, 7)]
    values += [(k << 36) + (1 << 35) + d for k in (-3, 2) for d in (-1, 1)]
    for z in values:
        assert round_half_even(z) == round(Fraction(z, 1 << 36)), z


def test_ties_round_both_ways():
    # Gain 8192 halves v, and odd offsets make every v odd, so each sample is a tie.
    coefficients = Coefficients(offset=[1, 3, -1, -3] * 4, gain=[8192] * 16)
    ph0, samples = constant_stream(6, 0)
    samples[:, :4] = [0, 0, 0, 0]
    samples[:, 4:] = [1, -1, 2, -2]
    terms = lane_terms(ph0, samples, coefficients)
    row = terms.out[2].tolist()
    expected = [round(Fraction(int(v), 2)) for v in terms.v[2]]
    assert row == expected
    tie = (terms.z[2] & ((1 << 36) - 1)) == 1 << 35
    assert tie.all()
    floors = (terms.z[2] >> 36).tolist()
    assert any(q == f + 1 for q, f in zip(row, floors)), "no tie rounded up"
    assert any(q == f for q, f in zip(row, floors)), "no tie rounded down"
    print("ties:", list(zip(terms.v[2].tolist(), row)))


def test_saturation_at_both_rails():
    coefficients = Coefficients(offset=[-2048] * 8 + [2047] * 8, gain=[65535] * 16)
    ph0, samples = constant_stream(5, 0)
    samples[:, :] = [2047, 1000, 0, -1, -2048, -1000, 0, 1]
    terms = lane_terms(ph0, samples, coefficients)
    assert terms.out[2].tolist()[:2] == [32767, 32767]
    assert terms.out[2].tolist()[4:6] == [-32768, -32768]
    assert terms.q[2, 0] > 32767 and terms.q[2, 4] < -32768

    # stop exactly at the rails without saturating
    unity = Coefficients()
    ph0, samples = constant_stream(5, 2047)
    assert (correct(ph0, samples, unity)[2] == 32752).all()
    ph0, samples = constant_stream(5, -2048)
    assert (correct(ph0, samples, unity)[2] == -32768).all()


def test_ramp_gives_unit_derivative():
    cycles = 40
    ramp = np.arange(cycles * LANES).reshape(cycles, LANES) - 160
    ph0 = [(8 * n) % 16 for n in range(cycles)]
    terms = lane_terms(ph0, ramp, Coefficients())

    # d = e / 128 is one LSB, which is 2^18 in the y unit
    assert (terms.e[1:-1] == 128 << 18).all()

    # c = -2048 adds 2048 * 2^-15 of a sample period, one sixteenth LSB
    skewed = Coefficients(skew=[-2048] * 4)
    out = correct(ph0, ramp, skewed)[1:-1]
    assert (out == 16 * ramp[1:-1] + 1).all()


def test_neighbours_cross_cycles():
    coefficients = Coefficients(skew=[1000, 1000, 1000, 1000])
    ph0, samples = constant_stream(5, 0)
    base = correct(ph0, samples, coefficients)

    # an impulse on lane 7 reaches lanes 4 to 6 and lanes 0 to 2 of the next cycle
    samples[2, 7] = 100
    moved = correct(ph0, samples, coefficients) != base
    assert moved[2].tolist() == [False] * 4 + [True] * 4
    assert moved[3].tolist() == [True] * 3 + [False] * 5
    assert not moved[1].any() and not moved[4].any()

    # an impulse on lane 0 reaches lanes 5 to 7 of the cycle before
    ph0, samples = constant_stream(5, 0)
    samples[2, 0] = 100
    moved = correct(ph0, samples, coefficients) != base
    assert moved[1].tolist() == [False] * 5 + [True] * 3
    assert moved[2].tolist() == [True] * 4 + [False] * 4


def test_lane_matches_literal_rule():
    rng = random.Random(5)

    # the last trial has exact ties on track-and-hold 0
    tied = Coefficients(offset=[2 * p + 1 for p in range(16)],
                        gain=[8192 * (2 * (p // 4) + 1) if p % 4 == 0 else 16384 + p for p in range(16)],
                        skew=[0, -2048, 2047, 5])
    for trial in range(5):
        coefficients = random_coefficients(rng) if trial < 4 else tied
        cycles = 60
        ph0 = [rng.randrange(16) if rng.random() < 0.2 else (8 * n) % 16 for n in range(cycles)]
        samples = [[rng.randint(-2048, 2047) for _ in range(LANES)] for _ in range(cycles)]
        model = correct(ph0, samples, coefficients)[1:-1].tolist()
        assert model == literal_lane(ph0, samples, coefficients), f"trial {trial}"


def test_widths_hold_at_extremes():
    rng = random.Random(9)
    cycles = 400
    ph0 = [rng.randrange(16) for _ in range(cycles)]
    samples = [[rng.choice([-2048, 2047]) for _ in range(LANES)] for _ in range(cycles)]
    coefficients = Coefficients(
        [rng.choice([-2048, 2047]) for _ in range(16)],
        [65535] * 16,
        [rng.choice([-2048, 2047]) for _ in range(4)],
    )
    terms = lane_terms(ph0, samples, coefficients)
    widths = {"v": 17, "y": 33, "e": 41, "m": 53, "z": 56, "q": 21}
    for name, bits in widths.items():
        values = getattr(terms, name)[1:-1]
        assert values.min() >= -(1 << (bits - 1)) and values.max() < 1 << (bits - 1), name
