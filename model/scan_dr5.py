#!/usr/bin/env python3
# DR-5 skew hold across random tone sets

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "tests"))

from converter import Converter, Tones  # noqa: E402
import ical_model  # noqa: E402
from ical_model import EpochCalibrator, Settings, window_store  # noqa: E402

SKEW_STEP = 64
SKEW_OFF = 3 * SKEW_STEP
EPOCHS = 128
SETTLED = 64


def worst_steps(job):
    slots, window, seed = job
    skew = np.zeros(4)
    skew[2] = SKEW_OFF / 32768
    converter = Converter(Tones.random(8, 0.02, 0.15, 500, seed=seed), skew=skew)
    settings = Settings(slots=slots, window=window, schedule_p=1, schedule_n=15, step_skew=SKEW_STEP,
                        freeze_inner=True)
    history = EpochCalibrator(converter, settings).run(EPOCHS)
    worst = 0
    for report in history:
        if report.epoch >= SETTLED:
            skews = report.coefficients.skew
            worst = max(worst, abs(skews[1]), abs(skews[2] - SKEW_OFF), abs(skews[3]))
    return slots, window, seed, worst // SKEW_STEP


def main():
    parser = argparse.ArgumentParser(description="Scan DR-5's skew hold over random eight-tone sets.")
    parser.add_argument("--slots", type=int, default=2)
    parser.add_argument("--windows", default="16,64,96,128")
    parser.add_argument("--seeds", type=int, default=36)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--floor", type=int, default=ical_model.WINDOW_MIN_SAMPLES,
                        help="shortest window in samples per phase, to try windows below the register's")
    args = parser.parse_args()

    # Lower the register's floor in the model when asked, before the workers fork
    if args.floor != ical_model.WINDOW_MIN_SAMPLES:
        print(f"shortest window lowered from {ical_model.WINDOW_MIN_SAMPLES} to {args.floor} samples per phase")
        ical_model.WINDOW_MIN_SAMPLES = args.floor

    windows = [int(value) for value in args.windows.split(",")]
    jobs = [(args.slots, window, seed) for window in windows for seed in range(1, args.seeds + 1)]
    print(f"scanning {len(jobs)} runs of {EPOCHS} epochs, one track-and-hold three steps late")
    results = {}
    with ProcessPoolExecutor(args.jobs) as pool:
        for slots, window, seed, worst in pool.map(worst_steps, jobs):
            print(f"slots {slots} window {window} seed {seed}: worst {worst} steps", flush=True)
            results.setdefault(window, []).append((seed, worst))

    print("window  samples/phase  held within one step  worse (seed: steps)")
    for window in windows:
        stored = window_store(window, args.slots)
        rows = sorted(results[window])
        held = sum(1 for _, worst in rows if worst <= 1)
        worse = ", ".join(f"{seed}: {worst}" for seed, worst in rows if worst > 1)
        print(f"{window:6d}  {16 * args.slots * stored:13d}  {held:3d} of {len(rows):3d}  {worse}")


if __name__ == "__main__":
    main()
