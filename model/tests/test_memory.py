# Statistics memory tests

import random
import time

import numpy as np

from ical_model import (
    LANES, PHASES, STAT_R, STAT_RECORD, STAT_S1, STAT_S2, WORD_MASK, Coefficients,
    StatisticsMemory, XorShift32, block_sums, correct, gather, stat_address, taken_lanes, window_min,
)


def stale_words(seed):
    rng = random.Random(seed)
    return [[[rng.getrandbits(64) | 1 for _ in range(4)] for _ in range(PHASES)] for _ in range(16)]


def test_first_update_writes_later_ones_add():
    memory = StatisticsMemory(stale_words(1))
    memory.begin_epoch(3, 0x1234)
    memory.update(5, -10, 100, -7)
    assert [memory.total(3, 5, stat) for stat in range(3)] == [-10, 100, -7]
    memory.update(5, 4, 50, 20)
    assert [memory.total(3, 5, stat) for stat in range(3)] == [-6, 150, 13]
    memory.close()

    # unwritten phases read zero, every phase gets its record
    assert [memory.word(3, 6, stat) for stat in range(3)] == [0, 0, 0]
    assert memory.word(3, 5, STAT_RECORD) == 0x1234 << 32 | 32
    assert memory.word(3, 6, STAT_RECORD) == 0x1234 << 32
    assert memory.word(3, 5, STAT_S1) == (-6) & WORD_MASK

    # other ring slots keep what they held
    assert memory.word(4, 5, STAT_S1) == stale_words(1)[4][5][STAT_S1]


def test_saturating_totals():
    memory = StatisticsMemory()
    memory.begin_epoch(0, 0)
    limits = [(1 << 35) - 1, (1 << 51) - 1, (1 << 51) - 1]
    memory.update(0, limits[0] - 5, limits[1] - 5, limits[2] - 5)
    memory.update(0, 10, 10, 10)
    assert [memory.total(0, 0, stat) for stat in range(3)] == limits
    memory.update(0, 1, 1, 1)
    assert [memory.total(0, 0, stat) for stat in range(3)] == limits

    memory.update(1, -(1 << 35) + 3, 0, -(1 << 51) + 3)
    memory.update(1, -10, 0, -10)
    assert memory.total(0, 1, STAT_S1) == -(1 << 35)
    assert memory.total(0, 1, STAT_R) == -(1 << 51)
    assert memory.word(0, 1, STAT_S1) == 0xFFFFFFF800000000
    assert memory.word(0, 1, STAT_R) == 0xFFF8000000000000


def test_sram_addresses():
    assert stat_address(0, 0, 0) == (0, 0)
    assert stat_address(5, 14, 3) == (2, 5 << 4 | 3 << 2 | 3)
    assert stat_address(21, 7, 1) == (3, 5 << 4 | 1 << 2 | 1)
    memory = StatisticsMemory(stale_words(2))
    image = memory.sram_image()
    assert image[2][5 << 4 | 3 << 2 | 3] == memory.word(5, 14, 3)


def test_ring_wrap_with_stale_contents_dr2():
    slots = 4
    window = window_min(slots)
    epoch_cycles = window * 256
    epochs = 19
    cycles = epochs * epoch_cycles + 2
    valid = np.ones(cycles, dtype=bool)
    ph0 = (11 + 8 * np.arange(cycles)) % 16
    samples = np.array(XorShift32(0xBADC0DE).cycles(cycles))

    # epoch 6 is wholly invalid, epoch 9 has gaps and a ph0 jump
    valid[6 * epoch_cycles:7 * epoch_cycles] = False
    valid[9 * epoch_cycles + 1000:9 * epoch_cycles + 1010] = False
    ph0[9 * epoch_cycles + 2000:] = (ph0[9 * epoch_cycles + 2000:] + 3) % 16

    print("gathering", epochs, "epochs over stale contents")
    result = gather(valid, ph0, samples, slots, window, memory=StatisticsMemory(stale_words(3)))
    assert result.epochs == epochs

    # add up the blocks again without the memory
    out = correct(ph0, samples, Coefficients())
    blocks = block_sums(valid[:-1], ph0[:-1], out[:-1], slots)
    fresh = np.zeros((epochs, PHASES, 4), dtype=object)
    for i, block in enumerate(blocks.index.tolist()):
        epoch = block // (8 * window)
        if epoch >= epochs or not blocks.good[i]:
            continue
        for lane in taken_lanes(block, slots):
            for parity in (0, 1):
                phase = int(blocks.phase[i, parity, lane])
                fresh[epoch, phase] += [int(blocks.s1[i, parity, lane]),
                                        int(blocks.s2[i, parity, lane]),
                                        int(blocks.r[i, parity, lane]), 16]

    # the ring holds epochs 3 to 18 exactly as fresh sums
    for epoch in range(epochs - 16, epochs):
        for phase in range(PHASES):
            totals = [result.memory.total(epoch, phase, stat) for stat in range(3)]
            assert totals == list(fresh[epoch, phase, :3]), (epoch, phase)
            assert result.memory.word(epoch, phase, STAT_RECORD) == fresh[epoch, phase, 3]
    assert all(result.memory.word(6, phase, stat) == 0 for phase in range(16) for stat in range(4))
    assert result.memory.word(9, 0, STAT_RECORD) < 16 * 4 * window


def test_full_scale_window_dr8():
    slots, window = 4, 16384
    start = time.time()

    # take the block sums of a constant stream from the lane and estimator
    cycles = 256 * 2 + 2
    out = correct([(8 * n) % 16 for n in range(cycles)],
                  np.full((cycles, LANES), -2048), Coefficients())
    blocks = block_sums([True] * (cycles - 1), [(8 * n) % 16 for n in range(cycles - 1)],
                        out[:-1], slots)
    good = blocks.good.tolist()
    assert good[1:] == [True] * (len(good) - 1)
    assert set(blocks.s1[1:].ravel().tolist()) == {-(1 << 19)}
    assert set(blocks.s2[1:].ravel().tolist()) == {1 << 34}
    assert set(blocks.r[1:].ravel().tolist()) == {1 << 34}

    # store a full window of such blocks in epoch 1, where no block is lost
    memory = StatisticsMemory()
    memory.begin_epoch(1, 0)
    update = memory.update
    lanes = [taken_lanes(block, slots) for block in range(8)]
    for block in range(8 * window, 16 * window):
        for lane in lanes[block % 8]:
            update(lane, -(1 << 19), 1 << 34, 1 << 34)
            update(lane + 8, -(1 << 19), 1 << 34, 1 << 34)
    print(f"stored {8 * window} blocks in {time.time() - start:.1f} s")
    for phase in range(PHASES):
        assert memory.word(1, phase, STAT_S1) == (-(1 << 35)) & WORD_MASK
        assert memory.word(1, phase, STAT_S2) == 1 << 50
        assert memory.word(1, phase, STAT_R) == 1 << 50

    # one more block saturates S1, and a second window's worth saturates S2 and R
    update(0, -(1 << 19), 1 << 34, 1 << 34)
    assert memory.total(1, 0, STAT_S1) == -(1 << 35)
    assert memory.total(1, 0, STAT_S2) == (1 << 50) + (1 << 34)
    update(0, -(1 << 50), 1 << 50, 1 << 50, samples=1 << 20)
    assert memory.word(1, 0, STAT_S1) == 0xFFFFFFF800000000
    assert memory.word(1, 0, STAT_S2) == (1 << 51) - 1
    assert memory.word(1, 0, STAT_R) == (1 << 51) - 1

    memory.close()
    assert memory.word(1, 0, STAT_RECORD) == (1 << 21) + 16
    assert all(memory.word(1, phase, STAT_RECORD) == 1 << 20 for phase in range(1, PHASES))
    assert time.time() - start < 20
