# ical reference model

from dataclasses import dataclass, field

import numpy as np

LANES = 8
PHASES = 16
TRACK_AND_HOLDS = 4
BLOCK_CYCLES = 32
ROTATION_BLOCKS = 8
ROTATION_CYCLES = BLOCK_CYCLES * ROTATION_BLOCKS
RING_EPOCHS = 16
WINDOW_MIN_SAMPLES = 2048

GAIN_ONE = 1 << 14
OFFSET_RANGE = (-2048, 2047)
GAIN_RANGE = (0, 65535)
SKEW_RANGE = (-2048, 2047)
OUTPUT_RANGE = (-32768, 32767)
ROUND_SHIFT = 36

STAT_S1, STAT_S2, STAT_R, STAT_RECORD = range(4)
TOTAL_RANGE = {
    STAT_S1: (-(1 << 35), (1 << 35) - 1),
    STAT_S2: (0, (1 << 51) - 1),
    STAT_R: (-(1 << 51), (1 << 51) - 1),
}
TOTAL_BITS = {STAT_S1: 36, STAT_S2: 51, STAT_R: 52}
S1_MIN, S1_MAX = TOTAL_RANGE[STAT_S1]
S2_MAX = TOTAL_RANGE[STAT_S2][1]
R_MIN, R_MAX = TOTAL_RANGE[STAT_R]
WORD_MASK = (1 << 64) - 1


def clamp(value, limits):
    low, high = limits
    return min(max(value, low), high)


def sign(value):
    return (value > 0) - (value < 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_even(z, shift=ROUND_SHIFT):
    half = 1 << (shift - 1)
    q = z >> shift
    r = z & ((1 << shift) - 1)
    return q + ((r > half) | ((r == half) & ((q & 1) == 1)))


# Coefficient sets

@dataclass
class Coefficients:
    offset: list = field(default_factory=lambda: [0] * PHASES)
    gain: list = field(default_factory=lambda: [GAIN_ONE] * PHASES)
    skew: list = field(default_factory=lambda: [0] * TRACK_AND_HOLDS)

    def __post_init__(self):
        self.offset = [int(v) for v in self.offset]
        self.gain = [int(v) for v in self.gain]
        self.skew = [int(v) for v in self.skew]
        if len(self.offset) != PHASES or len(self.gain) != PHASES or len(self.skew) != TRACK_AND_HOLDS:
            raise ValueError("a set holds 16 offsets, 16 gains and 4 skews")
        for value in self.offset:
            if clamp(value, OFFSET_RANGE) != value:
                raise ValueError(f"offset {value} out of range")
        for value in self.gain:
            if clamp(value, GAIN_RANGE) != value:
                raise ValueError(f"gain {value} out of range")
        for value in self.skew:
            if clamp(value, SKEW_RANGE) != value:
                raise ValueError(f"skew {value} out of range")

    @classmethod
    def from_entries(cls, entries):
        entries = list(entries)
        return cls(entries[0:16], entries[16:32], entries[32:36])

    def entries(self):
        return self.offset + self.gain + self.skew

    def words(self):
        return [value & 0xFFFF for value in self.entries()]

    def copy(self):
        return Coefficients(self.offset, self.gain, self.skew)


# Correction lane

@dataclass
class LaneTerms:
    phase: np.ndarray
    v: np.ndarray
    y: np.ndarray
    e: np.ndarray
    m: np.ndarray
    z: np.ndarray
    q: np.ndarray
    out: np.ndarray


def lane_terms(ph0, samples, coefficients):
    ph0 = np.asarray(ph0, dtype=np.int64)
    x = np.asarray(samples, dtype=np.int64).reshape(-1, LANES)
    cycles = x.shape[0]
    phase = (ph0[:, None] + np.arange(LANES)) % PHASES

    # look up the coefficients of every sample
    offset = np.array(coefficients.offset, dtype=np.int64)[phase]
    gain = np.array(coefficients.gain, dtype=np.int64)[phase]
    skew = np.array(coefficients.skew, dtype=np.int64)[phase % TRACK_AND_HOLDS]

    # remove offset, apply gain
    v = 16 * x - offset
    y = v * gain

    # Neighbours outside the given cycles are taken as zero, so the first
    # and last cycle of a stream are not exact and callers drop them.
    count = cycles * LANES
    stream = np.zeros(count + 6, dtype=np.int64)
    stream[3:3 + count] = y.ravel()

    def difference(k):
        return stream[3 + k:3 + k + count] - stream[3 - k:3 - k + count]

    # differentiate and correct the skew
    e = (96 * difference(1) - 19 * difference(2) + 2 * difference(3)).reshape(cycles, LANES)
    m = skew * e
    z = y * (1 << 22) - m

    # round and saturate
    q = round_half_even(z)
    out = np.clip(q, *OUTPUT_RANGE)
    return LaneTerms(phase, v, y, e, m, z, q, out)


def correct(ph0, samples, coefficients):
    return lane_terms(ph0, samples, coefficients).out


# Estimator

@dataclass
class Blocks:
    slots: int
    index: np.ndarray
    good: np.ndarray
    phase: np.ndarray
    s1: np.ndarray
    s2: np.ndarray
    r: np.ndarray


def taken_lanes(block, slots):
    position = block % ROTATION_BLOCKS
    return [(position * slots + j) % LANES for j in range(slots)]


def block_sums(valid, ph0, out, slots, first_cycle=0):
    if not 2 <= slots <= LANES:
        raise ValueError("EST_SLOTS is 2 to 8")
    valid = np.asarray(valid, dtype=bool)
    ph0 = np.asarray(ph0, dtype=np.int64)
    out = np.asarray(out, dtype=np.int64).reshape(-1, LANES)

    # add the invalid cycle before input cycle 0
    if first_cycle == 0:
        valid = np.concatenate([[False], valid])
        ph0 = np.concatenate([[0], ph0])
        out = np.vstack([np.zeros((1, LANES), dtype=np.int64), out])
        first_cycle = -1
    valid = valid & (first_cycle + np.arange(len(valid)) >= 0)

    # choose the blocks whose 34 cycles are all present
    last_cycle = first_cycle + len(valid) - 1
    first_block = -(-(first_cycle + 1) // BLOCK_CYCLES)
    last_block = (last_cycle - BLOCK_CYCLES) // BLOCK_CYCLES
    index = np.arange(first_block, max(last_block + 1, first_block))
    count = len(index)
    before = index * BLOCK_CYCLES - 1 - first_cycle

    # check valid over 34 cycles and ph0 over the 33 steps between them
    invalid_run = np.concatenate([[0], np.cumsum(~valid)])
    bad_step = (ph0[1:] - ph0[:-1]) % PHASES != 8
    bad_step_run = np.concatenate([[0], np.cumsum(bad_step)])
    good = ((invalid_run[before + BLOCK_CYCLES + 2] - invalid_run[before]) == 0) & \
           ((bad_step_run[before + BLOCK_CYCLES + 1] - bad_step_run[before]) == 0)

    # pair every sample with the next one in time
    following = np.zeros_like(out)
    following[:, :-1] = out[:, 1:]
    following[:-1, -1] = out[1:, 0]

    # sum even and odd cycles of every block apart
    rows = (before + 1)[:, None] + np.arange(BLOCK_CYCLES)
    x = out[rows].reshape(count, BLOCK_CYCLES // 2, 2, LANES)
    x_next = following[rows].reshape(count, BLOCK_CYCLES // 2, 2, LANES)
    s1 = x.sum(axis=1)
    s2 = (x * x).sum(axis=1)
    r = (x * x_next).sum(axis=1)
    phase = (ph0[rows[:, :2]][:, :, None] + np.arange(LANES)) % PHASES
    return Blocks(slots, index, good, phase, s1, s2, r)


# Statistics memory

def window_reset(slots):
    return -(-65536 // slots)


def window_min(slots):
    # the skew loop needs 2,048 samples a phase in each window
    return -(-WINDOW_MIN_SAMPLES // (16 * slots))


def window_store(value, slots):
    return max(value & 0xFFFF, window_min(slots))


def schedule_store(value):
    return max(value & 0xF, 1)


def stat_total(stat, word):
    if stat == STAT_S2:
        return word & ((1 << TOTAL_BITS[STAT_S2]) - 1)
    return signed(word, TOTAL_BITS[stat])


def stat_address(epoch, phase, stat):
    return phase % TRACK_AND_HOLDS, (epoch % RING_EPOCHS) << 4 | (phase // TRACK_AND_HOLDS) << 2 | stat


class StatisticsMemory:
    def __init__(self, words=None):
        if words is None:
            self.words = [[[0] * 4 for _ in range(PHASES)] for _ in range(RING_EPOCHS)]
        else:
            self.words = [[[int(w) & WORD_MASK for w in row] for row in epoch] for epoch in words]
        self.reset()

    def reset(self):
        self.epoch = 0
        self.generation = 0
        self.written = 0
        self.samples = [0] * PHASES

    def begin_epoch(self, epoch, generation):
        self.epoch = epoch % RING_EPOCHS
        self.generation = generation & 0xFFFF
        self.written = 0
        self.samples = [0] * PHASES

    def update(self, phase, s1, s2, r, samples=BLOCK_CYCLES // 2):
        row = self.words[self.epoch][phase]
        bit = 1 << phase
        if self.written & bit:
            old_s1, old_s2, old_r = row[STAT_S1], row[STAT_S2], row[STAT_R]
            s1 += old_s1 - (1 << 64) if old_s1 >> 63 else old_s1
            s2 += old_s2
            r += old_r - (1 << 64) if old_r >> 63 else old_r
        else:
            self.written |= bit
        row[STAT_S1] = (S1_MIN if s1 < S1_MIN else S1_MAX if s1 > S1_MAX else s1) & WORD_MASK
        row[STAT_S2] = 0 if s2 < 0 else S2_MAX if s2 > S2_MAX else s2
        row[STAT_R] = (R_MIN if r < R_MIN else R_MAX if r > R_MAX else r) & WORD_MASK
        self.samples[phase] += samples

    def close(self):
        for phase in range(PHASES):
            row = self.words[self.epoch][phase]
            if not self.written >> phase & 1:
                row[0:3] = [0, 0, 0]
            row[STAT_RECORD] = self.samples[phase] & 0xFFFFFFFF | self.generation << 32

    def word(self, epoch, phase, stat):
        return self.words[epoch % RING_EPOCHS][phase][stat]

    def total(self, epoch, phase, stat):
        return stat_total(stat, self.word(epoch, phase, stat))

    def sram_image(self):
        image = [[0] * 256 for _ in range(TRACK_AND_HOLDS)]
        for epoch in range(RING_EPOCHS):
            for phase in range(PHASES):
                for stat in range(4):
                    sram, address = stat_address(epoch, phase, stat)
                    image[sram][address] = self.words[epoch][phase][stat]
        return image


def store_blocks(memory, blocks, first_block=None, stop_block=None):
    index = blocks.index.tolist()
    good = blocks.good.tolist()
    phase = blocks.phase.tolist()
    s1 = blocks.s1.tolist()
    s2 = blocks.s2.tolist()
    r = blocks.r.tolist()
    discards = 0
    for i, block in enumerate(index):
        if first_block is not None and block < first_block:
            continue
        if stop_block is not None and block >= stop_block:
            continue
        if not good[i]:
            discards += 1
            continue
        for lane in taken_lanes(block, blocks.slots):
            for parity in (0, 1):
                memory.update(phase[i][parity][lane], s1[i][parity][lane],
                              s2[i][parity][lane], r[i][parity][lane])
    return discards


@dataclass
class Gathered:
    memory: StatisticsMemory
    epochs: int
    discards: int
    out: np.ndarray


def gather(valid, ph0, samples, slots, window, coefficients=None, memory=None, generation=0):
    coefficients = coefficients or Coefficients()
    memory = memory if memory is not None else StatisticsMemory()
    out = correct(ph0, samples, coefficients)

    # drop the last cycle, whose next neighbours are unknown
    blocks = block_sums(np.asarray(valid)[:-1], np.asarray(ph0)[:-1], out[:-1], slots)
    epoch_blocks = window_store(window, slots) * ROTATION_BLOCKS
    epochs = (int(blocks.index[-1]) + 1) // epoch_blocks if len(blocks.index) else 0

    # store and close every complete epoch
    discards = 0
    for epoch in range(epochs):
        memory.begin_epoch(epoch, generation)
        discards += store_blocks(memory, blocks, epoch * epoch_blocks, (epoch + 1) * epoch_blocks)
        memory.close()
    return Gathered(memory, epochs, discards, out)


# Loop controller

@dataclass
class Settings:
    slots: int = 4
    window: int = None
    schedule_p: int = 4
    schedule_n: int = 4
    step_offset: int = 1
    step_gain: int = 1
    step_skew: int = 1
    deadband_offset: int = 0
    deadband_gain: int = 0
    deadband_skew: int = 0
    freeze_inner: bool = False
    freeze_outer: bool = False
    skew_negative: bool = False

    def __post_init__(self):
        if self.window is None:
            self.window = window_reset(self.slots)


def record_counts(memory, epoch):
    return [memory.word(epoch, phase, STAT_RECORD) & 0xFFFFFFFF for phase in range(PHASES)]


def is_even(memory, epoch):
    return len(set(record_counts(memory, epoch))) == 1


def split_settings(settings, change, decision):
    # A write while the controller is busy reaches the dead band of the
    # decisions from band_from on and the step of those from step_from on.
    if change is None:
        return settings, settings
    later, band_from, step_from = change
    return (later if decision >= band_from else settings), (later if decision >= step_from else settings)


def inner_run(memory, epoch, active, settings, even_rule=True, change=None):
    # Phases with fewer samples have a smaller S2 and would have their gains
    # raised, so the gain update waits for an even epoch. even_rule=False
    # drops that guard and is there only to show what it prevents.
    gain_loop = is_even(memory, epoch) or not even_rule

    # Sub-ADC 0 is the gain reference, so its own metric is zero.
    reference = memory.total(epoch, 0, STAT_S2)
    s2 = [memory.total(epoch, phase, STAT_S2) for phase in range(PHASES)]
    new = active.copy()
    for phase in range(PHASES):
        band, stepping = split_settings(settings, change, 2 * phase)
        s1 = memory.total(epoch, phase, STAT_S1)
        if abs(s1) > band.deadband_offset & 0xFFFFFFFF:
            step = (stepping.step_offset & 0xFF) * sign(s1)
            new.offset[phase] = clamp(active.offset[phase] + step, OFFSET_RANGE)
        band, stepping = split_settings(settings, change, 2 * phase + 1)
        metric = s2[phase] - reference
        if gain_loop and abs(metric) > (band.deadband_gain & 0xFFFFFFFF) << 16:
            step = (stepping.step_gain & 0xFF) * sign(metric)
            new.gain[phase] = clamp(active.gain[phase] - step, GAIN_RANGE)
    return new


def outer_step(sums, active, settings, change=None):
    polarity = -1 if settings.skew_negative else 1
    new = active.copy()

    # The four gaps span four sample periods, so measuring each skew against
    # a quarter of their total makes it independent of its neighbours.
    total = sum(sums)
    metric = 0
    for hold in range(1, TRACK_AND_HOLDS):
        band, stepping = split_settings(settings, change, hold - 1)
        metric += total - 4 * sums[hold - 1]
        if abs(metric) > (band.deadband_skew & 0xFFFFFFFF) << 16:
            step = polarity * (stepping.step_skew & 0xFF) * sign(metric)
            new.skew[hold] = clamp(active.skew[hold] + step, SKEW_RANGE)
    return new


@dataclass
class Decision:
    action: str
    coefficients: Coefficients = None


class LoopController:
    def __init__(self, even_rule=True):
        self.even_rule = even_rule
        self.outer = False
        self.inner_done = 0
        self.clean = 0
        self.sums = [0] * TRACK_AND_HOLDS
        self.swapped = False

    def restart_outer(self):
        self.clean = 0
        self.sums = [0] * TRACK_AND_HOLDS

    def swap(self):
        self.swapped = True
        self.restart_outer()

    def advance_inner(self, settings):
        self.inner_done += 1
        if self.inner_done >= schedule_store(settings.schedule_p):
            self.outer = True
            self.inner_done = 0
            self.restart_outer()

    def advance_outer(self, settings):
        self.clean += 1
        if self.clean >= schedule_store(settings.schedule_n):
            self.outer = False
            self.restart_outer()
            return True
        return False

    def process(self, memory, epoch, generation, active, settings):
        swapped = self.swapped
        self.swapped = False

        # With both loops frozen nothing is read. An outer epoch still counts
        # unless a swap happened in it, even or not.
        if settings.freeze_inner and settings.freeze_outer:
            if not self.outer:
                self.advance_inner(settings)
            elif not swapped:
                self.advance_outer(settings)
            return Decision("idle")
        new = None

        # run the inner phase
        if not self.outer:
            action = "inner"
            if not settings.freeze_inner:
                new = inner_run(memory, epoch, active, settings, self.even_rule)
            self.advance_inner(settings)

        # sum clean, even epochs in the outer phase
        else:
            record = memory.word(epoch, 0, STAT_RECORD)
            if (record >> 32) & 0xFFFF != generation & 0xFFFF:
                action = "unclean"
                self.restart_outer()
            elif not is_even(memory, epoch):
                action = "uneven"
                self.restart_outer()
            else:
                action = "clean"
                for phase in range(PHASES):
                    self.sums[phase % TRACK_AND_HOLDS] += memory.total(epoch, phase, STAT_R)
                sums = list(self.sums)
                if self.advance_outer(settings):
                    action = "outer"
                    if not settings.freeze_outer:
                        new = outer_step(sums, active, settings)

        if new is not None and new.entries() == active.entries():
            new = None
        return Decision(action, new)


# Epoch-level closed loop

@dataclass
class EpochReport:
    epoch: int
    action: str
    swap: bool
    generation_start: int
    generation_close: int
    coefficients: Coefficients
    discards: int


class EpochCalibrator:
    def __init__(self, source, settings=None, memory=None):
        self.source = source
        self.settings = settings or Settings()
        self.memory = memory if memory is not None else StatisticsMemory()
        self.controller = LoopController()
        self.active = Coefficients()
        self.pending = None
        self.requested = None
        self.generation = 0
        self.epoch = 0
        self.cycle = 0
        self.discards = 0
        self.history = []

    def software_swap(self, coefficients):
        if not (self.settings.freeze_inner and self.settings.freeze_outer):
            return False
        self.requested = coefficients.copy()
        return True

    def run(self, epochs):
        for _ in range(epochs):
            self.run_epoch()
        return self.history

    def run_epoch(self):
        cycles = window_store(self.settings.window, self.settings.slots) * ROTATION_CYCLES
        first = self.cycle
        generation_start = self.generation

        # Swaps asked for by the controller at the last close, or by software
        # since, land early in this epoch after its generation was recorded.
        # The whole epoch uses the new set.
        for coefficients in (self.pending, self.requested):
            if coefficients is not None:
                self.active = coefficients
                self.generation = (self.generation + 1) & 0xFFFF
                self.controller.swap()
        self.pending = self.requested = None

        # correct the epoch with one guard cycle on each side
        valid, ph0, samples = self.source(first - 2, first + cycles + 2)
        out = correct(ph0, samples, self.active)
        blocks = block_sums(np.asarray(valid)[1:-1], np.asarray(ph0)[1:-1], out[1:-1],
                            self.settings.slots, first_cycle=first - 1)

        # gather and close the epoch
        self.memory.begin_epoch(self.epoch, generation_start)
        discards = store_blocks(self.memory, blocks, first // BLOCK_CYCLES,
                                (first + cycles) // BLOCK_CYCLES)
        self.memory.close()
        self.discards += discards

        # run the controller on the closed epoch
        decision = self.controller.process(self.memory, self.epoch, self.generation,
                                           self.active, self.settings)
        self.pending = decision.coefficients
        self.history.append(EpochReport(self.epoch, decision.action, self.pending is not None,
                                        generation_start, self.generation, self.active.copy(),
                                        discards))
        self.epoch += 1
        self.cycle += cycles
        return self.history[-1]


# Stimulus generator

class XorShift32:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def draw(self):
        s = self.state
        s ^= (s << 13) & 0xFFFFFFFF
        s ^= s >> 17
        s ^= (s << 5) & 0xFFFFFFFF
        self.state = s
        return s

    def sample(self):
        return signed(self.draw() >> 20, 12)

    def cycles(self, count):
        return [[self.sample() for _ in range(LANES)] for _ in range(count)]


def pack_adc(samples):
    word = 0
    for slot, value in enumerate(samples):
        word |= (int(value) & 0xFFF) << (12 * slot)
    return word


def pack_ddc(samples):
    word = 0
    for slot, value in enumerate(samples):
        word |= (int(value) & 0xFFFF) << (16 * slot)
    return word
