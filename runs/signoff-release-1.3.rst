Release 1.3 sign-off
====================

Run ``signoff-release-13`` is ``make signoff`` from a clean clone of the
release commit ``efe050b``, placed beside the locked limits, RTL and bench,
with ``build/`` a link to an empty folder. It rebuilt every stage of
release 1.1 from synthesis, then functional ECO 1 on that routed database,
then functional ECO 2 on ECO 1's, and the three sets of hand-off views, at
the pinned 8 threads, and ran the whole sign-off of the three
configurations and then the project's checks on the three routed DEFs, in
1 h 56 min 7 s in all, with the machine to itself. The lock check of each
configuration was judged and passed. The three ECO DEFs equal main's
build bit for bit (sums ``99485fc29d20``, ``874940533ac9`` and
``68dfa15603f4``).

Release 1.1, ``signoff/ical.toml``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 134 s
   PASS  power        4 of 4 items passed, 590 s
   PASS  gatesim      24 of 24 items passed, 875 s
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=9633.6 wire_length_um=5.1931e+05 power_mw=46.163 setup_slack_ns=0.027229 hold_slack_ns=0.0106 ...
   SIGNOFF PASS ical: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2 (functional ECO 1), ``signoff/ical_eco1.toml``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  frozen       6 of 6 items passed, 237 s
   PASS  power        4 of 4 items passed, 760 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=9637.9 wire_length_um=5.2422e+05 power_mw=46.256 setup_slack_ns=0.027226 hold_slack_ns=0.010599 ...
   SIGNOFF PASS ical_eco1: 31 passed; not applicable: antenna, levels, faults

Functional ECO 2, ``signoff/ical_eco2.toml``::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 185 s
   PASS  slack        42 of 42 items passed, 254 s
   PASS  frozen       6 of 6 items passed, 270 s
   PASS  power        4 of 4 items passed, 707 s
   PASS  gatesim      24 of 24 items passed, 1071 s
   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=9638.9 wire_length_um=5.2428e+05 power_mw=46.259 setup_slack_ns=0.027226 hold_slack_ns=0.009201 ...
   SIGNOFF PASS ical_eco2: 31 passed; not applicable: antenna, levels, faults

ECO 2's ``[frozen]`` figures: 20 cells added, 8 removed, 0 moved, 103
resized, 51 nets rerouted, each within the goals set before its first
layout run (``runs/eco2-layout.rst``).

The project's checks passed on the three DEFs::

   Release 1.1:
      check_slices: all passed
      check_floorplan: all passed
      scan: PASSED, 16 chains flushed
      xprop: PASSED, 26 output bits known from edge 8 to 500
      vt: PASSED on 3 files (SLVT 9.83% on the ECO DEF)
      check_resets: PASS, asynchronous resets reach only their synchronizers, retiming flops and valid gates
      equiv-final: passed in 16 s
   ECO 1:
      check_slices: all passed
      check_floorplan: all passed
      scan: PASSED, 16 chains flushed
      xprop: PASSED, 26 output bits known from edge 8 to 500
      vt: PASSED on 2 files (SLVT 9.83% on the ECO DEF)
      check_resets: PASS, asynchronous resets reach only their synchronizers, retiming flops and valid gates
      eco_changes: PASS the except list of signoff/ical_eco1.toml names exactly these 109 cells
      eco1-equiv-final: passed in 18 s
   ECO 2:
      check_slices: all passed
      check_floorplan: all passed
      scan: PASSED, 16 chains flushed
      xprop: PASSED, 26 output bits known from edge 8 to 500
      vt: PASSED on 2 files (SLVT 9.88% on the ECO DEF)
      check_resets: PASS, asynchronous resets reach only their synchronizers, retiming flops and valid gates
      eco_changes: PASS the except list of signoff/ical_eco2.toml names exactly these 8 cells
      eco2-equiv-final: passed in 18 s

Release bars
------------

Run ``release-check-13`` is ``signoff run signoff/ical_eco2.toml --release
--out build/signoff/ical_eco2_release`` on the same database, right after
the release run, in 16 min 59 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 199 s
   PASS  frozen       6 of 6 items passed, 304 s
   PASS  gatesim      24 of 24 items passed, 982 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ical_eco2: 31 passed; not applicable: antenna, levels, faults

The bench's signed-off runs took 19.9 s at RTL (``rtl_simulation_s``),
under the 40 s budget, against 25.3 s in the release run, where the other
configurations' reports read 16.2 s (release 1.1) and 19.9 s (release
1.2). The longest gate-level run (``make gatesim-times``) took 102.0 s,
8.5% of the 1200 s time-out.

Not run
-------

- CI (``.ci/run``) ran on ``f4e7fbb``, the commit that records this run,
  not on ``efe050b`` itself; the two differ in documents, run records and
  the tools' notes (run ``ci-13``, passed in 14 min 44 s).
- No other thread count was tried.
