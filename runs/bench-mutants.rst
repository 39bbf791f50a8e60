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
