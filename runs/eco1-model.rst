ECO 1 reference model
=====================

ECO 1 makes the estimator's lane selection advance only after a counted
block, so a rotation is eight counted blocks and an epoch closes with the
counted block that ends its window. ``eco/model.patch`` brings the model of
the ECO's copy to that rule. Every block carries a take number, the count of
blocks counted before it since reset, whose low three bits pick its lanes.
``gather`` closes an epoch at every ``8 WINDOW``-th counted block and
reports ``DISCARDS`` over the whole stream. The epoch-level closed loop
takes blocks until the window's last rotation ends, and can stop with the
epoch left open when no block counts. Release 1.1's rule is not kept in the
copy, because the locked model still holds it.

What was run
------------

All runs are from the worktree root on the model alone::

    make eco1-src        # rtl.patch and model.patch on a fresh copy
    make eco1-cases      # writes eco/cases.patch from the copy's model
    make eco1-model      # python3 -m pytest -q build/ical_eco1/src/model/tests

``make eco1-cases`` printed::

    stats_ring: 17 epochs closed, 1 blocks discarded
    full_scale: 1 epoch closed, 1 blocks discarded
    eco1-cases: 2 files of expected data differ from the locked ones

``make eco1-model`` on the copy with all three patches printed
``95 passed, 6 xfailed in 82.23s``. The same tests on the locked model had
given ``83 passed, 5 xfailed``. The twelve new tests and the one new
expected failure are listed below.

Expected data
-------------

.. list-table::
   :header-rows: 1

   * - File
     - What changed
     - Cause
   * - ``stats_ring.expect.hex``
     - all 768 totals (``S1``, ``S2`` and ``R`` of 16 epochs and 16
       phases). The 256 record words stay at 2,048 samples and generation 0
     - Block 0 after reset is discarded and the first counted block takes
       index 0, so every epoch ends one block later than in release 1.1 and
       sums a window of blocks shifted by 32 cycles
   * - ``full_scale.expect.hex``
     - phases 0, 1, 8 and 9: count 2,032 to 2,048, ``S1``, ``S2`` and ``R``
       in proportion
     - In release 1.1 the discarded block 0 cost lanes 0 and 1 one block.
       In ECO 1 the first epoch is complete
   * - ``lanes.*.hex``
     - nothing
     - the correction lanes are unchanged

Both statistics runs now need one block more than their windows, because
the last epoch closes 32 cycles later. ``make_vectors.py`` adds those 32
cycles to its streams. The bench in the copy is release 1.1's until
``eco/tb.patch`` exists, and its ``stats_ring`` run stops its valid input
after exactly 17 windows, so it must run one block longer to see the 17th
epoch close.

Tests that moved
----------------

.. list-table::
   :header-rows: 1

   * - Test
     - Change
     - Reason
   * - ``test_block_sums_match_literal``, ``literal_blocks``
     - lanes from the take number
     - the sample-by-sample estimator follows the ECO's rule
   * - ``test_ring_wrap_with_stale_contents_dr2``
     - 17 epochs in 19 windows of time, ring slots hold epochs 1 to 16,
       every epoch even, the epoch over the invalid window longer than two
       windows
     - a window of invalid cycles closes no epoch, where release 1.1 closed
       an empty one
   * - ``test_periodic_gap_leaves_gains_sr4``
     - now ``test_periodic_gap_keeps_epochs_even_sr4``: every count is
       2,048, each epoch lasts ``8 WINDOW`` blocks plus its discards, and the
       gains are the same with and without the even rule
     - the periodic gap no longer makes epochs uneven
   * - ``test_statistics_vectors``
     - the full-scale count must be exactly the window's samples
     - the first epoch is complete

New tests: the first counted block and the first epoch after reset, the
lanes after discarded blocks at 2, 3 and 4 slots, a ``ph0`` step of 8, 3
and 4 inside a rotation (even, uneven, uneven), a gap in every block, a
stalled epoch that goes on after the gaps and matches one pass over the same
stream word for word, and the closed-loop runs of the next section.

Closed loop with gaps
---------------------

Each run below uses the settings and pass limits of the closed-loop test
without gaps that it is compared with.

.. list-table::
   :header-rows: 1

   * - Run
     - Without gaps
     - With gaps
     - Limit
   * - Skew, DR-5 at 2 slots and 64 rotations, worst after epoch 64
     - 1 step, 2,097,184 cycles
     - 1 step, 2,796,192 cycles, 21,845 discards (last cycle of block 5 of
       every 256, two blocks lost)
     - 1 step
   * - Gain, sub-ADC 0 8% high, worst after epoch 40
     - 2.5 steps
     - 3.5 steps, 14,630 discards (cycle 100 of every 256)
     - 4 steps
   * - Skew, tone at 0.37, worst after outer step 10
     - 1.05 steps
     - 2.0 steps with a cycle lost every 293 cycles. 4.0 steps with one
       lost every 300 cycles
     - 2 steps

A gap every 300 cycles comes after exactly 888 periods of the tone, so the
discarded blocks always sit at the same phase of the tone and bias the gap
sums. That run stays in as a strict expected failure
(``test_first_zone_tone_with_gap_locked_to_the_tone``). Release 1.1's model
on the same input left 39 of 60 epochs uneven and made three outer steps
in 60 epochs.

Checks seen to fail
-------------------

Release 1.1's lane rule, put into a scratch copy of the ECO's model as take
number equal to block number, failed 19 tests: every new test except the
gap in every block (whose discarded blocks close nothing under either rule),
the literal comparison at 2 to 5 slots, the ring test and both vector tests
(``assert 2032 == 2048``). The ECO's model
against the locked expected data failed
``test_committed_vectors_are_current``.

The ECO's RTL was compared with the model once, outside the repository, in
the simulator. A scratch bench drove the copy's RTL at two slots with
``WINDOW`` at 64, both loops frozen and 60,000 input cycles with a gap
inside a block, a gap on a block's last cycle, a periodic gap, a ``ph0``
step of 3, 10,000 cycles with a gap in every block and a gap every 293
cycles. It logged every block end, and a script compared each with the
model's blocks.

.. list-table::
   :header-rows: 1

   * - RTL
     - Blocks compared
     - Mismatches
     - Epoch closes (edge)
     - ``DISCARDS``
   * - release 1.1 (locked)
     - 1,874
     - 2,098
     - 16,425, 32,809, 49,193
     - 451
   * - ECO 1 (copy)
     - 1,874
     - 0
     - 17,897, 45,481
     - 451

The ECO's closes come 19 cycles after the block ends of the model's closing
blocks 557 and 1,419. ``DISCARDS`` holds one more than the model's 450
because the RTL decides one block after the stimulus ends. This bench is
not committed, and the ECO's own bench has yet to check the same.

Not run
-------

The bench on the ECO's RTL, synthesis, equivalence and the ECO's sign-off
were not run here. ``scan_dr5.py`` ran only as far as the model tests use
its functions.
