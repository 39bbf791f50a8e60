ECO 1 testbench
===============

ECO 1 moves the estimator's lanes on only after a counted block, so a
rotation is eight counted blocks and an epoch ends with the counted block
that ends its window. The testbench of release 1.1 is locked, so the ECO's
bench is ``eco/tb.patch``, which ``make eco1-src`` applies to the copy in
``build/ical_eco1/src/`` after ``eco/rtl.patch``. The patched bench reads its
expected data from the same copy (``build/ical_eco1/src/tests/cases/``), where
``eco/cases.patch`` from the ECO's model has already been applied. The bench
was written from the specification (Estimator, ECO 1 lane selection) and the
interface description (ECO 1), without the estimator's RTL or its patch.

You run it as follows::

    make eco1-src
    make eco1-bench          # the 12 signed-off runs, on the ECO's RTL
    make eco1-bench-long     # loop_skew and loop_polarity_third at +full
    signoff run signoff/ical_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco-bench

``tb/run_bench.sh`` takes the design description and its build folder from
``DESIGN`` and ``BENCH_OUT``, and is otherwise unchanged. With neither set it
still runs release 1.1's bench, which passed all 12 runs on release 1.1's
RTL in 13.3 s after the change.

Bench model and epoch ends
--------------------------

The bench's estimator model now takes the lanes of each block from a take
index that counts the counted blocks since reset, and ends an epoch at the
counted block that completes ``8 WINDOW`` counted blocks. The statistics
words of ``stats_ring`` and ``full_scale`` are compared with this model and
with the ECO's expected data, and both agree word for word with the ECO's
RTL. The model and the data were written apart from each other.

A second copy of the block rule runs on the inputs as they are captured, so
the tests know where each epoch ends while the epoch is still open. Every
epoch close that a test follows is now timed against it. Through the lanes
and the two tap registers, the cycle after an epoch's last block reaches the
estimator 13 cycles later, and the records must be written before the next
epoch's first block arrives another 32 cycles on. A ``STATUS`` read that
ends less than 13 input cycles after that cycle must not show the new epoch,
and a read that starts more than 45 cycles after it must not show the old
one. In the sign-off runs the new epoch was first read 41 cycles after the
end and the old one last read 27 cycles after it.

Checks that moved
-----------------

.. list-table::
   :header-rows: 1

   * - Check (run)
     - Release 1.1
     - ECO 1
     - Reason
   * - first epoch after reset, ``ph0`` steady (every loop run)
     - must be uneven
     - must be even, like every later epoch
     - block 0 is still discarded, but the first counted block takes lanes
       0 and 1, so epoch 0 holds blocks 1 to ``8 W`` in full
   * - gains in the first epoch (``loop_offset``, gain reference)
     - must hold
     - must step towards the reference from the first close
     - the first epoch is even
   * - end of the valid input (``stats_ring``)
     - cycle ``17 x 256 W``
     - cycle ``17 x 256 W + 32``
     - epoch 16 ends with block ``17 x 8 W``, one block later
   * - start of the busy writes (``loop_offset``, R3-5)
     - ``256 W (e + 1)`` plus the delay
     - 32 cycles later
     - every epoch boundary of a run without gaps moves by one block
   * - discarded first block of epoch 11 (``loop_schedule``)
     - at a multiple of ``256 W`` plus 16
     - at the tracked end of epoch 10 plus 16
     - gaps before it make the epochs longer
   * - uneven epochs, SR-4 (``loop_schedule``)
     - from one invalid cycle at input cycle 100 of every 256
     - from ``ph0`` slipping by one phase at that cycle
     - a gap no longer makes an epoch uneven, and only a ``ph0`` step that
       is not a multiple of 8 does
   * - record counts after DR-13's gaps (``stats_ring``)
     - 16 samples short on the lanes of blocks 0, 42, 70 and 71
     - 2,048 on every phase of both epochs
     - the next block takes the lanes of a discarded one
   * - one and two gaps in every 256 cycles with the loops running
       (``stats_ring``)
     - closes ``inner, offsets only``, gains held, four phases with half
       or no samples
     - closes ``inner``, some gain moved, 2,048 samples on every phase
     - every epoch is even, so the gain loop runs
   * - phases without samples and their zero totals (``stats_ring``)
     - reached by the second periodic gap
     - reached by ``ph0`` slipping by six phases in every second block
       from reset, which leaves twelve phases without samples
     - no gap leaves a phase without samples any more
   * - time-out for an epoch close (loop runs)
     - ``256 W + 2000`` cycles
     - ``2 x 256 W + 2000`` cycles
     - each discarded block makes its epoch 32 cycles longer
   * - expected statistics words (``stats_ring``, ``full_scale``)
     - ``tests/cases``
     - the ECO's copy, from the ECO's model
     - all 768 totals of ``stats_ring`` move by one block, and phases 0, 1,
       8 and 9 of ``full_scale`` hold 2,048 samples where they held 2,032

New checks
----------

- Gain loop with a gap (``loop_offset``): the gain reference run is made a
  second time with one invalid cycle in block 5 of every 256 cycles. Every
  epoch is even, so gains 1 to 15 must take the same path, epoch by epoch,
  as without the gap, and end within one step of 1.08 (16384 to 17914 in
  both passes).
- Skew loop with a gap (``loop_polarity_third``): a third part repeats the
  clean tone at a third of the sample rate with the same gap, to outer step
  7 (phase 0.3), with the same bounds as the part without it. The late
  track-and-hold must reach 1 to 4 steps at outer steps 1 to 4, and the skews
  must stay inside the DR-10 bound. At ``+full`` the part runs all four phase
  sets to outer step 12.
- A moving gap (``stats_ring``): one invalid cycle every 200 cycles, so it
  moves 56 cycles earlier in each 256 and every fourth one falls on the last
  cycle of a block. Both epochs must hold 2,048 samples on every phase, and
  the second must match the bench model word for word.
- A gap in every block (``stats_ring``): for 18,400 cycles, more than an
  epoch, ``STATUS.EPOCH`` must hold, ``BUSY`` must stay 0 with the loops
  running, ``DISCARDS`` must rise by one per block, and the records of the
  last closed epoch and of the open one must read back unchanged. A
  software swap in the middle must be answered OKAY. After the gaps the open
  epoch must close as ``unclean`` with 2,048 samples on every phase and
  match the bench model.
- Zero totals (``stats_ring``): from reset, ``ph0`` slips by six phases in
  the middle of every second block. The counted blocks all serve phases 5,
  6, 13 and 14 (8,192 samples each), the other twelve must read zero in
  every word, and their offsets must hold while that of phase 5 moves.
- Epoch close times and the epoch number, as above, in every followed close.

What each run checks
--------------------

Times are the sign-off's simulation times of each run (run
``eco-bench``). Cycles are the runs' own ``FIGURE cycles`` lines, against
release 1.1's bench on release 1.1's RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Cycles, release 1.1
     - Cycles, ECO 1
     - Time
   * - ``workload``
     - throughput, latency, four coefficient sets
     - 5,518
     - 5,518
     - 0.02 s
   * - ``lanes``
     - lane vectors from the ECO's copy
     - 7,308
     - 7,308
     - 0.05 s
   * - ``swap``
     - swaps, copy, refusals while the loops run
     - 11,347
     - 11,347
     - 0.06 s
   * - ``registers``
     - register map, strobes, ``DISCARDS`` against the ECO's model
     - 7,544
     - 7,544
     - 0.04 s
   * - ``resets``
     - core and AXI resets around accesses and statistics reads
     - 19,646
     - 19,678
     - 0.11 s
   * - ``stats_ring``
     - 17 epochs against the ECO's data and model, DR-13, gaps at a fixed
       place with the loops running, a moving gap, a gap in every block,
       zero totals
     - 433,608
     - 570,606
     - 1.69 s
   * - ``full_scale``
     - full-scale words against the ECO's data, a complete first epoch
     - 21,225
     - 21,257
     - 0.06 s
   * - ``loop_offset``
     - offset loop, gain reference with and without a gap, skew dead band,
       writes while busy at the moved boundaries
     - 621,414
     - 774,082
     - 2.32 s
   * - ``loop_schedule``
     - SR-4 with a ``ph0`` slip, SR-9, frozen loops
     - 662,962
     - 686,736
     - 2.13 s
   * - ``loop_skew``
     - DR-5, eight tones, every epoch even
     - 1,051,757
     - 1,051,789
     - 4.84 s
   * - ``loop_polarity``
     - DR-10 at 0.37 with and without ``SKEW_NEGATIVE``
     - 644,109
     - 644,173
     - 2.03 s
   * - ``loop_polarity_third``
     - DR-10 at a third of the sample rate, clean, noisy and with a gap
     - 695,060
     - 1,091,622
     - 3.55 s

The sign-off gave ``rtl_simulation_s`` 16.7 s against the 40 s bar, and
``seconds`` in ``eco/design.json`` stays at 30. The longest run is now
``loop_polarity_third`` at 1,091,622 cycles, 4% more than ``loop_skew``,
which took 225.4 s at gate level in release 1.1's sign-off. At that rate it
would take about 235 s, under the 400 s that a third of the time-out allows.
The gate-level simulation was not run.

``make eco1-bench-long`` passed both long runs on the ECO's RTL:
``loop_skew +full`` (5,780,164 cycles, 20.7 s, all four phase sets of the
three tones at 0 0 4 0) and ``loop_polarity_third +full`` (6,259,680 cycles,
17.8 s, ten phase sets, all at 0 0 4 0, the four with the gap included).

Sign-off figures
----------------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 6 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  bench        16 of 16 items passed, 227 s
   PASS  mutants      2 of 2 items passed, 640 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - ``rtl_simulation_s``
     - 25.9 s
     - 16.7 s
   * - line coverage
     - 99.05 %
     - 99.06 % (948 of 957)
   * - branch coverage
     - 97.19 %
     - 97.23 % (386 of 397)
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20

The survivors are those of release 1.1's bench, for the reasons given in
the run record Mutants of the bench: ``answer_dropped`` stuck at 0
(``ical_registers.v:175``), bit 22 of ``DISCARDS`` (``ical_registers.v:336``,
which needs about four million discarded blocks, 134 M cycles even with a
gap in every block), ``block_good | close_now`` stuck at 1 at
``ical_stats.v:55`` in both draws, ``position == 15`` stuck at 1 at
``ical_loop.v:426`` and ``register_grant`` inverted at ``ical_stats.v:146``.
None lies in the estimator. The draw's estimator mutants (take index
aside, none was drawn there) were all caught, mostly by ``full_scale`` and
``loop_polarity``. The new gap runs, which discard many more blocks than
before, did not catch the ``ical_stats.v:55`` survivor, since it changes only
the update engine's busy time, which the specification leaves free.

Checks seen to fail
-------------------

Each new or moved check was run on a bad input: the patched bench on
release 1.1's RTL, or a scratch copy of the bench with one fault, on the
ECO's RTL. The copies were then discarded.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure message
   * - even first epoch
     - release 1.1's RTL
     - ``epoch 0 after reset is uneven, with ph0 advancing by 8 on every
       cycle``
   * - close not before the epoch's end
     - release 1.1's RTL
     - ``epoch 0 after reset had closed by input cycle 16429, before its
       last counted block ended``, and ``... 9 cycles after its last block
       ended at 49184``
   * - close not after 45 cycles
     - epoch ends tracked one block early
     - ``epoch N after reset was still open at input cycle N, N cycles
       after its last block ended``
   * - gain path with a gap
     - release 1.1's RTL
     - ``gain epoch 1 with the gap: gain of phase 1 is 16384, without the
       gap it was 16639``
   * - skew loop with a gap
     - release 1.1's RTL
     - no outer step in the part, ended by
       ``watchdog: run loop_polarity_third, part loop_polarity_third_gap``
   * - full counts (DR-13, gaps, moving gap)
     - release 1.1's RTL
     - ``DR-13: slot 0 phase 0 holds 2032 samples, expected 2048`` and
       ``stats_ring: slot 4 phase 6 holds 1088 samples, expected 2048``
   * - closes ``inner`` with gaps
     - release 1.1's RTL
     - ``close 0 with gaps at the same place in every 256 cycles was
       inner, offsets only, expected inner``
   * - gap in every block, ``EPOCH``, ``BUSY``, records
     - release 1.1's RTL
     - ``STATUS 00050076 with a gap in every block, expected EPOCH 6, BUSY 0
       and GENERATION 5`` and ``record of slot 6 phase 10 changed from
       0000000000000800 to 0000000400000110``
   * - ``DISCARDS`` once per block
     - one more count expected
     - ``DISCARDS rose by N over N blocks with a gap in every block``
   * - unclean after a swap in the stall
     - the swap left out
     - ``close 6 after a swap with no block counting was clean, expected
       unclean``
   * - zero totals
     - release 1.1's RTL
     - ``phase 0 holds 1008 samples with ph0 realigned in every second
       block`` and ``stat 1 of phase 0, which has no samples, reads
       0000003c14dc0000, expected 0``
   * - bench model and moved start of the busy writes
     - release 1.1's RTL
     - ``slot 0 phase 0 stat 1: read 0000003c14dc0000, bench model has
       0000001312d00000`` and ``R3-5: no outer run was split inside by the
       STEP write``
   * - SR-4 plan with the old gap
     - release 1.1's bench on the ECO's RTL
     - ``close 1 was inner, the schedule calls for inner, offsets only``

Open points
-----------

- The gate-level simulation of the new runs was not made, and the 235 s
  above is an estimate.
- ``lock`` was not applicable in this worktree, so the locked files were
  not compared by the sign-off. None of them was edited.
- The six survivors stay, as in release 1.1.
- The close-time bounds catch a close one block late, but one block early
  only when it is seen before the epoch's end. The statistics words of
  ``stats_ring`` and ``full_scale`` catch it in any case.
- The comment on the long runs in ``tb/run_bench.sh`` still gives release
  1.1's 9.3 M cycles. The ECO's two long runs take 12.0 M.
