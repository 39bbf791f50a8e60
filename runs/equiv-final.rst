Proof of the final netlist against the RTL
==========================================

Sign-off compares the final netlist, written from the ECO's DEF, with the
RTL in its ``rtl`` check. On the layout of commit ``daacea3`` that check
passed with a note that 1,533 of 32,049 compare points rest on 64 random
runs of 20,000 cycles. Its ``equiv`` check, the final netlist against the
synthesized one, proved every point, and so did the project's own proofs of
the synthesized and placed netlists. This run finds where the open points
come from and adds a proof of the final netlist that leaves none open.

The open points
---------------

Nine of the 1,533 points are SRAM inputs, all in the write data. The other
1,524 are registers' next states, and they are not in the statistics
engines. They are the products and the wide sums behind them:

.. list-table::
   :header-rows: 1

   * - Compare points
     - Count
   * - ``lanes[*].u_lane``: ``product_low_3``, ``product_high_3``,
       ``slope_7``, ``skew_product_low_8``, ``skew_product_high_8``,
       ``full_9``
     - 1,359
   * - ``u_estimator.slots[*]``: ``square_low``, ``square_high``,
       ``cross_low``, ``cross_high``, ``even_r``
     - 157
   * - ``u_registers.decoded_value``
     - 8
   * - ``u_stats.u_sram0`` to ``u_sram3``, ``u_ram/wd_in``
     - 9

Runs by stage
-------------

Each stage's DEF from the ``daacea3`` build was given to sign-off's ``rtl``
check alone, through an uncommitted copy of the configuration whose
``[files]`` named that DEF and the RTL of that commit (``floorplan.def``
holds the synthesized netlist as it was read in). The same DEFs went
through the new rule against the RTL, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sign-off, open registers
     - Sign-off, open SRAM inputs
     - Sign-off time
     - Equivalence checker
   * - Synthesized (floorplan)
     - 1,527
     - 0
     - 512 s
     - equivalent, 20.0 s
   * - Placement
     - 1,524
     - 0
     - 525 s
     - equivalent, 23.0 s
   * - Clock trees
     - 1,524
     - 3
     - 508 s
     - equivalent, 20.6 s
   * - Routing
     - 1,524
     - 10
     - 498 s
     - equivalent, 19.5 s
   * - Fill (final)
     - not run
     - not run
     -
     - equivalent, 22.4 s
   * - ECO
     - 1,524
     - 9
     - 933 s, whole run
     - equivalent, 22.8 s

The final netlist was also proved equal to the placed one in 4.8 s, so the
chain of the RTL, the synthesized, the placed and the final netlist closes
through either route. Without the synthesis stages as hints, the proof of
the final netlist against the RTL took 40.2 s instead of 22.8 s.

Cause
-----

The register points are open on the synthesized netlist, before any layout
step, so no transform of the layout makes them. Synthesis builds the
multipliers and adders of the lanes and the estimator in its own form, and
sign-off's check, which builds its own gates from the RTL, gives up on
those cones at its effort limit. A few names move in and out of the list
from stage to stage (1,527 on the synthesized netlist, 1,524 later, with 3
to 10 names changed), so these cones sit right at that limit.

The SRAM points follow the placement's setup repair, which rebuilt 735
cones of logic in that run (the line is kept in the tools folder's log
excerpts, section Final netlist). Among them are the saturating adds ahead
of the SRAM write data. Each of the nine cones grew there by 18 to 106
gates, with 14 to 58 gates other than inverters changed in kind, and
``u_stats.u_sram3.u_ram/wd_in[4]`` went from 279 to 297 gates. After
placement those cones keep the same gates by kind, and only one to four
inverters come or go.
Sign-off still proved all nine on the placed netlist and left 3, 10 and 9
SRAM inputs open after the clock trees, the routing and the ECO, so their
outcome turns on unrelated edits elsewhere in the block.

A change in the flow would not close the points. The repair has an option
that keeps the logic and pin order (it is named in that log line), but at best that would hold back the nine
SRAM points, and the 1,524 register points would stay. It would also cost
timing. The rounds that rebuilt logic in the placement's repair took the
worst setup slack from -111.3 to -62.0 ps, from -38.7 to -35.1 ps and from
-8.5 to -6.4 ps, and the stage ended at +4.8 ps. That cost was not measured
with the change, because the layout repeats exactly only at 8 threads and
this work ran at 4. The layout scripts were left as they are.

Proof
-----

``make equiv-final`` writes the netlist from ``build/ical/eco.def``, the
file that sign-off reads, takes the scan output off both sides, and proves
it against the RTL with ``scan_en`` held at 0 and both clocks listed, as
``make equiv-place`` does for the placed netlist. The target passes only on
a verdict of equivalence. A difference, a spent budget (3,600 s unless you
set ``EQUIV_BUDGET_S``) or an open point fails it. ``make signoff`` runs it
among the project's checks on the routed DEF.

Registers are compared free, not paired one to one, as in ``make equiv``,
because some registers of the netlist have made-up names that pair with
nothing. The 1,524 register points are therefore covered through the 170
outputs and 300 SRAM input pins that they reach, not one by one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off ``rtl``
     - ``make equiv-final``
   * - ``daacea3`` layout
     - 1,533 of 32,049 points on random cycles
     - 42,597 points, none open, 22.8 s
   * - ``459fcb3`` layout
     - 1,533 of 32,049 points on random cycles
     - 42,597 points, none open, 23.0 s
   * - Outputs, SRAM input pins compared
     - 170, 300 (291 proved)
     - 170, 300
   * - Registers, netlist against RTL
     - 9,005 of 10,529 next states proved
     - 10,534 against 10,538, free

The target printed on the ``daacea3`` layout::

   equiv-final: netlist of build/snap/eco.def
   drop_output: scan_out is a wire in build/ical/equiv_final/in/ical.v
   equiv-final: passed in 22 s

Failing inputs
--------------

In a copy of the ``daacea3`` ECO DEF, ``u_stats.u_sram3._0917_``, the gate
that drives ``u_stats.u_sram3.u_ram/wd_in[4]``, was changed by hand from
OA211x2 to AO211x2. The target failed after 3.5 minutes with a difference
at that pin, one of the points that sign-off had left to random cycles.
With a 5 s budget on the good DEF it failed as well, as an open result.

The same was done on the ``459fcb3`` ECO DEF, where ``u_stats.u_sram3._0914_``
drives ``wd_in[42]``, again a point that sign-off left open. It was changed
from AO221x1 to OA221x2. There the checker found neither a proof nor a
difference, and after 868 s it ended with no answer, so the target failed
without naming the pin. A fault can thus end as an open result rather than
a difference, and either one fails the target. The verdicts are quoted in
the tools folder's log excerpts.

New RTL
-------

The layout rebuilt from commit ``459fcb3`` (the window minimum) was copied
into the build folder, and the target passed on its ECO DEF in 23 s, with
42,597 points collected and none open. That build's placement repair
rebuilt 404 cones, and the clock-tree stage's repair 278 more. Sign-off's
``rtl`` check, run alone on the same files, gave the same picture as
before:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Open registers
     - Open SRAM inputs
     - Time
   * - Synthesized (floorplan)
     - 1,523
     - 0
     - 538 s
   * - ECO
     - 1,526
     - 7
     - 592 s

::

   PASS  rtl          7 of 7 items passed, 592 s
         note: not a full proof: 1533 of 32049 compare points rest on 20000 random cycles (u_stats.u_sram3.u_ram/wd_in[42], u_stats.u_sram2.u_ram/wd_in[15], u_stats.u_sram2.u_ram/wd_in[21] and 1530 more)

What stays open
---------------

Sign-off's ``rtl`` check is unchanged and keeps its note on random cycles,
since the proof here is the project's own. The target was run alone, not
inside a whole ``make signoff``, and sign-off was not run on the filled
netlist, which equals the routed one but for fill. The timing cost of
keeping the logic through the placement's repair was not measured. Scan
shift (``scan_en`` at 1) is outside this proof and stays with the scan
flush simulation.
