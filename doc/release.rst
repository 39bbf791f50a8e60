Releases
========

Release 1.3 (functional ECO 2)
------------------------------

Release 1.3 of ical is commit ``efe050b``. It is functional ECO 2 on
release 1.2 (commit ``706e044``), and mends two faults of releases 1.1 and
1.2:

- The AXI slave took an access at the edge after its ready outputs rose
  without looking at the valids again. An access whose valids fell with
  ``s_axi_aresetn`` in that cycle, which no edge transferred, was carried
  out, so a swap withdrawn that way and offered again after the reset moved
  ``STATUS.GENERATION`` by 2. The accept states now take the access only
  while its valids are still high, and return to idle otherwise (interface
  description, ECO 2, and the row AXI reset while a ready output is high).
- The constraints derated the SRAM's delays but not its setup and hold
  times, which stayed typical at SS and FF. Both modes of the ECO derate
  them as well, by 50% (setup) and 30% (hold), each toward the longer time
  (``constraints/ical_sram_checks.sdc``, run record SRAM check derate).

Releases 1.1 and 1.2 stay as they were. ``make`` rebuilds both layouts bit
for bit (ECO DEF sums ``99485fc29d20`` and ``874940533ac9``) with their own
constraints, and ``make signoff`` signs them off before ECO 2. Their SRAM
checks were timed without the check derate. Under the corrected
constraints the worst SRAM input slack of release 1.2 is +8.5 ps of setup
at SS and +7.3 ps of hold at FF (against +33.5 ps and +22.3 ps as
released), below the block's +25 ps and +8 ps though still met, and
release 1.1 reads the same. ECO 2's RTL and bench changes are patches in
``eco/eco2/`` that ``make eco2-src`` applies on top of ECO 1's copy, and
its layout is a script on release 1.2's routed database
(``flow/eco2.tcl``, ``make eco2``) with its own sign-off configuration,
``signoff/ical_eco2.toml``, under the same locked limits.

.. list-table::
   :header-rows: 1

   * - Target of the ECO
     - Release 1.2
     - Release 1.3
   * - SIGNOFF PASS of the three configurations, ``frozen`` judged
     - SIGNOFF PASS (``signoff/ical_eco1.toml``)
     - SIGNOFF PASS of the three in run ``signoff-release-13``; ``frozen``
       6 of 6 items passed
   * - Setup slack at SS, at least +25 ps, SRAM checks derated
     - +27.2 ps (+8.5 ps at the SRAM inputs with the derate)
     - +27.2 ps (+32.3 ps at the SRAM inputs)
   * - Hold slack at FF, both modes, at least +8 ps, SRAM checks derated
     - +10.6 ps (+7.3 ps at the SRAM inputs with the derate)
     - +9.2 ps (at the SRAM inputs)
   * - SLVT share, at most 35%
     - 9.83%
     - 9.88%
   * - Power on the workload at TT, within 0.5 mW of 46.26 mW
     - 46.26 mW
     - 46.26 mW
   * - Cells of release 1.2 moved: none
     -
     - 0
   * - Slices, floorplan and chains, scan flush of 16 chains, four-state,
       reset checks, full proof of the final netlist against the ECO's RTL
     - pass
     - pass
   * - Cells, wire
     - 62,352; 524,217 um
     - 62,364; 524,278 um
   * - Bench at RTL, 40 s (this machine, run ``signoff-release-13``)
     - 19.9 s
     - 25.3 s (19.9 s in ``release-check-13``)

The ``[frozen]`` figures against the goals committed before the first ECO
run (``runs/eco2-layout.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.3
   * - ``cells_added``
     - at most 100
     - 20: 18 from the netlist update and 2 hold buffers
   * - ``cells_removed``
     - at most 50
     - 8, the old accept-state logic of the AXI slave
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - at most 130
     - 103, each a threshold flavour swap in place on an SRAM write path
       (75 to LVT, 28 to SLVT)
   * - ``nets_rerouted``
     - at most 300
     - 51

Pins, pin order, outline, placement and the clock tree are kept; the
``except`` list names the 8 removed cells. No flop is added, so the scan
chains are those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The AXI slave's accept states take an access only while its valids
       are still high
     - ``eco/eco2/rtl.patch`` (``ical_axi_slave.v`` of the copy)
   * - The SRAM check derate in both modes of the ECO
     - ``constraints/ical_sram_checks.sdc``, ``runs/eco2-sram-derate.rst``
   * - The ECO's bench: a swap, a ``SHADOW`` write and a ``STAT_LOW`` read
       withdrawn in an AXI reset after the ready edge, as parts of the
       ``resets`` run. The model describes no bus handshake, so it and the
       expected data are unchanged
     - ``eco/eco2/tb.patch``, ``eco/eco2/design.json``,
       ``runs/eco2-bench.rst``
   * - The specification's reset table, the interface's table and its ECO 2
       section, DR-15
     - ``doc/specification.rst``, ``doc/interface.rst``,
       ``doc/design_review.rst``
   * - The ECO stage on release 1.2's routed database: the layout's own
       netlist with the changed registers' cones from the patched
       synthesis, faster flavours on the SRAM's write paths, hold repair on
       the short paths into SRAM inputs, routing and fill
     - ``flow/eco2.tcl``, ``flow/sram_paths.tcl``,
       ``scripts/eco_netlist.py`` (``--from-layout``), ``eco/eco2.mk``,
       ``runs/eco2-layout.rst``
   * - The ECO's sign-off configuration with ``[frozen]`` and its goals, its
       hand-off views with the derate in their SDC, its checks and their
       place in ``make signoff`` and CI
     - ``signoff/ical_eco2.toml``, ``views/eco2/``, ``flow/views_sdc.tcl``,
       ``eco/eco2.mk``, ``Makefile``

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Verdict
   * - ``rebuild-13``
     - ``make eco views eco1-src eco1 eco1-views`` on a new machine with an
       empty build folder
     - release 1.1's and 1.2's ECO DEFs bit for bit
   * - ``eco2-bench``, ``sram-checks-12``
     - the ECO's new tests on both RTL trees, and release 1.2's SRAM checks
       with and without the derate (``runs/eco2-bench.rst``,
       ``runs/eco2-sram-derate.rst``)
     - the swap and ``SHADOW`` tests fail on release 1.2 and pass on the
       ECO; +8.5 ps and +7.3 ps with the derate
   * - ``eco2-run1`` to ``eco2-run4``, ``signoff-eco2-1``
     - the ECO's layout tries and its first whole sign-off
       (``runs/eco2-layout.rst``)
     - ``eco2-run4`` is the released layout (ECO DEF sum
       ``68dfa15603f4``); ``signoff-eco2-1`` failed on 15 bench runs and
       the missing record
   * - ``signoff-record-13``
     - ``signoff run signoff/ical_eco2.toml --record`` on main's build,
       which wrote the ECO's rows of ``runs/signoff.csv``
     - SIGNOFF PASS, 30 checks passed with the lock and ``frozen`` judged
   * - ``signoff-release-13``
     - ``make signoff`` from a clean clone of ``efe050b`` placed beside the
       locked limits, RTL and bench, with an empty build folder
       (``runs/signoff-release-1.3.rst``)
     - SIGNOFF PASS with 30 checks passed for release 1.1, 31 for release
       1.2 and 31 for ECO 2, each with the lock judged and record 20 of 20;
       project checks passed on the three DEFs, each equal to main's build
       bit for bit; 1 h 56 min 7 s
   * - ``ci-13``
     - ``.ci/run`` in a fresh clone of ``f4e7fbb`` with an empty home
     - passed in 14 min 44 s
   * - ``release-check-13``
     - ``signoff run signoff/ical_eco2.toml --release`` on the database of
       ``signoff-release-13``
     - SIGNOFF PASS with the release bars, 31 checks passed with the lock
       and ``frozen`` judged, record 20 of 20; bench 19.9 s, longest
       gate-level run 102.0 s (8.5% of the time-out)

Known limitations
~~~~~~~~~~~~~~~~~

The limitations and listed misses of release 1.2 below still hold, with
these changes:

- An access withdrawn in an AXI reset after its ready outputs rose is no
  longer carried out.
- The ``STAT_LOW`` part of the ECO's test passes on release 1.2 as well,
  because the core of that release already drops a read that it sees
  after the AXI reset has reached it, so only the swap and ``SHADOW``
  parts tell the releases apart. A register block that ignores the AXI
  reset makes it fail (``runs/eco2-bench.rst``).
- Each withdrawn access is taken back at one place between two ``aclk``
  edges; other places were not swept.
- The bench fits the sign-off's 40 s on this machine (25.3 s at most for
  ECO 2, 19.9 s for release 1.2), where release 1.2's run on an earlier
  machine took 48.4 s.
- CI took 14 min 44 s on commit ``f4e7fbb``, which records this release,
  alone on this machine (run ``ci-13``).
- The SRAM checks of releases 1.1 and 1.2, timed with the derate, stay at
  +8.5 ps of setup and +7.3 ps of hold, under the block's +25 ps and +8 ps.
  Those releases are not changed.

Corrections
~~~~~~~~~~~

These statements of release 1.2's documents were wrong, for every release.
The documents now give what the RTL and the model do.

.. list-table::
   :header-rows: 1

   * - Where
     - Stated in release 1.2
     - What is true
   * - Specification, Loop controller; interface description, AXI4-Lite
       slave
     - A controller run takes under 400 cycles, and a ``STAT_LOW`` read
       waits at most that long.
     - The longest run is 652 cycles (an inner run at seven or eight
       slots), since the controller reads one word at a time in the cycles
       that the update engines leave free.
   * - Specification, Loop controller; integration notes, Software;
       ``dr5_tone_sets``
     - At the shortest window 33 of 36 tone sets held every skew within
       one step.
     - That holds with ``STEP.SKEW`` = 64 as the step, under the conditions
       that the specification now gives, for a sample of sets. At the reset
       ``STEP.SKEW`` of 1 no set of 16 held within two steps.
   * - Specification, Correction lane and Loop controller
     - ``c = tau x 2^15`` cancels a skew, and ``-f / (1 - f)`` times it for
       a second-zone tone.
     - Both are larger by ``2 pi g / H(g)``, the differentiator's gain
       against a derivative (1.35 at a third of the sample rate).

The specification and the interface description also now say which runs
write the shadow set, when ``SCHEDULE`` is read, how a saturated total
takes later sums, when ``STATUS.EPOCH`` advances, what ``STAT_HIGH`` holds
after a ``STAT_LOW`` read cut by an AXI reset, and that both timing models
are of the ``func`` mode.

Release 1.2 (functional ECO 1)
------------------------------

Release 1.2 of ical is commit ``706e044``. It is functional ECO 1 on release
1.1 (commit ``37e91ad``): the estimator's lane selection advances only
after a counted block, so a discarded block's lanes are taken by the next
block and a rotation ends with its eighth counted block (specification,
ECO 1 lane selection). Every rotation then gives every phase
``16 EST_SLOTS`` samples whatever the gaps in ``adc_valid``, so a gap at
the same place in every rotation lengthens the epochs instead of holding
the gain and skew loops. The block grid, the block rule, ``DISCARDS``, the
latency, the throughput, the ports and the register map are unchanged.

Release 1.1 stays as it was: its RTL, bench, expected data and scripts are
locked and unchanged, ``make`` rebuilds its layout bit for bit (ECO DEF sum
``99485fc29d20``), and ``make signoff`` signs it off with
``signoff/ical.toml`` before the ECO. The ECO's changes to the RTL, the
bench, the expected data and the model are patches in ``eco/`` that
``make eco1-src`` applies to a copy in ``build/ical_eco1/src``. The ECO's
layout is a script on release 1.1's routed database (``flow/eco1.tcl``,
``make eco1``), with its own sign-off configuration,
``signoff/ical_eco1.toml``, under the same locked limits.

.. list-table::
   :header-rows: 1

   * - Target of the ECO
     - Release 1.1
     - Release 1.2
   * - SIGNOFF PASS of both configurations, ``frozen`` judged
     - SIGNOFF PASS (``signoff/ical.toml``)
     - SIGNOFF PASS of both in run ``signoff-release-12``; ``frozen`` 6 of
       6 items passed
   * - Setup slack at SS, at least +25 ps
     - +27.2 ps
     - +27.2 ps
   * - Hold slack at FF, both modes, at least +8 ps
     - +10.6 ps
     - +10.6 ps
   * - SLVT share, at most 35%
     - 9.8%
     - 9.8%
   * - Power on the workload at TT, within 0.5 mW of 46.2 mW
     - 46.16 mW
     - 46.26 mW
   * - Cells of release 1.1 moved: none
     -
     - 0
   * - Slices, floorplan and chains, scan flush of 16 chains, four-state,
       reset checks, full proof of the final netlist against the ECO's RTL
     - pass
     - pass
   * - Cells, wire
     - 62,285; 519,315 um
     - 62,352; 524,217 um
   * - Bench at RTL, 40 s (this machine)
     - 39.4 s
     - 48.4 s, missed
   * - Longest gate-level run, against a third of the time-out
     - 350.3 s (29.2%)
     - 378.9 s (31.6%)

The ``[frozen]`` figures against the goals committed before the first ECO
run (``runs/eco1-layout.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2
   * - ``cells_added``
     - at most 250
     - 173: 171 from the netlist update (168 gates of the new cones and the
       3 flops) and 2 repair buffers
   * - ``cells_removed``
     - at most 130
     - 106 (100 cells of the estimator's old select stage and 6 buffers
       that only they loaded)
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - none set
     - 0
   * - ``nets_rerouted``
     - at most 800
     - 426

Pins, pin order, outline, placement and the clock tree are kept; the
``except`` list names the 106 removed cells and the three new flops.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The estimator's take index: lanes advance only after a counted
       block, and a rotation ends with its eighth counted block
     - ``eco/rtl.patch`` (``ical_estimator.v`` of the copy)
   * - The specification, the interface description and the model give
       release 1.1 and ECO 1 where they differ; the model's patch adds the
       take index and its tests
     - ``doc/specification.rst``, ``doc/interface.rst``,
       ``eco/model.patch``, ``runs/eco1-model.rst``
   * - The ECO's expected data, written by the ECO's model
       (``make eco1-cases``): the 768 totals of ``stats_ring`` move by one
       block with the epoch boundaries, and phases 0, 1, 8 and 9 of
       ``full_scale`` hold 2,048 samples where block 0's discard left 2,032
     - ``eco/cases.patch``
   * - The ECO's bench: the checks that ECO 1 moves, and new runs with a
       gap at a fixed place, a moving gap, a gap in every block, and the
       gain and skew loops converging with a gap
     - ``eco/tb.patch``, ``runs/eco1-bench.rst``
   * - The review of ECO 1, nine findings with their tests
     - ``doc/design_review.rst``
   * - The ECO stage on release 1.1's routed database: release 1.1's
       netlist with the changed registers' cones taken from the patched
       synthesis, placed with every start cell locked, stitched into the
       nearest chains, routed, repaired on the start's extraction and
       filled
     - ``flow/eco1.tcl``, ``scripts/eco_netlist.py``,
       ``scripts/spef_filter.py``, ``eco/eco1.mk``,
       ``runs/eco1-layout.rst``
   * - The ECO's sign-off configuration with ``[frozen]`` and its goals,
       its hand-off views, its checks and their place in ``make signoff``
       and CI
     - ``signoff/ical_eco1.toml``, ``views/eco1/``, ``eco/eco1.mk``,
       ``Makefile``
   * - The proof of mutant ``ical_loop.v:426`` (no answer)
     - ``tests/mutants/``, ``runs/mutant-loop-426.rst``
   * - Release 1.0.1's set-up on release 1.1's layout, explained
     - ``runs/power-recovery.rst``, ``tools/README.rst``

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Verdict
   * - ``eco1-run1`` to ``eco1-run3``, ``eco1-part``, ``eco1-equiv``
     - the ECO's layout tries and partial sign-offs
       (``runs/eco1-layout.rst``)
     - ``eco1-run3`` is the released layout (ECO DEF sum
       ``874940533ac9``)
   * - ``eco-bench``
     - ``signoff run signoff/ical_eco1.toml --only
       lock,design,bench,coverage,mutants`` on the patched copy
       (``runs/eco1-bench.rst``)
     - all passed; bench 16.7 s
   * - ``signoff-record-12``
     - ``signoff run signoff/ical_eco1.toml --record`` on main's build,
       which wrote the ECO's rows of ``runs/signoff.csv``
     - SIGNOFF PASS, 30 checks passed with the lock and ``frozen`` judged
       (the record check wrote the figures instead of comparing them);
       ECO checks passed; bench 47.2 s under the load of a views build and
       two proofs
   * - ``signoff-release-12``
     - ``make signoff`` from a clean clone of ``706e044`` placed beside the
       locked limits, RTL and bench, with an empty build folder: release
       1.1 with ``signoff/ical.toml``, then the ECO with
       ``signoff/ical_eco1.toml`` (``runs/signoff-release-1.2.rst``)
     - SIGNOFF PASS with 30 checks passed for release 1.1 and SIGNOFF PASS with 31 checks passed for the ECO, each with
       the lock judged and record 20 of 20; project checks passed on both DEFs,
       each equal to main's build bit for bit
   * - ``release-check-12``
     - ``signoff run signoff/ical_eco1.toml --release`` on the database of
       ``signoff-release-12``
     - SIGNOFF PASS with the release bars, 31 checks passed with the lock
       and ``frozen`` judged, record 20 of 20; bench 44.6 s, longest
       gate-level run 340.0 s (28.3% of the time-out)
   * - ``ci-12``
     - ``.ci/run`` in a fresh clone of ``706e044`` with an empty home, beside
       the first 30 minutes of ``signoff-release-12``
     - passed in 30 min 10 s

Known limitations
~~~~~~~~~~~~~~~~~

The limitations and listed misses of release 1.1 below still hold, with
these changes:

- The limitation of release 1.0 and 1.1 that a gap at the same place in
  every rotation holds the loops is removed.
- A gap whose period holds a whole number of periods of a strong tone
  biases the skew loop, since the discarded blocks fall at one phase of
  the tone: in the model a tone at 0.37 of the sample rate with a cycle
  lost every 300 cycles held track-and-hold 1 three to four steps off its
  null. It is listed in ``signoff/pending`` and is a strict expected
  failure in the ECO's model.
- An input that breaks every block's 34 checked cycles (for example a
  cycle lost every 34 cycles or less) closes no epoch while it lasts, and
  the loops wait. ``DISCARDS`` shows it.
- Mutant ``ical_loop.v:426`` is still equivalent by reasoning only: the
  equivalence checker gave no answer (``runs/mutant-loop-426.rst``).
- The ECO's new bench runs were not simulated at gate level at ``+full``
  depth, and ten of the ECO's new cells sit up to 32.6 um from their pins
  (``runs/eco1-bench.rst``, ``runs/eco1-layout.rst``).
- The ECO's bench takes 48.4 s at RTL on this machine, over the 40 s that
  the sign-off asks for, since its gap runs add 17% to the cycles; the
  sign-off notes it and passes (``runs/signoff-release-1.2.rst``).
- CI took 30 min 10 s beside the release run's layout build, over the 20
  minutes aimed at, and was not timed alone (run ``ci-12``).

Corrections
~~~~~~~~~~~

These statements of release 1.1's documents were wrong. The specification
and these notes now give what the RTL of release 1.1 does, which ECO 1
keeps.

.. list-table::
   :header-rows: 1

   * - Where
     - Stated in release 1.1
     - What the RTL does
   * - Specification, Estimator and Loop controller; Known limitations of
       release 1.0
     - A gap at the same place in every rotation stops the gain and skew
       loops, while the offsets go on moving.
     - Every epoch is uneven, so once the controller enters the outer phase
       it never leaves it, and the offsets are held as well. With the reset
       ``SCHEDULE`` the offsets move in four epochs at most.
   * - Specification, Statistics memory and Loop controller
     - The record's generation is taken when the epoch's first sample
       reaches the estimator, about 12 cycles after its lookup, so a
       software swap can go unseen for 12 cycles at most.
     - The generation is taken when the previous epoch's close completes,
       35 cycles after the lookup of the epoch's first sample at 2 slots,
       up to 41 when phases of the closing epoch have no samples, and 47 at
       8 slots. A software swap in those cycles goes unseen.

Release 1.1
-----------

Release 1.1 of ical is commit ``37e91ad``. It keeps the function, outline,
pins, memories, slices, scan chains and targets of release 1.0.1, and takes
power and cells out of the same block. Release 1.0.1 (commit ``0bb538e``)
stays signed off as recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Target of 1.1
   * - Power on the workload at TT
     - 50.6 mW
     - 46.2 mW
     - at most 47.5 mW
   * - Cells after the ECO
     - 68,626
     - 62,285
     - at most 63,000
   * - Setup slack at SS
     - +64.3 ps
     - +27.2 ps
     - at least +25 ps
   * - Hold slack at FF, both modes
     - +8.5 ps
     - +10.6 ps
     - at least +8 ps
   * - SLVT share
     - 24.4%
     - 9.8%
     - at most 35%
   * - Wire length
     - 527,852 um
     - 519,315 um
     -
   * - Longest gate-level run
     - 312.8 s (26.1% of the time-out)
     - 225.4 s (18.8%)
     -

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - Fourteen clock gates in the RTL over 1,550 rarely loaded flops of
       the loop, the register block and the statistics unit (2.6 mW),
       proved equal to the release RTL
     - ``rtl/ical_loop.v``, ``rtl/ical_registers.v``,
       ``rtl/ical_stats.v``, ``rtl/ical.v``, ``runs/rtl-clock-gates.rst``
   * - Every layout step times the constraints without the sign-off aim,
       on wire values fitted to the open extractor
     - ``tools/hooks/signoff_aim.tcl``, ``flow/wire_rc.tcl``,
       ``scripts/wire_calibration.py``, ``runs/power-recovery.rst``
   * - The stages before routing repair to small margins, the global
       placement keeps no buffers of its own, and the ECO repairs to
       32 ps of setup and 9 ps of hold on the extracted wires
     - ``flow/settings.tcl``, ``flow/place.tcl``, ``flow/cts.tcl``,
       ``flow/route.tcl``, ``flow/eco.tcl``
   * - Threshold swaps on the global routes where the slack allows
     - ``flow/vt_recovery.tcl``, ``flow/route.tcl``
   * - The scan chains keep each clock net's flops together, and the ECO
       pads each scan input with three buffers
     - ``flow/scan_stitch.tcl``, ``flow/eco.tcl``
   * - The clock tree is built to a 70 ps slew with clusters of 30 sinks
     - ``flow/cts.tcl``
   * - ``make stage-correlation`` and ``make wire-rc``
     - ``scripts/stage_correlation.tcl``, ``Makefile``

The RTL was reopened for power alone. Sign-off's power report of release
1.0.1 showed 1.36 uW in the clock pin of each clocked flop, so fourteen clock
gates now hold the 1,550 rarely loaded flops of the loop, the register block
and the statistics unit (``rtl/ical_loop.v``, ``rtl/ical_registers.v``,
``rtl/ical_stats.v``, and ``rtl/ical.v`` for their test enables). The
synthesized netlist was proved equal to release 1.0.1's RTL with each gate
read as the enable of its flops, the locked bench and the gate-level runs
pass, and the project's proof of the final netlist against the new RTL is
full (``runs/rtl-clock-gates.rst``). The RTL is frozen at commit
``b36249c``.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Verdict
   * - ``pr-aim`` to ``pr-final``
     - trial layouts of each step, judged by
       ``signoff run signoff/ical.toml --only timing,power``
       (``runs/power-recovery.rst``)
     - ``pr-final`` is the released layout: 46.16 mW, +27.2 ps, +10.6 ps
   * - ``signoff-record-11``
     - ``make signoff SIGNOFF_FLAGS=--record`` on main's build of the
       release's RTL and flow, which wrote ``runs/signoff.csv``
     - SIGNOFF PASS, 29 checks passed with the lock judged (the record
       check wrote the figures instead of comparing them); project checks
       passed; longest gate-level run 205.2 s (17.1% of the time-out, read
       by ``make gatesim-times``)
   * - ``signoff-release-11``
     - ``make signoff`` from a clean clone of ``37e91ad`` placed beside the
       locked limits and bench, with an empty build folder
       (``runs/signoff-release-1.1.rst``)
     - SIGNOFF PASS, 30 checks passed with the lock judged, record 20 of
       20, outline goal met, project checks passed, DEF equal to main's
       build bit for bit; longest gate-level run 225.4 s (18.8%)
   * - ``release-check-11``
     - ``signoff run signoff/ical.toml --release`` on the database of
       ``signoff-release-11``
     - SIGNOFF PASS with the release bars, 30 checks passed with the lock
       judged, record 20 of 20; bench 31.6 s, longest gate-level run
       193.9 s (16.2% of the time-out)
   * - CI
     - ``.ci/run`` in a fresh clone of ``37e91ad`` with an empty home
     - passed in 13 min 52 s

Known limitations
~~~~~~~~~~~~~~~~~

The limitations and listed misses of release 1.0.1 below still hold, with
these changes:

- The stages before routing no longer time with the sign-off aim. On the
  final layout of run ``pr-final`` (``make stage-correlation``) they read
  setup 7 to 19 ps below the extracted wires and hold about 1 ps above
  them. The 10% load margin was measured against the extraction of run
  ``pr-route-vt`` and kept, since no load comes within 40% of its limit
  (``runs/power-recovery.rst``).
- Branch coverage is 97.2% where it was 98.2%: the hold branches of four
  gated register groups can no longer be taken. Mutants: 26 of 30 and 18
  of 20. The survivors of release 1.0.1 are now drawn at
  ``ical_registers.v:175`` and ``ical_stats.v:146``, where release 1.0.1
  drew them at lines 174 and 134. The new survivor, ``ical_loop.v:426``,
  cannot be caught at the ports by the reasoning in
  ``runs/rtl-clock-gates.rst``, which is not a proof.
- A chain may begin on a flop behind a clock gate. The three scan input
  buffers give it its hold in shift mode, and no hold repair in shift mode
  runs in the flow.
- No placement or floorplan change was tried for the setup paths that
  remain.

Release 1.0.1
-------------

Release 1.0.1 of ical is commit ``0bb538e`` and replaces release 1.0. Its
RTL, constraints, flow and layout are those of release 1.0: the ECO's DEF
has the same sum (``311f017ab1b9``), and every recorded layout figure is
unchanged. What changed is the testbench, whose signed-off runs now take
25.4 s together at RTL in run ``signoff-release-101`` instead of 58.8 s,
within the 40 s that the sign-off allows for them, so that the gate-level
runs keep a wide margin to the sign-off's time-out. Coverage and mutants
are unchanged at 99.1% of lines, 98.2% of branches, 27 of 30 and 18 of 20
in control logic (``runs/bench-budget.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - ``loop_skew`` runs the eight-tone DR-5 case to outer step 4, with
       the late track-and-hold checked one step toward its null at each of
       steps 1 to 3 and within one step at steps 3 and 4
     - ``tb/ical_tb.sv``, ``runs/bench-budget.rst``
   * - ``loop_polarity_third`` runs one clean and one noisy phase set to
       outer step 7 in the unchanged DR-10 bound
     - ``tb/ical_tb.sv``, ``runs/bench-budget.rst``
   * - The two runs at release 1.0's depth (every phase set and outer step)
       run in ``make bench-long``, which ``make check`` calls
     - ``tb/run_bench.sh``, ``Makefile``
   * - ``make gatesim-times`` reports the longest gate-level run of each
       netlist against a third of the time-out
     - ``scripts/gatesim_times.py``, ``Makefile``
   * - Records of release 1.0 name it by its commit alone, and state its
       verdict on another machine
     - ``README.md``, ``runs/signoff-release.rst``, this page

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Verdict
   * - ``signoff-release-101``
     - ``make signoff`` from a clean clone of ``0bb538e`` placed beside the
       locked limits, with an empty build folder
       (``runs/signoff-release-1.0.1.rst``)
     - SIGNOFF PASS, 30 checks passed with the lock judged, record 20 of
       20, outline goal met, project checks passed, DEF equal to release
       1.0's bit for bit
   * - ``release-check-101``
     - ``signoff run signoff/ical.toml --release`` on the database of
       ``signoff-release-101``
     - SIGNOFF PASS with the release bars, 30 checks passed with the lock
       judged, record 20 of 20; bench 22.8 s, longest gate-level run
       251.3 s (20.9% of the time-out)
   * - ``gatesim-idle``, ``gatesim-load``
     - ``signoff run signoff/ical.toml --only gatesim`` alone, and beside
       the whole sign-off of ``signoff-release-101``
       (``runs/bench-budget.rst``)
     - both 24 of 24 passed; longest run 20.8% and 41.8% of the time-out
   * - CI
     - ``.ci/run`` in a fresh clone of ``0bb538e`` with an empty home
     - passed in 15 min 31 s

Known limitations
~~~~~~~~~~~~~~~~~

The contents, the known limitations and the listed misses are those of
release 1.0 below. Two limitations are added:

- The long runs of ``make bench-long`` are not part of the sign-off's
  bench, so its gate-level simulation and mutant checks do not repeat them.
- Under the doubled load of a second gate-level check beside a whole
  sign-off (run ``gatesim-load``), ``loop_skew`` on the final netlist took
  502 s, 41.8% of the 20-minute time-out, against the aim of a third. In
  the release run's own sign-off the longest run took 26.1%.

Release 1.0
-----------

Release 1.0 of ical is commit ``170d466``. It is the block as chip
integration receives it: the RTL frozen at commit ``459fcb3``, the layout
that its flow builds from a clean checkout, the hand-off views, and the
sign-off configuration that judges them.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL and its file list
     - ``rtl/``, ``design.json``
   * - Constraints for the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Layout flow, settings and checks
     - ``Makefile``, ``flow/``, ``scripts/``, ``tools/``
   * - Abstract (LEF) and timing models at SS and FF, committed
     - ``views/ical.lef``, ``views/ical_slow.lib``, ``views/ical_fast.lib``
   * - GDS, netlist, SPEF at SS and FF, stand-alone SDC for each mode
     - built by ``make views`` into ``build/ical/views/``
   * - Specification, interface, floorplan, integration notes, review
     - ``doc/``
   * - Reference model and testbench
     - ``model/``, ``tb/``, ``tests/``
   * - Sign-off configuration, locked limits and listed misses
     - ``signoff/ical.toml``, ``signoff/ical.limits.toml``,
       ``signoff/pending``
   * - Run records and recorded figures
     - ``runs/``

The RTL was first frozen at commit ``bffc143``, with the estimator set to
two slots. It was reopened for the second review's two faults and frozen
again at commit ``41ee32c`` (``runs/rtl-reset-gain.rst``), reopened for the
skew metric and frozen at commit ``daacea3`` (``runs/rtl-skew-metric.rst``),
and reopened once more for the shortest window, because ``loop_skew_noise``
failed, and frozen at commit ``459fcb3`` (``runs/rtl-window-minimum.rst``).

Before the release these were closed:

- DR-5 at the shortest window. ``WINDOW`` stores no window shorter than
  the skew loop can use (64 rotations at two slots), the RTL change of
  commit ``459fcb3``, and ``loop_skew_noise`` passes
  (``runs/rtl-window-minimum.rst``).
- R3-5. The specification settles a step size or dead band written while
  the controller is busy, and the model and the bench
  (``loop_busy_write``) check it.
- The routed stages time on the parasitics of sign-off's extractor and
  read its worst slacks within 0.2 ps. The ECO repairs only what that
  timing shows, which took 1,163 cells out of the layout and mended the
  slews of the scan enable tree (``runs/flow-correlation.rst``).
- The mutant survivors were aimed at with directed runs. The runs tried
  are in ``runs/bench-mutants.rst``.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Verdict
   * - ``signoff-closure``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working build of
       commit ``982d0c6``, whose design, constraints and flow equal the
       release's (``runs/signoff-closure.rst``)
     - SIGNOFF PASS, 29 checks passed, project checks passed
   * - ``signoff-release``
     - ``make signoff`` from a clean clone of the release commit ``170d466``
       with an empty build folder (``runs/signoff-release.rst``)
     - SIGNOFF PASS, 29 checks passed, project checks passed, layout equal
       to ``signoff-closure``'s
   * - ``release-check``
     - ``signoff run signoff/ical.toml --release`` on the database of
       ``signoff-release``
     - SIGNOFF PASS with the release bars, 29 checks passed, not
       applicable: lock (the clone has no locked limits beside it),
       frozen, antenna, levels, faults
   * - CI
     - ``.ci/run`` in a fresh clone of ``170d466`` with an empty home
     - passed in 14 min 45 s

The figures of the README and of ``doc/figures_signoff.rst`` are those of
``signoff-closure``, which ``signoff-release`` reproduced.

The verdict held on this machine only. On another machine of the same kind
(15 cores, 47 GB), ``make signoff`` from a clean clone of ``170d466``
rebuilt the layout exactly, and every recorded figure was equal, but the
run ended SIGNOFF FAIL::

   FAIL  gatesim      22 of 24 items passed
         fail synth/test=loop_skew: fails from ones: no verdict after 20 minutes
         fail final/test=loop_skew: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

The gate-level runs of ``loop_skew`` took 924 to 1,108 s here, close to the
20-minute time-out, and the bench's twelve runs took 59 s together at RTL
here and 84 s there, against the 40 s that the sign-off asks for. Release
1.0.1 is to replace release 1.0.

Known limitations and listed misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DR-10's stated test, a tone above a quarter of the sample rate converging
  with ``SKEW_NEGATIVE`` set, fails (skews end at 0 -6 -6 6 steps), because
  the default polarity is the right one there. Listed in
  ``signoff/pending``.
- A tone at a multiple of an eighth of the sample rate runs the skews to
  their limits (0 -19 19 19 at 1/8). Freeze the outer loop for such inputs.
  Listed in ``signoff/pending``.
- At the shortest window (64 rotations at two slots) and ``STEP.SKEW`` =
  64, 3 of 36 random eight-tone sets take a track-and-hold two steps off in
  the reference model (one of them three in ECO 1's), and longer windows do
  not lower that share. The counts are of a sample and not a bound. At the
  reset ``STEP.SKEW`` of 1 the skews wander, and the worst of 16 sets
  reaches 18.6 steps off at two slots (specification, Loop controller).
  Listed in ``signoff/pending``.
- A gap in ``adc_valid`` at the same place in every rotation makes every
  epoch uneven. That stops the gain and skew loops, and once the loop
  controller enters the outer phase it stays there and holds the offsets
  too, until the gap ends.
- Paths through the SRAMs, the SRAMs' power and the IR drop rest on the
  SRAM's typical-only view and are estimates.
- Sign-off's comparison of the final netlist with the RTL leaves 1,530
  compare points to random cycles in run ``signoff-closure``. They are
  products and wide sums of the lanes and the estimator, already open on
  the synthesized netlist, and a few SRAM write-data bits that the
  placement's setup repair rebuilt (``runs/equiv-final.rst``). The
  project's own proof of the same netlist (``make equiv-final``) is full.
- The hold slack at FF is +8.5 ps, on scan shift paths, against 4 to 6 ps
  that flat timing of a chip can take away inside a block.
- Four mutant survivors could not be caught at the ports, and the
  DISCARDS counter's bit 22 is out of reach of a simulation
  (``runs/bench-mutants.rst``).
- Only the R0 orientation was routed and checked.
