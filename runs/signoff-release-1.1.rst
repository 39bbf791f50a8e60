Release 1.1 sign-off
====================

Run ``signoff-release-11`` is ``make signoff`` from a clean clone of the
release commit ``37e91ad``, placed beside the locked limits and bench, with
``build/`` a link to an empty folder. It rebuilt every stage from
synthesis at the pinned 8 threads in 54.4 minutes, ran the whole sign-off
and then the project's checks on the routed DEF. The lock check was judged
and passed, with the ten locked bench files equal. It ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 237 s
   PASS  power        4 of 4 items passed, 994 s
   PASS  gatesim      24 of 24 items passed, 1262 s
   PASS  mutants      2 of 2 items passed, 1263 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=9633.6 wire_length_um=5.1931e+05 power_mw=46.163 period_ns=0.88889 setup_slack_ns=0.027229 hold_slack_ns=0.0106 ...
   SIGNOFF PASS ical: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks passed::

   check_slices: all passed
   check_floorplan: all passed
   scan: PASSED, 16 chains flushed
   xprop: PASSED, 26 output bits known from edge 8 to 500
   vt: pass build/ical/eco.def: SLVT share 9.83% within 35%
   check_resets: PASS, asynchronous resets reach only their synchronizers, retiming flops and valid gates
   equiv-final: passed in 20 s

The ECO's DEF equals that of main's build and of the trial ``pr-final``
bit for bit (sum ``99485fc29d20``), so the record check compared the
figures that run ``signoff-record-11`` wrote and found all 20 within 2%.

Against the targets of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0.1
     - Release 1.1
   * - Power on the workload at TT
     - at most 47.5 mW
     - 50.63 mW
     - 46.16 mW
   * - Cells after the ECO
     - at most 63,000
     - 68,626
     - 62,285
   * - Setup slack at SS
     - at least +25 ps
     - +64.3 ps
     - +27.2 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - at least +8 ps
     - +8.5 ps
     - +10.6 ps
   * - SLVT share
     - at most 35%
     - 24.4%
     - 9.8%
   * - Wire length
     -
     - 527,852 um
     - 519,315 um
   * - Bench at RTL
     - 40 s
     - 25.4 s
     - 25.9 s
   * - Lines, branches
     - 90%
     - 99.05%, 98.21%
     - 99.05%, 97.19%
   * - Mutants, control mutants
     - 85%, 70%
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20

Gate-level run times
--------------------

``make gatesim-times`` on this run's gate-level folder gave ``loop_skew``
as the longest run on both netlists: 225.4 s on the final netlist (18.8%
of the 20-minute time-out) and 188.5 s on the synthesized one (15.7%).
Release 1.0.1's own sign-off gave 312.8 s (26.1%) and 289.4 s, with a
second gate-level check running beside it. In run ``signoff-record-11``, a
whole sign-off with nothing beside it, release 1.1 gave 205.2 s (17.1%).
Release 1.0.1's netlist took 250.0 s in a gate-level check run alone
(``gatesim-idle``), so the final netlist of release 1.1, with 6,341 fewer
cells, runs about a fifth faster, though the two conditions are not the
same. The doubled load of run ``gatesim-load`` was not tried again.

Release bars
------------

Run ``release-check-11`` is ``signoff run signoff/ical.toml --release
--out build/signoff/release`` on the same database, in the same clone,
right after. It ended in 22 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 169 s
   PASS  gatesim      24 of 24 items passed, 1204 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ical: 30 passed; not applicable: frozen, antenna, levels, faults

Its bench took 31.6 s at RTL, and its longest gate-level runs were
``loop_skew`` at 193.9 s on the final netlist (16.2% of the time-out) and
160.5 s on the synthesized one, with nothing else running beside it. The
project's listed misses in ``signoff/pending`` use the project's own keys
and did not stop it.

CI
--

CI (``.ci/run``) passed on the same commit in a fresh clone with an empty
home in 13 min 52 s, while this run was building.
