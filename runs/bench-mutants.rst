Mutants of the bench
====================

The first mutant run that the bench allowed caught 25 of 30 mutants over
all modules, one short of the bar, and 17 of 20 in control logic. Two new
checks went into the schedule runs. One holds an offset at 2047 through two
inner runs after a constant +150 LSB on phase 12, which caught an offset
update that wrapped to -2048. The other injects one invalid cycle in the
first block of an epoch while the controller reads the records of the
epoch before, which caught a record count compared wrongly after a stalled
read. The run ``signoff-eco`` then caught 27 of 30 and 17 of 20.

Five survivors were tried against every signed-off run and not caught.
Reading the RTL lines that they change suggests why, but no proof was made:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run at the ports sees it
   * - ``ical_registers.v:169``
     - ``answer_dropped`` stuck at 0
     - the AXI reset as the core sees it lasts at least two core cycles, in
       which every access in flight returns to idle, so the flag never
       decides an answer
   * - ``ical_stats.v:55`` (two draws)
     - block start with ``block_good`` stuck at 1
     - a discarded block's presence bits already hold ``block_good``, so
       only the engine's busy time changes, which the specification leaves
       free
   * - ``ical_loop.v:424``
     - ``position == 15`` stuck at 1
     - the index is cleared early but first read when it is 0 in both
       versions
   * - ``ical_stats.v:134``
     - ``register_grant`` inverted
     - the two sources differ only when ``STAT_SELECT`` changes in the
       cycle before the grant, which one access at a time rules out

A sixth, bit 22 of ``DISCARDS``, needs about four million discarded
blocks, which no short run reaches.

After the skew metric change
----------------------------

Run ``signoff-metric2`` caught 27 of 30 mutants and 18 of 20 in control
logic on the changed RTL. The survivors were those above, less
``ical_loop.v:424``, which was not among them: ``ical_registers.v:169``,
bit 22 of ``DISCARDS`` (``ical_registers.v:302``), ``ical_stats.v:55`` in
both draws and ``ical_stats.v:134``. One control mutant was set aside by the
command's rule, without proof, because it changes only a RAM's idle pins,
unused reads or the order of words.

Directed checks against the survivors
-------------------------------------

AXI4-Lite lets a write and a read be in flight together and lets the AXI
reset fall at any ``aclk`` edge, so two directed checks were added to aim
at the survivors. ``stats_ring`` offers a ``STAT_SELECT`` write and a
``STAT_LOW`` read on the two channels in the same ``aclk`` cycle, and with
either channel one or two cycles ahead, for eight pairs of words in different
SRAMs. The read must return the word selected when it is served, and
``STAT_HIGH`` the other half. ``resets`` pulses the AXI reset at every
``clk`` cycle from the handshake of a ``STEP`` read, a ``STEP`` write and a
``STAT_LOW`` read to two cycles after the answer shows on ``RVALID`` or
``BVALID``, 39 resets in all, and then reads ``STEP`` and ``STAT_LOW``,
which must return their own values. The ``STAT_LOW`` read starts at the
offset against the block updates where it waits longest (22 ``clk``
cycles).

Each survivor was then applied by hand to a copy of its RTL file, and all
12 runs were simulated with the new checks in place. None of the four was
caught.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Checks tried
     - What they saw
   * - ``ical_stats.v:134``, ``register_grant`` inverted
     - the ``STAT_SELECT`` and ``STAT_LOW`` pairs in ``stats_ring``
     - every read returned the word selected when it was served (24 the new
       word, 16 the old), as on the unchanged RTL
   * - ``ical_registers.v:174`` (169 before the window change),
       ``answer_dropped`` stuck at 0
     - the 39 AXI resets around an answer and the 64 abandoned
       ``STAT_LOW`` reads in ``resets``
     - every read after a reset returned its own value
   * - ``ical_stats.v:55``, ``block_good`` stuck at 1 (two draws)
     - both checks above, and the discarded blocks of ``stats_ring``
       (DR-13 gaps, then one and two gaps in every rotation with the
       totals and records read back)
     - no word, count or answer changed, and the slowest ``STAT_LOW``
       read still took 22 ``clk`` cycles
   * - bit 22 of ``DISCARDS`` (``ical_registers.v:307``)
     - the whole bench
     - all runs pass

The reasons are in the RTL. The inverted grant changes the SRAM that a
statistics read is taken from only when ``STAT_SELECT`` changed in the cycle
before the grant. A grant comes only in ``STAT_WAIT``, which the register
block enters from the ``EXECUTE`` cycle of the same read, and it takes no
other access until it is idle again. No ordering of the two AXI channels
can therefore change ``STAT_SELECT`` there.

The dropped-answer flag matters only if the register block is still in
``EXECUTE`` or ``STAT_WAIT`` after an AXI reset has come and gone. The
synchronous AXI reset that the core sees lasts at least two ``aclk`` cycles
(four ``clk`` cycles) however short the ``s_axi_aresetn`` pulse is, because
the synchronizer holds its output low until the second edge after the input
rises and the two retiming flops follow it. Within two ``clk`` cycles of
that reset an access in ``DECODE`` or ``EXECUTE`` has returned to idle and a
waiting ``STAT_LOW`` read has been dropped, so the flag never decides an
answer. It would matter only with a one-cycle reset, which the
synchronizer cannot produce.

With ``block_good`` stuck at 1, a discarded block starts the update engine
with no phase present. The engine then runs for five cycles without an SRAM
access, which delays the controller's reads and ``STAT_LOW`` reads that
meet a discarded block by up to five cycles. The specification leaves both
latencies free, so no check at the ports may fail on it.

Bit 22 of ``DISCARDS`` needs 2^22 discarded blocks, at least 134 million
cycles, or about 15 minutes at the bench's rate of some 150,000 cycles a
second, against 71 s for the whole bench. The count has no other way in.

Checks added for the 64-rotation window
---------------------------------------

``WINDOW`` now stores no value below ``ceil(128 / EST_SLOTS)`` rotations,
64 at two slots, so every run that wrote 16 rotations now runs at 64, and
the 12 runs took 71 s in the sign-off's bench check against 31 s before.
``loop_skew_noise`` passes at that window and replaced
``loop_skew_window`` as the first part of ``loop_skew``, since both now run
the same stimulus. The step size and dead band check of R3-5 is the part
``loop_busy_write`` of ``loop_offset``. It writes ``STEP`` and
``DEADBAND_OFFSET`` during three inner runs and ``STEP`` and
``DEADBAND_SKEW`` during three outer steps, between two ``STATUS`` reads
that see ``BUSY``, and then searches the entry order for split points that
explain every entry with the old or the new values. It fails if a register
no longer splits some inner and some outer run.

Every added check was seen to fail once with a fault put back, by a
temporary edit of the RTL or of the bench's expected value:

.. list-table::
   :header-rows: 1

   * - Check (run)
     - Fault
     - Failure message
   * - DR-12 clamp (``registers``)
     - the old shortest window, ``WINDOW_MIN = 16``
     - ``read of 010 (DR-12 clamp of 15) gave 00000010, expected 00000040``
   * - window read back (``loop_skew``, part ``loop_skew_noise``)
     - the same
     - ``read of 010 (R3-2, written as 16) gave 00000010, expected
       00000040``, followed by the old DR-5 miss, ``after outer step 6 the
       skews 0 2 6 2 are not within one step of 0 0 3 0``
   * - statistics at 64 rotations (``stats_ring``, ``full_scale``)
     - the same
     - ``slot 0 phase 0 stat 0: read 000000000006e520,
       tests/cases/stats_ring.expect.hex has 0000000000167330``
   * - R3-5, inner runs (``loop_offset``, part ``loop_busy_write``)
     - ``DEADBAND_OFFSET`` taken at the run's start for positive metrics
       only
     - ``R3-5: the inner run on slot 3 after STEP and a dead band were
       written while busy fits no split of old and new values``
   * - R3-5, outer steps (the same part)
     - the bench expecting a new skew step of 12 in place of 11
     - ``R3-5: the outer run on slot 2 after STEP and a dead band were
       written while busy fits no split of old and new values``
   * - ``STAT_SELECT`` with ``STAT_LOW`` (``stats_ring``)
     - the slave's read arm placed ahead of its write arm
     - ``STAT_LOW read offered 0 aclk cycles ahead of a STAT_SELECT write
       was served before it``
   * - AXI reset around answers (``resets``)
     - both the SR-3 drop of a waiting ``STAT_LOW`` read and the
       dropped-answer flag taken out
     - ``AXI reset 0 clk cycles after the handshake of a STAT_LOW read
       answered in 22: the next read of STEP gave 0f1e2d56``

Note that the same fault in the skew dead band (taken at the run's start for
positive metrics only) was not caught by the outer steps: with only three
skews, whose metrics happened to share a sign, the outcome still fitted the
old dead band throughout. A fault in the slave that keeps its copy of the
answer toggle through the AXI reset was tried against the resets check and
passed. It changes nothing at the ports, because the slave takes the copy
again at the first edge after the reset, before it can accept an access.

Sign-off run ``bench4`` (design, bench, coverage and mutants) passed all four
checks on the bench with these additions. The survivors are the five
described above, now at ``ical_registers.v:174`` and ``:307``, with the
same set-aside control mutant (96).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-metric2``
     - ``bench4``
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - line coverage
     - 99.05 %
     - 99.05 %
   * - branch coverage
     - 98.21 %
     - 98.21 %
   * - simulation time of the 12 runs
     - 30.7 s
     - 70.6 s
   * - longest run, cycles
     - 2,634,264
     - 5,780,004
