Shortest window for the skew loop
=================================

The bench run ``loop_skew_noise`` (DR-5 with eight low tones, two estimator
slots, ``N = 15`` and ``WINDOW`` written as 16 rotations) ended with
track-and-hold 2 at 0 2 6 2 steps against a target of 0 0 3 0, and stood as
a listed miss. At 16 rotations and two slots each phase gets 512 samples a
window. The gap-total skew metric adds all four gap sums, so its noise at
that length exceeds the signal of one skew step, and the sign-LMS loop
walks off by two steps or more. Software could set such a window, so the
design accepted a setting at which its own skew loop cannot hold.

Fix
---

``WINDOW`` now stores no value below ``ceil(128 / EST_SLOTS)`` rotations,
2,048 samples per phase (64 rotations at the built two slots, 32 at four).
The RTL was reopened at commit ``459fcb3`` for the one constant and compare
in the register block, with the failing run above as its reason. The
specification states the minimum and the figures below, the model clamps
the same way (``window_min``), and the statistics vectors were regenerated
for the shortest window.

Scan of tone sets
-----------------

``model/scan_dr5.py`` runs DR-5's model test (one track-and-hold three
steps of 64 late, ``P = 1``, ``N = 15``, 128 epochs, inner loop frozen) for
36 random sets of eight tones between 0.02 and 0.15 of the sample rate,
and reports the largest skew error after epoch 64 in steps. Windows below
the new minimum were run with ``--floor 512``, which lowers the model's
clamp for the scan alone::

    python3 model/scan_dr5.py --windows 16,32 --floor 512 --seeds 36 --jobs 3
    python3 model/scan_dr5.py --windows 64,96,128 --seeds 36 --jobs 4

.. list-table:: Two estimator slots, 36 tone sets each
   :header-rows: 1

   * - Window, rotations
     - Samples per phase
     - Held within one step
     - Worse (seed: steps)
   * - 16
     - 512
     - 9
     - 27 sets, up to 6 steps
   * - 32
     - 1024
     - 24
     - 12 sets, up to 6 steps
   * - 64 (shortest now)
     - 2048
     - 33
     - 20: 2, 23: 2, 24: 2
   * - 96
     - 3072
     - 34
     - 23: 5, 26: 2
   * - 128
     - 4096
     - 34
     - 8: 2, 23: 2

The noise-limited failures end at the new minimum. The few sets that still
reach two steps do not thin out with longer windows, and seed 23 reaches
five steps at 96 rotations, so that tail depends on the tones rather than
on the window length. It stays a listed limit, with seed 20 at the
shortest window as a strict expected failure in the model
(``test_skew_dr5_tone_set_two_steps_at_shortest_window``).

The same scan at four slots, where the shortest window is 32 rotations,
was run on 12 tone sets::

    python3 model/scan_dr5.py --slots 4 --windows 16,32,64,128 --floor 256 --seeds 12 --jobs 3

.. list-table:: Four estimator slots, 12 tone sets each
   :header-rows: 1

   * - Window, rotations
     - Samples per phase
     - Held within one step
     - Worse (seed: steps)
   * - 16
     - 1024
     - 9
     - 3: 3, 5: 3, 6: 2
   * - 32 (shortest now)
     - 2048
     - 9
     - 3: 3, 5: 3, 6: 2
   * - 64
     - 4096
     - 10
     - 3: 4, 5: 2
   * - 128
     - 8192
     - 11
     - 3: 3

Seeds 3 and 5 hold a tone within 0.001 of an eighth of the sample rate,
the case for which the specification tells software to freeze the outer
loop. Seed 6 does not, and reaches two steps up to 32 rotations. The block
is built with two slots, so the four-slot figures are for the record only.

Further tone sets
-----------------

The counts above are a sample of tone sets. The scan was run again at the
shortest window on sets 1 to 44, at two and at eight slots, with release
1.1's model and with ECO 1's (``build/ical_eco1/src/model/scan_dr5.py``
after ``make eco1-src``)::

    python3 model/scan_dr5.py --windows 64 --seeds 44 --jobs 4
    python3 model/scan_dr5.py --slots 8 --windows 16 --seeds 44 --jobs 4

.. list-table:: Shortest window, 2,048 samples per phase, 44 tone sets each
   :header-rows: 1

   * - Model
     - Slots
     - Held within one step
     - Worse (seed: steps)
   * - Release 1.1
     - 2
     - 40
     - 20: 2, 23: 2, 24: 2, 39: 4
   * - Release 1.1
     - 8
     - 41
     - 5: 2, 18: 2, 40: 2
   * - ECO 1
     - 2
     - 40
     - 20: 2, 23: 3, 24: 2, 39: 3
   * - ECO 1
     - 8
     - 41
     - 5: 2, 18: 3, 40: 2

Sets 1 to 36 at two slots repeat the first table for release 1.1. ECO 1's
epochs end one block later and take other blocks, so its model differs in
single sets, and set 23 reaches three steps there. Set 39 reaches four
steps, so the share at the shortest window is no bound.

Reset skew step
---------------

The counts above use ``STEP.SKEW`` = 64. ``model/scan_reset_step.py``
runs the model at the reset step of 1, with ``P = 1``, ``N = 15``, the
inner loop frozen and the shortest window. Each set holds eight tones
between 0.02 and 0.15 of the sample rate at 110 to 150 LSB each, with
0.7 LSB rms of Gaussian noise, and set k takes the frequencies and phases
of set k of the DR-5 scan. Track-and-holds 1 to 3 start 4 to 7 steps from
their nulls, early or late, from coefficients of 0. Every run lasts 8,192
epochs and is judged on the second half::

    python3 model/scan_reset_step.py --slots 2 --seeds 16 --jobs 4
    python3 model/scan_reset_step.py --slots 8 --seeds 16 --jobs 4

The null is the set of coefficients at which the mean of the skew metric
is zero. The script computes it from the tones, with the mean next-sample
product of every tone taken through the lane's differentiator and the
neighbours' skews, and solves for the three coefficients. For one tone
this gives ``tau x 2^15 x 2 pi g / H(g)``, and for eight it weighs the
tones by their power and autocorrelation slope. It is where the loop
would settle without noise, and it is the reference used below. Between 0.02 and 0.15 of the sample rate ``2 pi g / H(g)`` is
within 0.2% of 1, so this null lies within 0.007 step of ``tau x 2^15``
and within 0.002 step of a power-weighted mean of the tones' factors.
The figures depend more on the reference than that, though. With the
coefficients held at the rounded null for 2,048 epochs, the model's own
metric is zero up to 0.82 step away from the computed null, a bias of
these tones and of their quantization. Measured from those zeros the
counts are the same and the worst is 19.1 steps at two slots and 6.0 at
eight.

A skew moves one step per outer step, every 16 epochs, so a start 7 steps
off takes at least 112 epochs to reach its null. At eight slots every set
came within one step of its null by epoch 2,560 (set 5), and the rms
distance over all sets was 2.04, 1.48, 1.48 and 1.47 steps in the four
quarters of the run, so the second half holds nothing of the start. At
two slots the skews do not settle on their nulls. Set 8 never came within
one step and set 6 did first at epoch 7,344, and the rms by quarter was
3.21, 3.71, 3.09 and 3.05 steps. The start there is no further off than
the wander itself, so the second half shows the loop's steady wander. A
run of a few hundred epochs would judge the start rather than the hold.

.. list-table:: Reset ``STEP.SKEW``, shortest window, 16 tone sets, epochs 4,096 to 8,191
   :header-rows: 1

   * - Figure
     - Two slots
     - Eight slots
   * - Sets with every skew within one step
     - 0
     - 0
   * - Sets with every skew within two steps
     - 0
     - 0
   * - Worst distance, steps (set)
     - 18.6 (6)
     - 6.0 (13)
   * - rms distance, third and fourth quarter, steps
     - 3.09, 3.05
     - 1.48, 1.47
   * - Worst against the measured zeros, steps
     - 19.1
     - 6.0

The last lines of the two reports::

    rms distance by quarter of the run, all sets: 3.21 3.71 3.09 3.05
    null against tau x 2^15: up to 0.007 step, against the power-weighted factor: up to 0.002 step
    measured zero against null: up to 0.82 step
    after epoch 4096, against the null: within one step 0, within two 0, worst 18.6

    rms distance by quarter of the run, all sets: 2.04 1.48 1.48 1.47
    null against tau x 2^15: up to 0.007 step, against the power-weighted factor: up to 0.002 step
    measured zero against null: up to 0.77 step
    after epoch 4096, against the null: within one step 0, within two 0, worst 6.0

The specification gave, for these conditions, 2 of 16 sets within one
step and 5 within two at two slots, 3 and 9 at eight, and a worst of 8.9
steps. No run recorded here made those figures, and they are replaced by
the ones above. The worst is the largest excursion of a wandering skew
over 4,096 epochs, so a longer run would find a larger one, and the rms
is the steadier figure. Set 6 at two slots drifts by up to 20.4 steps
over thousands of epochs. Two slots spread the same 2,048 samples a
phase over four times the time, and the skews wander about twice as far
there. This run does not show why. Note also that a sign loop never stops
stepping, so even a skew held at its best moves between whole steps on
both sides of a null that is not a whole step, and the count within one
step is a close test at this step size.

Not run: ECO 1's model, the RTL bench at ``STEP.SKEW`` = 1, slot counts
other than two and eight, more than 16 sets, runs longer than 8,192
epochs, and tones outside 0.02 to 0.15 of the sample rate or at other
levels.

Busy-time writes
----------------

The specification now also settles R3-5: a step size or dead band written
while ``STATUS.BUSY`` is set splits the run at the write, every entry moves
by 0, the old step or the new step, its decision agrees with the old or the
new dead band, and no entry decided with a new value comes before one
decided with the old. The model takes such a split (``change`` in
``inner_run`` and ``outer_step``), and ``test_busy_write_splits_inner_run_r3_5``
and ``test_busy_write_splits_outer_step_r3_5`` check every split point.
