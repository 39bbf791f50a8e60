Release 1.0.1 sign-off
======================

Run ``signoff-release-101`` is ``make signoff`` from a clean clone of the
release commit ``0bb538e``, placed beside the locked limits, with
``build/`` a link to an empty folder. It rebuilt every stage from
synthesis at the pinned 8 threads in 74.6 minutes, ran the whole sign-off
and then the project's checks on the routed DEF. The lock check was judged
and passed. It ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 215 s
   PASS  gatesim      24 of 24 items passed, 2002 s
   PASS  mutants      2 of 2 items passed, 2063 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ical: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks passed::

   check_slices: all passed
   check_floorplan: all passed
   scan: PASSED, 16 chains flushed
   xprop: PASSED, 26 output bits known from edge 8 to 500
   vt: pass build/ical/eco.def: SLVT share 24.41% within 35%
   check_resets: PASS, asynchronous resets reach only their synchronizers, retiming flops and valid gates
   equiv-final: passed in 25 s

The synthesized netlist and the ECO's DEF are bit for bit those of
release 1.0 (DEF sum ``311f017ab1b9``). Of the report's figures, only two
differ from those of release 1.0's run ``signoff-release``, both from the
bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - ``rtl_simulation_s``
     - 58.8 s
     - 25.4 s
   * - ``bench_max_cycles`` (``loop_skew``)
     - 5,780,004
     - 1,051,757

No recorded figure moved, so the run was made without ``--record`` and
``runs/signoff.csv`` is unchanged. The bench's 25.4 s was measured with a
second gate-level simulation running beside this sign-off (run
``gatesim-load``, ``runs/bench-budget.rst``), which kept the load average
near 25 on the 15 cores.

The longest gate-level runs of this sign-off were ``loop_offset`` on the
final netlist, 312.8 s (26.1% of the 20-minute time-out), and
``loop_schedule`` on the synthesized one, 289.4 s (24.1%). ``loop_skew``
took 215 to 268 s a start.

Release bars
------------

Run ``release-check-101`` is ``signoff run signoff/ical.toml --release
--out build/signoff/release`` on the same database, in the same clone,
right after. It ended in 23 minutes::

   PASS  bench        16 of 16 items passed, 185 s
   PASS  gatesim      24 of 24 items passed, 1324 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ical: 30 passed; not applicable: frozen, antenna, levels, faults

Its bench took 22.8 s, and its longest gate-level runs were ``loop_skew``
at 251.3 s on the final netlist (20.9% of the time-out) and 222.2 s on the
synthesized one, with nothing else running beside it. The project's
listed misses in ``signoff/pending`` use the project's own keys and did
not stop it.

CI
--

CI (``.ci/run``) passed on the same commit in a fresh clone with an empty
home in 15 min 31 s, while this run was building. Its bench check gave
24.0 s, and ``make bench-long`` passed (31.3 s and 18.9 s).
