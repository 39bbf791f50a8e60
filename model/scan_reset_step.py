#!/usr/bin/env python3
# Skew hold at the reset STEP.SKEW

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "tests"))

from converter import Converter, GaussianNoise, Sum, Tones  # noqa: E402
from ical_model import (Coefficients, EpochCalibrator, Settings, STAT_R, TRACK_AND_HOLDS,  # noqa: E402
                        record_counts)

TONES = 8
BAND = (0.02, 0.15)
LEVEL = (110, 150)
NOISE = 0.7
START = (4, 7)
TAPS = (96, -19, 2)
EPOCHS = 8192
HELD = 2048


def tone_set(seed):
    # Frequencies and phases come first from the seed, as in Tones.random, so
    # set k has the tones of set k of the DR-5 scan at other levels.
    rng = np.random.default_rng(seed)
    frequencies = rng.uniform(*BAND, TONES)
    phases = rng.uniform(0, 2 * np.pi, TONES)
    amplitudes = rng.uniform(*LEVEL, TONES)
    distance = rng.uniform(*START, TRACK_AND_HOLDS - 1) * rng.choice([-1, 1], TRACK_AND_HOLDS - 1)
    return frequencies, phases, amplitudes, distance


def mean_gaps(coefficients, skews, frequencies, amplitudes):
    # Mean of out[n] out[n+1] for samples of each track-and-hold, tone by
    # tone, with the lane's differentiator applied to the skewed neighbours.
    gaps = np.zeros(TRACK_AND_HOLDS)
    for frequency, amplitude in zip(frequencies, amplitudes):
        omega = 2 * np.pi * frequency
        late = np.exp(1j * omega * np.asarray(skews))
        phasor = np.zeros(TRACK_AND_HOLDS, dtype=complex)
        for hold in range(TRACK_AND_HOLDS):
            difference = sum(tap * (np.exp(1j * omega * k) * late[(hold + k) % TRACK_AND_HOLDS]
                                    - np.exp(-1j * omega * k) * late[(hold - k) % TRACK_AND_HOLDS])
                             for k, tap in enumerate(TAPS, 1))
            phasor[hold] = late[hold] - coefficients[hold] / 2 ** 22 * difference
        following = np.roll(phasor, -1)
        gaps += amplitude ** 2 / 2 * np.real(phasor * np.conj(following) * np.exp(-1j * omega))
    return gaps


def mean_metric(coefficients, skews, frequencies, amplitudes):
    gaps = mean_gaps(coefficients, skews, frequencies, amplitudes)
    return np.array([hold * gaps.sum() - 4 * gaps[:hold].sum() for hold in range(1, TRACK_AND_HOLDS)])


def metric_null(skews, frequencies, amplitudes):
    # The metric is close to linear in the coefficients, so a few Newton
    # steps find where its mean is zero.
    coefficients = np.zeros(TRACK_AND_HOLDS)
    for _ in range(4):
        metric = mean_metric(coefficients, skews, frequencies, amplitudes)
        slope = np.zeros((3, 3))
        for j in range(3):
            moved = coefficients.copy()
            moved[j + 1] += 1
            slope[:, j] = mean_metric(moved, skews, frequencies, amplitudes) - metric
        coefficients[1:] -= np.linalg.solve(slope, metric)
    return coefficients[1:]


def weighted_null(skews, frequencies, amplitudes):
    # weigh each tone's factor by its power and autocorrelation slope
    omega = 2 * np.pi * frequencies
    factor = omega / (sum(tap * np.sin(k * omega) for k, tap in enumerate(TAPS, 1)) / 64)
    weight = amplitudes ** 2 * omega * np.sin(omega)
    return np.asarray(skews[1:]) * 32768 * np.sum(weight * factor) / np.sum(weight)


def settings_for(slots, **frozen):
    return Settings(slots=slots, window=1, schedule_p=1, schedule_n=15, step_skew=1, freeze_inner=True, **frozen)


def measured_zero(converter, slots, null, skews, frequencies, amplitudes):
    # Hold the coefficients at the rounded null with both loops frozen, sum
    # the gap statistics and step to where the model's own metric is zero.
    held = np.concatenate([[0], np.round(null)])
    calibrator = EpochCalibrator(converter, settings_for(slots, freeze_outer=True))
    calibrator.active = Coefficients(skew=[int(value) for value in held])
    gaps = np.zeros(TRACK_AND_HOLDS)
    samples = 0
    for _ in range(HELD):
        report = calibrator.run_epoch()
        for phase in range(16):
            gaps[phase % TRACK_AND_HOLDS] += calibrator.memory.total(report.epoch, phase, STAT_R)
        samples += sum(record_counts(calibrator.memory, report.epoch))
    metric = np.array([hold * gaps.sum() - 4 * gaps[:hold].sum() for hold in range(1, TRACK_AND_HOLDS)])

    # the lane's output carries 16 times the input
    base = mean_metric(held, skews, frequencies, amplitudes)
    slope = np.zeros((3, 3))
    for j in range(3):
        moved = held.copy()
        moved[j + 1] += 1
        slope[:, j] = mean_metric(moved, skews, frequencies, amplitudes) - base
    return held[1:] - np.linalg.solve(256 * samples * slope, metric)


def hold_run(job):
    slots, seed, epochs = job
    frequencies, phases, amplitudes, distance = tone_set(seed)
    skews = np.concatenate([[0.0], distance / 32768])
    null = metric_null(skews, frequencies, amplitudes)

    def converter():
        signal = Sum(Tones(frequencies, amplitudes, phases), GaussianNoise(NOISE, seed=seed))
        return Converter(signal, skew=skews)

    # run the loop from reset coefficients
    history = EpochCalibrator(converter(), settings_for(slots)).run(epochs)
    trace = np.array([report.coefficients.skew[1:] for report in history], dtype=float)
    zero = measured_zero(converter(), slots, null, skews, frequencies, amplitudes)

    # measure every epoch's distance from the null
    offset = trace - null
    distance_null = np.abs(offset).max(axis=1)
    within = np.nonzero(distance_null <= 1)[0]
    half = epochs // 2
    quarters = [float(np.mean(offset[part] ** 2)) for part in np.array_split(np.arange(epochs), 4)]
    return dict(seed=seed, null=null, low=frequencies.min(), high=frequencies.max(),
                reached=int(within[0]) if len(within) else None,
                first=distance_null[:half].max(), worst=distance_null[half:].max(),
                rms=np.sqrt(np.mean(offset[half:] ** 2)), quarters=quarters,
                zero=zero - null, against_zero=np.abs(trace[half:] - zero).max(),
                plain=np.abs(null - distance).max(),
                weighted=np.abs(null - weighted_null(skews, frequencies, amplitudes)).max())


def counts(values):
    return f"within one step {sum(v <= 1 for v in values)}, within two {sum(v <= 2 for v in values)}, " \
           f"worst {max(values):.1f}"


def main():
    parser = argparse.ArgumentParser(description="Scan the skew hold at STEP.SKEW = 1 over random eight-tone sets.")
    parser.add_argument("--slots", type=int, default=2)
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--epochs", type=int, default=EPOCHS)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs is 1 to 4")

    jobs = [(args.slots, seed, args.epochs) for seed in range(1, args.seeds + 1)]
    print(f"scanning {len(jobs)} tone sets at {args.slots} slots, {args.epochs} epochs each, "
          f"judged from epoch {args.epochs // 2}", flush=True)
    rows = []
    with ProcessPoolExecutor(args.jobs) as pool:
        for row in pool.map(hold_run, jobs):
            reached = "never" if row["reached"] is None else f"epoch {row['reached']}"
            print(f"set {row['seed']}: within one step from {reached}, worst {row['first']:.1f} before "
                  f"and {row['worst']:.1f} after epoch {args.epochs // 2}", flush=True)
            rows.append(row)

    print()
    print("set  tones        null (steps)        measured zero - null  within one  worst before  worst after  "
          "rms after  worst after against measured zero")
    for row in rows:
        null = " ".join(f"{value:+5.2f}" for value in row["null"])
        zero = " ".join(f"{value:+5.2f}" for value in row["zero"])
        reached = "never" if row["reached"] is None else str(row["reached"])
        print(f"{row['seed']:3d}  {row['low']:.3f}-{row['high']:.3f}  {null}  {zero}     {reached:>10}  "
              f"{row['first']:12.1f}  {row['worst']:11.1f}  {row['rms']:9.2f}  {row['against_zero']:10.1f}")

    print()
    quarters = np.sqrt(np.mean([row["quarters"] for row in rows], axis=0))
    print("rms distance by quarter of the run, all sets: " + " ".join(f"{value:.2f}" for value in quarters))
    print(f"null against tau x 2^15: up to {max(row['plain'] for row in rows):.3f} step, against the "
          f"power-weighted factor: up to {max(row['weighted'] for row in rows):.3f} step")
    print(f"measured zero against null: up to {max(np.abs(row['zero']).max() for row in rows):.2f} step")
    print(f"after epoch {args.epochs // 2}, against the null: {counts([row['worst'] for row in rows])}")
    print(f"after epoch {args.epochs // 2}, against the measured zero: "
          f"{counts([row['against_zero'] for row in rows])}")


if __name__ == "__main__":
    main()
