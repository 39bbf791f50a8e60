# Interleaved converter for closed-loop runs

import numpy as np

from ical_model import LANES, PHASES, ROTATION_CYCLES, TRACK_AND_HOLDS


def hashed_uniform(index, seed):
    # splitmix64 of the sample index, so any range of cycles can be drawn again
    z = (index.astype(np.uint64) + np.uint64(seed * 0x9E3779B97F4A7C15 & (1 << 64) - 1)) \
        * np.uint64(0xBF58476D1CE4E5B9)
    z ^= z >> np.uint64(27)
    z *= np.uint64(0x94D049BB133111EB)
    z ^= z >> np.uint64(31)
    return ((z >> np.uint64(11)).astype(np.float64) + 0.5) / float(1 << 53)


class GaussianNoise:
    def __init__(self, sigma, seed=1):
        self.sigma = sigma
        self.seed = seed

    def __call__(self, time, index):
        first = hashed_uniform(2 * index, self.seed)
        second = hashed_uniform(2 * index + 1, self.seed)
        return self.sigma * np.sqrt(-2.0 * np.log(first)) * np.cos(2.0 * np.pi * second)


class Tones:
    def __init__(self, frequencies, amplitudes, phases):
        self.frequencies = np.asarray(frequencies, dtype=float)
        self.amplitudes = np.asarray(amplitudes, dtype=float)
        self.phases = np.asarray(phases, dtype=float)

    @classmethod
    def random(cls, count, low, high, rms, seed):
        rng = np.random.default_rng(seed)
        frequencies = rng.uniform(low, high, count)
        amplitude = rms * np.sqrt(2.0 / count)
        return cls(frequencies, np.full(count, amplitude), rng.uniform(0, 2 * np.pi, count))

    def __call__(self, time, index):
        total = np.zeros(time.shape)
        for frequency, amplitude, phase in zip(self.frequencies, self.amplitudes, self.phases):
            total += amplitude * np.cos(2.0 * np.pi * frequency * time + phase)
        return total


class Sum:
    def __init__(self, *parts):
        self.parts = parts

    def __call__(self, time, index):
        return sum(part(time, index) for part in self.parts)


class Converter:
    def __init__(self, signal, offset=None, gain=None, skew=None, ph0_start=0, gaps=()):
        self.signal = signal
        self.offset = np.zeros(PHASES) if offset is None else np.asarray(offset, dtype=float)
        self.gain = np.ones(PHASES) if gain is None else np.asarray(gain, dtype=float)
        self.skew = np.zeros(TRACK_AND_HOLDS) if skew is None else np.asarray(skew, dtype=float)
        self.ph0_start = ph0_start
        self.gaps = list(gaps)

    def __call__(self, start, stop):
        cycles = np.arange(start, stop)
        index = cycles[:, None] * LANES + np.arange(LANES)
        phase = (self.ph0_start + index) % PHASES

        # sample each track-and-hold at its own instant
        time = index + self.skew[phase % TRACK_AND_HOLDS]
        value = self.gain[phase] * self.signal(time, index) + self.offset[phase]

        # quantize to 12 bits
        samples = np.clip(np.floor(value + 0.5), -2048, 2047).astype(np.int64)

        # drop the gap cycles of every rotation
        valid = ~np.isin(cycles % ROTATION_CYCLES, self.gaps)
        ph0 = (self.ph0_start + LANES * cycles) % PHASES
        return valid, ph0, samples
