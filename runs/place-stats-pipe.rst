Registered SRAM port in the statistics engines
==============================================

The SRAM write data in ``u_stats`` stayed the worst end after synthesis was
aimed at the layout (-244 ps after ``repair_design`` in ``place-synth-aim``).
This run tried registering the engine's side of each SRAM port (access, write
enable, address and write data) in ``rtl/ical_stats.v``. The read-modify-write
order became three reads (S1, S2, R) then three writes, so each write came
three steps after its read and an update still took six cycles. The grants to
the loop controller and the register block also waited for the port register
to empty, so that reads still followed the pending updates. The engine ran at
most 29 cycles at ``EST_SLOTS = 8``, with the port register 30, within the
32 cycles between blocks.

The statistics testbench passed with the change at 2, 4 and 8 slots (1,600
words, no mismatch, the longest block end to epoch close unchanged at 19 and
31 cycles), and in the saturating test at 8 slots with a window of 16,500
rotations (64 words, every total saturated, no mismatch).

Result
------

The register moved the end of the path, not its logic. The 54-bit add and the
saturation still lay between the registered read word and the new port
register, so the worst end only moved from ``wd_in`` to ``port_data``
(-191 ps after ``repair_design``). Synthesis also drew a larger netlist for
the new text (61,251 cells and 308 more flops), global placement read -412 ps,
and setup repair needed nearly twice the changes of ``place-synth-aim`` to
reach +16.7 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cell area (um2)
     - Cells
     - SLVT share
   * - ``place-synth-aim``
     - +19.4
     - 0.0
     - -28.8
     - 9,856
     - 64,686
     - 19.7%
   * - this run
     - +16.7
     - 0.0
     - -28.0
     - 10,266
     - 68,424
     - 22.1%

The change was withdrawn, and ``rtl/ical_stats.v`` is as before. Splitting the
add from the saturation across two cycles would shorten the path, and is the
change to make if the write data fails after the clock tree. The tried version
is kept in ``build/timing/place-stats-pipe/ical_stats.pipe.v``.

Not checked
-----------

The netlist of this run was not proved equivalent, since the change was not
kept.
