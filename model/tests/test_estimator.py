# Estimator tests

import random

import numpy as np
import pytest

from ical_model import (
    LANES, Coefficients, StatisticsMemory, XorShift32, block_sums, correct, store_blocks,
    taken_lanes,
)
from literal import literal_blocks


def steady_stream(cycles, ph0_start=0, seed=0x1234):
    valid = [True] * cycles
    ph0 = [(ph0_start + 8 * n) % 16 for n in range(cycles)]
    return valid, ph0, XorShift32(seed).cycles(cycles)


def goodness(valid, ph0, slots=4):
    out = np.zeros((len(valid), LANES), dtype=np.int64)
    blocks = block_sums(valid, ph0, out, slots)
    return dict(zip(blocks.index.tolist(), blocks.good.tolist()))


def test_block_rule():
    cycles = 32 * 8 + 1
    valid, ph0, _ = steady_stream(cycles)
    base = goodness(valid, ph0)
    assert base[0] is False, "block 0 after reset must be discarded"
    assert all(base[k] for k in range(1, 8))

    # invalid cycle just before block 3
    broken = list(valid)
    broken[3 * 32 - 1] = False
    result = goodness(broken, ph0)
    assert [k for k in result if not result[k]] == [0, 2, 3]

    # invalid cycle just after block 3
    broken = list(valid)
    broken[4 * 32] = False
    result = goodness(broken, ph0)
    assert [k for k in result if not result[k]] == [0, 3, 4]

    # ph0 that steps by 8 but starts over inside block 5
    jumped = list(ph0)
    for n in range(5 * 32 + 10, cycles):
        jumped[n] = (jumped[n] + 4) % 16
    result = goodness(valid, jumped)
    assert [k for k in result if not result[k]] == [0, 5]

    # ph0 jump between the last cycle of block 5 and the cycle after it
    jumped = list(ph0)
    for n in range(6 * 32, cycles):
        jumped[n] = (jumped[n] + 1) % 16
    result = goodness(valid, jumped)
    assert [k for k in result if not result[k]] == [0, 5, 6]

    # ph0 jump between the cycle before block 2 and its first cycle
    jumped = list(ph0)
    for n in range(2 * 32, cycles):
        jumped[n] = (jumped[n] + 3) % 16
    result = goodness(valid, jumped)
    assert [k for k in result if not result[k]] == [0, 1, 2]


@pytest.mark.parametrize("slots", range(2, 9))
def test_lane_rotation(slots):
    taken = [0] * LANES
    for block in range(8):
        lanes = taken_lanes(block, slots)
        assert lanes == [(block * slots + j) % 8 for j in range(slots)]
        assert len(set(lanes)) == slots
        for lane in lanes:
            taken[lane] += 1
    assert taken == [slots] * LANES

    # every phase gets 16 EST_SLOTS samples per rotation
    cycles = 256 * 3 + 2
    valid, ph0, samples = steady_stream(cycles, ph0_start=7)
    out = correct(ph0, samples, Coefficients())
    blocks = block_sums(valid[:-1], ph0[:-1], out[:-1], slots)
    memory = StatisticsMemory()
    memory.begin_epoch(0, 0)
    store_blocks(memory, blocks, 8, 16)
    assert memory.samples == [16 * slots] * 16


@pytest.mark.parametrize("slots", [2, 3, 4, 5, 8])
def test_block_sums_match_literal(slots):
    rng = random.Random(slots)
    cycles = 32 * 20 + 3
    valid, ph0, samples = steady_stream(cycles, ph0_start=rng.randrange(16), seed=slots)
    for n in rng.sample(range(cycles), 6):
        valid[n] = False
    for n in range(400, cycles):
        ph0[n] = (ph0[n] + 5) % 16
    coefficients = Coefficients(skew=[0, 300, -200, 100])
    out = correct(ph0, samples, coefficients)[:-1]
    blocks = block_sums(valid[:-1], ph0[:-1], out, slots)
    expected = literal_blocks(valid[:-1], ph0[:-1], out.tolist(), slots)

    # collect the model's sums by block and phase
    found = {}
    for i, block in enumerate(blocks.index.tolist()):
        if not blocks.good[i]:
            found[block] = None
            continue
        sums = {}
        for lane in taken_lanes(block, slots):
            for parity in (0, 1):
                phase = int(blocks.phase[i, parity, lane])
                sums[phase] = [int(blocks.s1[i, parity, lane]), int(blocks.s2[i, parity, lane]),
                               int(blocks.r[i, parity, lane])]
        found[block] = sums
    assert found == expected
    assert sum(v is None for v in found.values()) >= 3


def test_r_takes_lane_zero_of_next_cycle():
    cycles = 32 * 3
    valid = [True] * cycles
    ph0 = [(8 * n) % 16 for n in range(cycles)]
    out = np.zeros((cycles, LANES), dtype=np.int64)
    out[:, 7] = 3
    out[:, 0] = 5
    out[32 + 31 + 1, 0] = 7
    blocks = block_sums(valid, ph0, out, 8)
    i = blocks.index.tolist().index(1)
    assert blocks.good[i]
    assert blocks.r[i, 0, 7] == 16 * 15
    assert blocks.r[i, 1, 7] == 15 * 15 + 3 * 7
    assert blocks.r[i, 0, 6] == 0
