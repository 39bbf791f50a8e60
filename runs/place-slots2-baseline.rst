Placement at two estimator slots
================================

This is the first placement after ``EST_SLOTS`` was set to 2 in
``rtl/ical.v``, with the synthesis script and the layout scripts as they were.
Synthesis estimated the netlist at 8 ps short of the clock. After global
placement the worst setup slack was -493 ps, and after ``repair_design`` and
detailed placement it was -195 ps, with -67 ns of total negative slack.
Placement ran no setup repair.

Failing paths
-------------

The worst ends were the SRAM write data in ``u_stats``. The saturating add of
an engine runs from its registered read word through 22 cells into ``wd_in``,
which the macro wants 50 ps before the clock:

::

   u_stats.engines[0].read_word[33]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   103.5
   u_stats._5134_/Y (INVx1_ASAP7_75t_R)                                 322.2
   ...
   u_stats.u_sram0._1030_/Y (AOI21x1_ASAP7_75t_SL)                     1006.0
   u_stats.u_sram0.u_ram/wd_in[14] (fakeram_256x64)                    1006.6
                                                  slack (VIOLATED)    -194.7

The next groups were the addend select of the same engines (-167 ps, 68 um
from the estimator's block sums), the skew subtraction of the lanes
(``y_8`` to ``full_9``, -140 ps, 717 ps of logic in ripple chains of full
adders and majority cells), the register decoder in ``u_registers``
(-108 ps), the estimator's cross products (-99 ps) and the wires between lanes
(``y_5`` and ``y_6`` to ``difference_*_6``, -74 to -107 ps over 45 to 134 um).
Nearly every path held 600 to 730 ps of logic, and the scan flops that replace
the plain flops after the floorplan launched 40 to 160 ps later than the
synthesis estimate assumed.

Diagnosis
---------

The netlist was built for the SDC's 5% late derate and 27 ps of uncertainty,
with plain flops and no crosstalk. The layout reads late data 4% slower on
top (the sign-off aim), adds crosstalk and the scan flops, and so every path
that synthesis left just at the clock came out 100 to 250 ps short. Synthesis
traded all spare time for area, which shows as ripple adders on the lane's
three-input subtraction.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cell area (um2)
     - Cells
   * - global placement
     - -493.3
     - -26.9
     -
     -
     -
   * - after repair
     - -194.7
     - -67.0
     - -25.8
     - 9,940
     - 59,475

Not checked
-----------

The cell count is that of synthesis, because the shared placement database
was overwritten by a later run before it was counted. Hold at the SRAM pins
waits for the clock tree.
