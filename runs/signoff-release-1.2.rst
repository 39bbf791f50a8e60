Release 1.2 sign-off
====================

Run ``signoff-release-12`` is ``make signoff`` from a clean clone of the
release commit ``706e044``, placed beside the locked limits, RTL and bench,
with ``build/`` a link to an empty folder. It rebuilt every stage of
release 1.1 from synthesis, then functional ECO 1 on that routed database
and both sets of hand-off views, at the pinned 8 threads, and ran the whole
sign-off of both configurations and then the project's checks on both
routed DEFs, in 2 h 58 min 47 s in all. The CI run ``ci-12`` of the same
commit ran beside its first 30 minutes, and a model checker's proof on one
core beside its first 100 minutes; the sign-off runs had the machine to
themselves. The lock check of each configuration was judged and passed.

Release 1.1, ``signoff/ical.toml``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 241 s
   PASS  power        4 of 4 items passed, 1582 s
   PASS  gatesim      24 of 24 items passed, 2003 s
   PASS  mutants      2 of 2 items passed, 2198 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=9633.6 wire_length_um=5.1931e+05 power_mw=46.163 setup_slack_ns=0.027229 hold_slack_ns=0.0106 ...
   SIGNOFF PASS ical: 30 passed; not applicable: frozen, antenna, levels, faults

Functional ECO 1, ``signoff/ical_eco1.toml``::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 368 s
   PASS  frozen       6 of 6 items passed, 700 s
   PASS  power        4 of 4 items passed, 1909 s
   PASS  mutants      2 of 2 items passed, 2440 s
   PASS  gatesim      24 of 24 items passed, 2474 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=9637.9 wire_length_um=5.2422e+05 power_mw=46.256 setup_slack_ns=0.027226 hold_slack_ns=0.010599 ...
   SIGNOFF PASS ical_eco1: 31 passed; not applicable: antenna, levels, faults

The project's checks passed on both DEFs::

   Release 1.1:
      check_slices: all passed
      check_floorplan: all passed
      scan: PASSED, 16 chains flushed
      xprop: PASSED, 26 output bits known from edge 8 to 500
      vt: pass build/ical/synth/ical.v: SLVT share 16.36% within 35%
      vt: pass build/ical/place.def: SLVT share 11.80% within 35%
      vt: pass build/ical/eco.def: SLVT share 9.83% within 35%
      check_resets: PASS, asynchronous resets reach only their synchronizers, retiming flops and valid gates
      equiv-final: passed in 34 s
   ECO 1:
      check_slices: all passed
      check_floorplan: all passed
      scan: PASSED, 16 chains flushed
      xprop: PASSED, 26 output bits known from edge 8 to 500
      vt: pass build/ical_eco1/synth/ical.v: SLVT share 16.16% within 35%
      vt: pass build/ical_eco1/eco.def: SLVT share 9.83% within 35%
      check_resets: PASS, asynchronous resets reach only their synchronizers, retiming flops and valid gates
      eco_changes: PASS the except list of signoff/ical_eco1.toml names exactly these 109 cells
      eco1-equiv-final: passed in 37 s

Both routed DEFs equal those of main's build and of the recording run bit
for bit (release 1.1 ``99485fc29d20``, ECO 1 ``874940533ac9``), so each
record check compared the figures that ``signoff-record-11`` and
``signoff-record-12`` wrote.

Release bars
------------

Run ``release-check-12`` is ``signoff run signoff/ical_eco1.toml --release``
on the database of ``signoff-release-12``, started when that run ended,
with the machine to itself. It took 42 min 47 s::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 343 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       6 of 6 items passed, 623 s
   PASS  mutants      2 of 2 items passed, 2464 s
   PASS  gatesim      24 of 24 items passed, 2485 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ical_eco1: 31 passed; not applicable: antenna, levels, faults

The release bars passed. Its bench took 44.6 s and its longest gate-level
run 340.0 s (28.3% of the time-out).

Targets of the ECO
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - ECO 1 (release 1.2)
   * - SIGNOFF PASS, ``frozen`` judged
     - SIGNOFF PASS (``frozen`` not applicable)
     - SIGNOFF PASS, ``frozen`` 6 of 6
   * - Setup slack at SS, at least +25 ps
     - +27.2 ps
     - +27.2 ps
   * - Hold slack at FF, both modes, at least +8 ps
     - +10.6 ps
     - +10.6 ps
   * - SLVT share, at most 35%
     - 9.83%
     - 9.83%
   * - Power on the workload at TT, within 0.5 mW of 46.2 mW
     - 46.16 mW
     - 46.26 mW
   * - Cells of release 1.1 moved
     -
     - 0 (goal 0)
   * - Cells added, removed, resized
     -
     - 173 (goal at most 250), 106 (at most 130), 0
   * - Nets rerouted
     -
     - 426 (goal at most 800)
   * - Slices, floorplan and chains, 16 chains flushed, four-state, resets
     - pass
     - pass
   * - Full proof of the final netlist against the RTL
     - pass (release 1.1's RTL)
     - pass (the ECO's RTL)
   * - Bench at RTL, 40 s
     - 39.4 s
     - 48.4 s, over the 40 s
   * - Coverage, lines and branches, 90%
     - 99.05%, 97.19%
     - 99.06%, 97.23%
   * - Mutants, 26 of 30 and 14 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Longest gate-level run, against a third of the time-out
     - 350.3 s (29.2%)
     - 378.9 s (31.6%)

Missed: the bench budget
------------------------

The sign-off asks for the bench's signed-off runs to take under 40 s
together at RTL, since the gate-level and mutant checks repeat them. It
judges the figure by a note, not a failure. On this machine the ECO's
bench took 48.4 s (``rtl_simulation_s``), and release 1.1's, unchanged,
39.4 s, where it took 25.9 s in release 1.1's own release run on the
machine of that time. The ECO's bench runs 17% more cycles than release
1.1's: ``stats_ring`` gained the gap runs (570,606 cycles against 433,608),
``loop_offset`` the gain path with a gap (774,082 against 621,414) and
``loop_polarity_third`` the part with a gap (1,091,622 against 695,060).
Its longest gate-level run, ``loop_polarity_third`` from all ones, took
378.9 s, 31.6% of the 20-minute time-out, within the third that the
project allows. No shorter form of the new parts was tried; the miss stays
open.
