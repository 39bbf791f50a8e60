Design review
=============

The plan was reviewed once, before any design work, against the statement
of work. Three independent passes saw only the requirements and the plan.
Each worked concrete cases by hand, ran nothing, and reported only faults
that it could show with a failing case. The plan was fixed before the
specification was written. The table keeps each finding, its fix as the
specification now states it, and the test or run that covers it. Testbench
runs are named by their ``+test=`` value, model tests by their file under
``model/tests``, and flow runs by their record in ``runs/``. Some signed-off
runs hold several parts in turn, and each part also runs alone under its own
name: ``loop_offset`` holds ``loop_skew_deadband`` and ``loop_busy_write``,
``loop_schedule`` holds ``loop_schedule_swap``, ``loop_skew`` is
``loop_skew_noise`` to outer step 4, and ``loop_polarity_third`` holds the
first phase set of itself and of ``loop_polarity_third_noise`` to outer
step 7. The long runs (``make bench-long``, called by ``make check``) give
``loop_skew`` and ``loop_polarity_third`` the depth of release 1.0: the
eight tones to outer step 6, ``loop_skew_tones`` in four phase sets, and
all six third-rate phase sets to outer step 12 (``runs/bench-budget.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A sub-ADC with +0.5 LSB offset gives a window sum near +8 x 2^20.
       Stepping against the sign of the sum drives the offset to -2048.
     - High
     - The updates are equations: ``offset_p += STEP.OFFSET sign(S1_p)``.
     - ``loop_offset`` run, model test of the offset loop
   * - DR-2
     - At 4 slots block 1 is the first block of eight phases. Treating it as
       a later block adds onto the ring slot's totals from 16 epochs before.
     - High
     - A per-phase written mask, cleared each epoch and by reset, chooses
       plain write or read-modify-write.
     - ``stats_ring`` run (17 epochs, non-zero SRAM contents at start),
       model ring test
   * - DR-3
     - A request level held for one ``aclk`` cycle is seen on two ``clk``
       edges, so the select toggles twice.
     - High
     - Every AXI request is a toggle that makes exactly one core pulse.
     - ``swap`` run
   * - DR-4
     - The north-west quarter cannot hold a 2 x 2 SRAM cluster, the control
       units and the estimator.
     - High
     - One SRAM row (MY, R0, MY, R0) under the AXI strip, the estimator in
       the east half, region areas from the first synthesis.
     - Floorplan and placement run, floorplan check
   * - DR-5
     - With N = 15 the outer loop averages 14 epochs taken before its own
       last step, and the residual swings about 7 steps.
     - Medium
     - A swap during an epoch makes it unclean and restarts the count; the
       outer loop steps once per N clean epochs.
     - ``loop_skew_noise`` (at the shortest window, see R3-2), and
       ``loop_skew_tones`` in the long runs, model DR-5 tests at two and four
       slots. Three fixed tones once held the loop
       two steps off, which the gap-total metric fixed (R3-1).
   * - DR-6
     - The outer loop starves while the inner loop keeps moving.
     - Medium
     - The loops take turns: P inner epochs, then N clean outer epochs.
     - ``loop_offset`` and ``loop_schedule`` runs, model schedule test
   * - DR-7
     - Lane flops were undercounted, so the chains overflow at high slot
       counts.
     - Medium
     - Lanes recounted, ``EST_SLOTS`` bounded by 15 ``clk`` chains of 750.
     - First synthesis counts in ``runs/``, scan chain check
   * - DR-8
     - A full window of -2048 gives S2 = 2^50 and R = +2^50, which 50- and
       51-bit fields read as 0 and -2^50.
     - Medium
     - 51-bit S2 and 52-bit R, saturating.
     - Model test of the full 2^20-sample window; ``full_scale`` run at the
       shortest window of 64 rotations (the full window is too long for
       simulation)
   * - DR-9
     - A plain two-stage synchronizer keeps BVALID high for up to 3.6 ns of
       AXI reset.
     - Medium
     - Reset synchronizers assert at once; BVALID, RVALID and
       ``ddc_valid`` are forced low from reset assertion.
     - ``resets`` run with the AXI protocol checker
   * - DR-10
     - For inputs above a quarter of the sample rate the skew metric was
       said to change sign, so that the loop walks away.
     - Medium
     - ``CONTROL.SKEW_NEGATIVE`` inverts the skew loop. The bit-exact model
       did not bear the failing case out: with the default polarity the
       loop converged on tones at 0.37 of the sample rate and on
       second-zone tones from 0.56 to 0.9, and with ``SKEW_NEGATIVE`` it
       walked away in every case. The specification states this, and the
       register stays.
     - ``loop_polarity`` run and model DR-10 tests. The test as the
       finding states it (a tone above a quarter of the sample rate
       converges with polarity -1) fails and stays as a listed miss
       (``loop_polarity_negative``).
   * - DR-11
     - After a freeze the shadow set is a generation old, so a software swap
       rolls back 35 entries.
     - Low
     - ``COMMAND.COPY`` copies the active set into the shadow set.
     - ``swap`` run
   * - DR-12
     - A 64-sample window is shorter than a controller run.
     - Low
     - ``WINDOW`` is stored as ``ceil(128 / EST_SLOTS)`` rotations
       (16,384 cycles at 2 slots) when written lower, the shortest window
       that the skew loop can use (R3-2).
     - ``registers`` run, model clamp test
   * - DR-13
     - The block check ignores the cycles next to the block, which the
       differentiator and the next-sample product reach.
     - Low
     - The cycles before and after a block must also be valid and step
       ``ph0`` by 8.
     - ``stats_ring`` run (an invalid cycle after a block), model block
       test
   * - DR-14
     - The 12-bit AXI address space cannot map the 8 KB of statistics.
     - Low
     - An indirect window: ``STAT_SELECT``, ``STAT_LOW`` and
       ``STAT_HIGH``.
     - ``stats_ring`` run, which reads every word through the window
   * - DR-15
     - The SRAM has only a typical view, and sign-off derates it by 10%
       while SS cells are 1.35 to 1.5 times slower.
     - Low
     - The constraints derate the SRAM's delays 50% late and 30% early,
       and those figures are marked as estimates. Releases 1.1 and 1.2
       leave its setup and hold times typical. ECO 2 derates them by the
       same 50% and 30%, each toward the longer time.
     - Slow- and fast-corner timing of the SRAM paths in ``runs/``, and
       run record SRAM check derate
   * - DR-16
     - The SRAM Liberty charges every clock edge, 3.16 mW free-running
       against the 2.5 mW assumed.
     - Low
     - Each SRAM's clock is gated when idle, and sign-off adds 2.5 mW to
       each SRAM's own power.
     - Sign-off power and IR figures
   * - DR-17
     - Slot counts that do not divide 8 give no exact 2^20 window.
     - Low
     - A window is a whole number of rotations, the smallest that gives at
       least 2^20 samples per phase.
     - ``registers`` run (reset value against ``INFO``), model window test

Review of the specification
---------------------------

The specification changed the plan in a few places (the window length,
the clean-epoch rule), so it was reviewed the same way, by a pass that saw
only the statement of work, the specification and the interface
description. Its findings and their outcome follow.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A track-and-hold 0.01 period late with a tone at 0.3 of the sample
       rate gives a positive skew metric, so setting the polarity to -1
       above a quarter of the sample rate drives the skew to saturation.
       The pass proposed the Nyquist zone as the boundary instead.
     - High
     - The first half was confirmed by the model. The proposed second-zone
       rule was not: the loop works on the sampled stream, which is always
       in the first zone, so the default polarity converges there too. The
       specification says so (see DR-10).
     - ``loop_polarity`` run, model DR-10 tests
   * - SR-2
     - The side in reset resets its own last-seen toggle, so after a core
       reset the last access is replayed, and after an AXI reset a stale
       answer ends the next access.
     - High
     - Both sides reload their last-seen copies from the live toggles
       during either reset.
     - ``resets`` run
   * - SR-3
     - An AXI reset while the core waits up to 28 cycles to answer a
       ``STAT_LOW`` read lets the late answer end the first access after
       the reset.
     - High
     - The core drops unanswered requests while the AXI side is in reset.
     - ``resets`` run and the probe at the end of ``loop_offset``
   * - SR-4
     - One invalid cycle at the same place in every rotation leaves eight
       phases with 48 samples against 64, and the gain loop raises their
       gains by 15%.
     - High
     - Gain and skew updates skip epochs whose 16 sample counts differ.
     - ``loop_schedule`` run and model gain test, both with a periodic gap
   * - SR-5
     - Read literally, the mask was cleared before the last block of the
       window was stored, which would overwrite the window's totals.
     - Medium
     - The mask is cleared when the epoch closes, and each block belongs
       to the epoch of its last cycle.
     - ``stats_ring`` run
   * - SR-6
     - The controller's priority can hold an AXI statistics read for more
       than one block.
     - Medium
     - The stated bound is one controller run.
     - ``stats_ring`` run
   * - SR-7
     - A short ``rst_n`` pulse can fall between two ``aclk`` edges, so the
       slave misses the core reset.
     - Medium
     - A third synchronizer gave the slave its own view of ``rst_n``. Since
       R2-2 the slave takes the retimed core reset and holds it for one
       more ``aclk`` cycle instead.
     - ``resets`` run
   * - SR-8
     - At 8 slots the flop count passes the 11,250 that 15 chains hold.
     - Medium
     - ``EST_SLOTS`` is set from the synthesized counts within the chain
       bound.
     - First synthesis counts in ``runs/``
   * - SR-9
     - A software swap while both loops are frozen left the outer sums of
       earlier epochs in place.
     - Low
     - Every swap clears the outer sums and count, and an epoch with a
       swap in it is never clean, frozen or not.
     - ``loop_schedule_swap`` run, model outer-loop tests
   * - SR-10
     - At 8 slots a 65535-rotation window saturates S1 and S2.
     - Low
     - None. The widths hold the default window of 2^20 samples per phase,
       and a longer window saturates by design.
     - Model saturation test

Second review of the plan
-------------------------

A later pass read the plan and the statement of work again and worked six
more cases by hand. Each case was turned into a directed check and run on
the design as it stood. Two held and were fixed at the cause (R2-2 and
R2-3). The other four were already handled by the specification, and one
of them (R2-1) rests on a premise that the model does not bear out.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With a tone at a third of the sample rate and polarity set to -1,
       as the plan's quarter-rate rule asks, the skew loop runs to
       saturation.
     - High
     - Already handled for the polarity. The specification sets no
       quarter-rate rule, and the default polarity is right for every
       input (see DR-10): at exactly a third of the sample rate it never
       walks away, and with ``SKEW_NEGATIVE`` the skew does. The
       closed-loop test that the case asks for then showed the loop
       cycling two steps from the null for some tone phases, which was
       fixed in the metric (R3-1). ``SKEW_NEGATIVE`` stays as a register.
     - ``loop_polarity``, ``loop_polarity_third`` and
       ``loop_polarity_third_noise`` runs (one tone phase each in
       sign-off, four and two in the long runs), model tests at a third of
       the sample rate by phase
   * - R2-2
     - The core reset synchronizer's output asserted at an arbitrary time
       into live ``aclk`` logic, so the slave could drop ``s_axi_arready``
       after the master had sampled it, lose the read and go metastable.
       Static timing does not see that path.
     - High
     - Fixed. Two plain flops retime each synchronizer, and only their
       output drives synchronous resets and the other domain. The
       asynchronous edge only forces the valid outputs low. The third
       synchronizer is gone.
     - Reset fan-out check (``make reset-check``, 91 ``aclk`` endpoints
       and three ready outputs on the old RTL, none now) and the
       ``resets`` run, whose AXI checker fails any ready or valid change
       off an ``aclk`` edge, with the ``rst_n`` fall swept over 16 offsets
       around a write and a read handshake (an earlier sweep of ten
       offsets around a read failed at seven on the old RTL)
   * - R2-3
     - With the gain metric against the mean of all 16 phases, one sub-ADC
       reading 8% high drags the 15 others up while its own gain falls,
       and the common level then drifts with noise.
     - High
     - Fixed. Sub-ADC 0 is the gain reference and its gain never moves.
       On the old rule the model ran gain_0 from 16384 to 15616 in 50
       epochs. With the reference it stays at 16384 and the other 15
       settle within four steps of 1.08.
     - Model gain reference test, ``loop_offset`` run (gain_0 fell to
       15619 there on the old RTL)
   * - R2-4
     - A freeze waits for an epoch boundary, so with ``adc_valid`` low
       software can never write the shadow set.
     - Medium
     - Already handled. Ownership follows the freeze bits and ``BUSY``
       directly, and the specification now says so.
     - ``swap`` run, with ``adc_valid`` low from reset and again after the
       loops have run
   * - R2-5
     - A discarded block that advances the lane rotation leaves some
       phases with stale or unequal totals that the gain loop compares.
     - Medium
     - Already handled. Phases without samples get zero totals at the
       close, and gain and skew updates skip uneven epochs (SR-4). In
       release 1.1 the rotation advances with every block. A gap at the
       same place in every rotation therefore makes every epoch uneven:
       the inner runs move the offsets alone until the controller enters
       the outer phase, and it then stays there with the offsets held as
       well (ER-4). Release 1.1 lists this as a limitation, and ECO 1
       removes it (Review of ECO 1).
     - ``stats_ring`` run: one gap a rotation leaves four phases with 256
       of 512 samples, two gaps leave them none and their totals zero, and
       no gain moves. Model periodic-gap test.
   * - R2-6
     - After a one-cycle AXI reset, the answer to a statistics read that
       waited in the core completes the next read with the wrong data.
     - Medium
     - Already handled (SR-3). The core drops unanswered requests while
       the AXI side is in reset, and both sides reload their toggle
       copies during either reset.
     - ``resets`` run: a ``STAT_LOW`` read abandoned at each of 32
       offsets against the SRAM's updates, after an even and an odd
       number of answers, then a step-size read that must return its own
       value. With the drop removed from a copy of the RTL, the step-size
       read returned statistics words.

Skew metric
-----------

The closed-loop tests of R2-1 and DR-5 showed the skew loop held two steps
from its null, and the cause was the metric that the plan gave (R3-1). The
specification and the RTL were changed, and the change was then reviewed
on its own. The review saw the requirements, the plan, the specification,
the model and the RTL, and worked its cases in the model and in a separate
simulation of the controller against the model.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Track-and-hold 2 is four steps late and the metric of ``t`` is
       ``G_t - G_(t-1)``. At skews -2 2 -2 the metric of track-and-hold 2
       is zero, those of 1 and 3 raise them, and the next step's metrics
       lower them again, so the skews alternate between -2 2 -2 and
       -1 1 -1. In the bench a tone at a third of the sample rate stayed
       in this cycle for two of four phases, and three low tones for two
       of four delays.
     - High
     - Fixed. The metric is ``t G - 4 (G_0 + ... + G_(t-1))``, which
       depends on the skew of ``t`` alone. The outer step adds the four
       sums first and forms the three metrics in turn on the shared
       adder.
     - ``loop_polarity_third``, ``loop_polarity_third_noise`` and
       ``loop_skew_tones`` runs (all phase sets in the long runs), model
       tests of the three tones and of the third-rate tone by phase. Each
       failed on the old metric.
   * - R3-2
     - Eight low tones at two estimator slots and the shortest window:
       the new metric sums four noisy gap sums, its noise is 3.4 to 6
       times that of the old one while its signal only doubles, and the
       late track-and-hold ends two steps past its null.
     - Medium
     - ``WINDOW`` stores no window shorter than 2,048 samples per phase
       (64 rotations at 2 slots). There, with ``STEP.SKEW`` = 64 as the
       step, 33 of a sample of 36 random eight-tone sets held within one
       step in the reference model and three reached two steps, which
       stays a listed limit.
     - ``loop_skew`` run, which is ``loop_skew_noise`` (writes 16
       rotations, stored as 64, and passes), model DR-5 tests at two slots with 16 and 64 rotations, and
       a model run of a tone set that reaches two steps (expected to
       fail)
   * - R3-3
     - A tone at a multiple of an eighth of the sample rate, one track-
       and-hold three steps late: with either metric the skews run to
       -2048 or 2047, and at a quarter of the sample rate the outcome
       depends on the tone's phase.
     - Medium
     - None in the design, since each track-and-hold sees such a tone at
       fixed points. The specification says to freeze the outer loop for
       such inputs.
     - Model tests at 1/8, 1/4 and 3/8 of the sample rate, expected to
       fail and listed
   * - R3-4
     - The specification said that ``G_3`` ends at track-and-hold 0 of
       the next rotation, which is eight blocks away.
     - Low
     - Fixed. It ends at the next sample, which track-and-hold 0 takes.
     - Reading
   * - R3-5
     - Step sizes and dead bands are read while a run uses them, but the
       freeze bits and ``SKEW_NEGATIVE`` when it starts. A dead band
       written during an outer step applies to some track-and-holds only,
       where the model applies the value at the close.
     - Low
     - Settled in the specification: a write while ``STATUS.BUSY`` is
       set splits the run, and every entry moves by 0, the old step or
       the new step, with a decision that agrees with the old or the new
       dead band, the old values never following the new ones.
     - Model test of every split point of an inner and an outer run;
       ``loop_busy_write`` writes a step size and a dead band during three
       inner runs and three outer steps and checks the split. Its outer
       steps cannot see a dead band taken too early when the three metrics
       share a sign (``runs/bench-mutants.rst``).

Review of ECO 1
---------------

Functional ECO 1 (release 1.2) changes the estimator's lane selection (see
the specification, ECO 1 lane selection). The change was reviewed as the
statement of work describes (Design review), by a pass that had no part in
the change and saw only the statement of work, the specification and the
change as asked for. It worked concrete cases through the change by hand:
periodic gaps at several places and periods, a gap across a block edge, a
gap right after reset, the epoch ring, the outer loop's epochs after an
inner move and ``WINDOW`` at its shortest. It reported nine findings. The
specification, the interface description and the release notes were
corrected for the faults before release 1.2, and the ECO's bench and model
were written against the corrected text. The pass's own report was not
kept with the project; the table gives each finding as the documents now
answer it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - The lanes of a block now come from the take index, plus one when
       the block that is ending counts. That adds an increment and a
       condition ahead of the estimator's lane select, on a layout whose
       worst setup path had 27 ps to spare.
     - Medium
     - None needed in the design. The ECO's layout was timed at sign-off
       with the same limits and margins as release 1.1.
     - ECO sign-off ``timing`` (``runs/eco1-layout.rst``: setup +27.2 ps
       at SS, as on release 1.1)
   * - ER-2
     - The change said that only an input that loses a cycle in every
       block closes no epoch. A block is checked over 34 input cycles, so
       a cycle lost every 34 cycles or less, every 64 cycles on a block
       edge, or a ``ph0`` step other than 8 every 33 cycles or less lets
       no block count either.
     - Medium
     - Fixed in the specification (ECO 1 lane selection): the 34 checked
       cycles, the examples, and what software then sees (``EPOCH``
       holds, ``BUSY`` stays 0, ``DISCARDS`` counts on).
     - ``stats_ring`` run (a gap in every block for 18,400 cycles), model
       tests ``test_gap_in_every_block_closes_no_epoch`` and
       ``test_stalled_epoch_goes_on_after_the_gaps``. The other patterns
       follow from the same block rule and were not run apart.
   * - ER-3
     - The specification said that a record's generation is taken 12
       cycles into the epoch. It is taken when the previous epoch's close
       completes: 35 cycles after the new epoch's first lookup at two to
       four slots, up to 41 when phases went without samples, and 47 at
       five to eight. In ECO 1, discarded blocks after the closing block
       can put a swap after the first counted sample's set but before the
       generation is taken.
     - Low
     - Fixed in the specification, with ECO 1's case stated: such an
       epoch is marked unclean, which errs on the safe side and costs the
       outer loop one epoch at most. The wrong figure is listed among
       release 1.1's corrections in the release notes.
     - ``stats_ring`` run: a swap during a stall must leave the next
       close unclean (seen to fail with the swap left out,
       ``runs/eco1-bench.rst``)
   * - ER-4
     - The release notes and the specification said that in release 1.1 a
       gap at the same place in every rotation stops the gain and skew
       loops while the offsets go on. The controller enters the outer
       phase and stays there, since every epoch clears the outer sums, so
       the offsets are held too once it has.
     - Medium
     - Fixed in the specification (Loop controller), in the release notes'
       limitation and corrections, and in the README's open items.
     - Reading of the controller. Release 1.1's bench shows the first
       closes of such an input as ``inner, offsets only`` with the gains
       held (``stats_ring``); no run follows release 1.1 into the held
       outer phase.
   * - ER-5
     - The specification gave a window as a time (3.7 ms). The built
       two-slot block's reset window lasts 7.46 ms without gaps, and
       under ECO 1 discarded blocks lengthen a window without a bound. A
       ``WINDOW`` written while no block counts waits for counted blocks,
       and the first epoch after reset holds the discarded block 0, so it
       is one block longer than its window.
     - Low
     - Fixed in the specification: the window is given in rotations, its
       time only for an input without gaps, and the three ECO 1 cases
       are stated.
     - ``stats_ring`` (the end of the valid input at cycle
       ``17 x 256 W + 32``) and ``loop_offset`` (busy writes 32 cycles
       later) in the ECO's bench; model test
       ``test_first_counted_block_takes_lanes_from_zero``
   * - ER-6
     - The estimator's lane rule was written with the block grid's index,
       and a discarded block was said to change nothing but
       ``DISCARDS``. Under ECO 1 both read as wrong for the block.
     - Low
     - Fixed in the specification: the lane rule uses the take index, and
       release 1.1's index and discard rule are marked as release 1.1's.
     - ``lanes`` run on the ECO's data; model test
       ``test_lanes_after_a_discarded_block``
   * - ER-7
     - In the change as written, ``& block_live`` in the take index's
       increment and the ``decided`` term of the rotation's end repeat
       conditions that the terms beside them already imply. A mutant of
       either changes no output, so no test can catch it.
     - Low
     - None. The RTL keeps the terms, which make the intent plain. If the
       sign-off's draw picks one, it stays a survivor and is listed as
       equivalent by this reasoning.
     - Not drawn in the ECO's mutant runs (``runs/eco1-bench.rst``), so
       not tested
   * - ER-8
     - Release 1.2's documents must keep release 1.1's figures and rule
       apart from ECO 1's: the RTL freeze, the size figures, and what
       stays buildable and signed off.
     - Low
     - Fixed in the specification's RTL freeze section, with the ECO's
       three added flops given apart from release 1.1's size figures.
     - ECO checks (``make eco1-checks``) and the sign-off's ``frozen``
       check against release 1.1's routed database
   * - ER-9
     - The cases worked by hand (periodic gaps at several places, a gap
       across a block edge, a gap after reset, a moving gap, a gap in
       every block, the gain and skew loops with a gap) need runs, since
       the bench of release 1.1 expects the old behaviour for some.
     - Medium
     - The ECO's bench (``eco/tb.patch``) and model (``eco/model.patch``)
       add them, and the checks that ECO 1 moves are listed with their
       reasons.
     - ``stats_ring``, ``loop_offset`` and ``loop_polarity_third`` runs
       of the ECO's bench, each new check seen to fail on release 1.1's
       RTL or on a bad copy (``runs/eco1-bench.rst``); model tests in
       ``runs/eco1-model.rst``
