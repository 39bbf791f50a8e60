Release sign-off
================

Run ``signoff-release`` is ``make signoff`` from a clean clone of the
release commit ``170d466``, with ``build/`` a link to an
empty folder. It rebuilt every stage from synthesis at the pinned 8
threads, ran the whole sign-off and then the project's checks on the
routed DEF. It ended SIGNOFF PASS, with the outline goal met and the
recorded figures of ``signoff-closure`` reproduced::

   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ical: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check had nothing to compare, because the clone was not placed
beside the locked limits, and it reported N/A. The working build's run
``signoff-closure`` passed it. The project's checks passed::

   check_slices: all passed
   check_floorplan: all passed
   scan: chain 0 flushed, 119 bits out after 696 edges   (and the other 15)
   xprop: PASSED, 26 output bits known from edge 8 to 500
   vt: pass build/ical/eco.def: SLVT share 24.41% within 35%
   check_resets: PASS, asynchronous resets reach only their synchronizers, retiming flops and valid gates
   equiv-final: passed in 21 s

The synthesized netlist and the ECO's DEF were bit for bit those of the
working build (DEF sum ``311f017ab1b9``), and 98 of the report's 99
figures equal those of ``signoff-closure``. The one that differs is the
bench's simulation time (58.8 s against 61.4 s). The README's figures are
therefore those of both runs.

CI (``.ci/run``) passed on the same commit in a fresh clone with an empty
home in 14 min 45 s, while this run was building.

Release bars
------------

Run ``release-check`` is ``signoff run signoff/ical.toml --release`` on the
same database, in the same clone, right after. It applies the release
bars, under which an open item fails, and ended::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ical: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The project's listed misses in ``signoff/pending`` use the project's own
keys, not items of the sign-off command, so they did not stop it. They
stay open and are listed in the README and in ``doc/release.rst``.
