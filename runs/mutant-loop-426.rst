Mutant ``ical_loop.v:426``
==========================

The sign-off's mutant draw on release 1.1's RTL leaves one survivor that is
called equivalent by reasoning alone (``runs/rtl-clock-gates.rst``). Run
``mutants-11`` (``signoff run signoff/ical.toml --only mutants`` on this
checkout) drew it again as number 29 and gave it as::

   rtl/ical_loop.v:426: 'position == 4'd15' stuck at 1 as the condition of
   'if (run_outer) begin', in the logic of u_loop.sum2

In the logic of ``sum2`` alone, the record walk's test for its sixteenth
record is then always true, so the mutant clears ``sum2`` at every record
of an outer run that is not clean or not even, where the RTL clears it only
after the sixteenth. ``tests/mutants/loop_426.patch`` writes that mutant as
a change of the RTL: the clear, with the same condition, after the
position test. The reasoning for equivalence is that ``record_clean`` and
``record_even`` only fall within a walk, so the sixteenth record fails too
and the RTL clears ``sum2`` and finishes as the mutant does, and nothing
reads ``sum2`` in between.

The proof
---------

``make mutant-426`` applies the patch to a copy of ``ical_loop.v``,
synthesizes the mutated controller alone, and runs the equivalence checker
twice on its netlist, both times from a reset held for two clock ticks,
with the registers free (not paired) and every x of the reference free:

1. against the reference of the mutated RTL, which shows that the netlist
   is the mutant's, and
2. against the reference of the unchanged RTL, which is the claim.

Only two verdicts of equivalence pass; a difference, a spent budget or no
answer fails. The tools folder's README gives the commands.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - ``mutant-426-bad``
     - ``tests/mutants/loop_426_whole.patch``: the same test stuck at 1 in
       all its logic, so every walk leaves after its first record
     - (1) equivalent in 2 s; (2) not equivalent in 3 s, exit 1. The
       target fails, as it must.
   * - ``mutant-426``
     - ``tests/mutants/loop_426.patch``, budget 3,600 s
     - (1) equivalent in 2 s; (2) no answer after 2,387 s, exit 2: the
       checker's search for a relation between the two designs' registers
       spent its share of the budget without finding one. The target
       fails.

A first try with a 1,200 s budget ended the same way at 889 s. The proof
needs a relation that is not an equality of registers: the mutant's
``sum2`` equals the RTL's except inside a walk that has already failed,
where it is zero. The checker's search looks for equalities and did not
find that one.

An open model checker was tried in its place on a miter of the two RTL
copies (both from any power-up state, compared at every port once a reset
has been taken): property-directed reachability ran for 30 minutes to
frame 55, and again for three hours on one core, without an answer, and
k-induction with the relation written out
by hand failed at once, because registers that no reset sets power up apart
in the two copies and the relation does not hold for them. Neither is a
proof, and the miter is not part of the project.

Outcome
-------

The mutant is not proven equivalent. It stays a survivor of the sign-off's
draw, equivalent by the reasoning above only, and is listed as open in the
README. ``make mutant-426`` stays in as a listed miss: it fails today for
want of an answer, not for a difference. No test at the ports was found
that catches it, which the reasoning predicts.
