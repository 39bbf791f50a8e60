Synthesis aimed at the placed layout
====================================

The baseline placement (``place-slots2-baseline``) missed by 195 ps because
synthesis built every path to the SDC alone. Two changes went into this run.

Synthesis now takes a late derate of 1.14 on cells and nets, where the SDC
gives 1.05. The layout reads late data 4% slower than the SDC and adds
crosstalk, and a further 5% over the layout's own derate is the usual room
for placed wires. Synthesis also takes 50 ps more setup uncertainty on both
clocks (77 ps on ``clk``), which stands for the slower clock-to-output and
setup of the scan flops that replace its flops after the floorplan. Both are
set in ``tools/synth.tcl`` after the constraints are read, so the layout still
times against the SDC as written. The synthesis effort was raised to high, as
the synthesis report advised for a clock missed by under 3%.

Placement now repairs setup. ``flow/place.tcl`` runs ``repair_timing -setup``
after ``repair_design`` and detailed placement, then legalizes again. Hold is
left for the clock tree, since the clocks are still ideal here.

Result
------

Synthesis built 1,211 fewer cells than the baseline (58,264), with 14.8% of
them SLVT, and its own estimate put the tightened clock 21 ps short. Global
placement improved from -493 to -297 ps and
from -26.9 to -8.3 ns. After ``repair_design`` the design read -244 ps (the
SRAM write data again) and -42.6 ns, and setup repair took that to +19.4 ps
with no failing end. The SLVT share after repair is 19.7% of cells.

::

   u_stats.engines[0].addend[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)        214.7
   ...
   u_stats.u_sram0._0898_/Y (OA21x2_ASAP7_75t_SL)                      791.9
   u_stats.u_sram0.u_ram/wd_in[23] (fakeram_256x64)                    792.5
                                                  slack (MET)          19.4

The worst ends are now the SRAM write data (+19 to +25 ps) and the lanes'
differentiator sums (``difference_2_6`` to ``slope_7``, +21 ps). The worst
hold ends are the SRAM addresses at -28.8 ps, against -25.8 ps before, because
the macro wants 50 ps of hold.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cell area (um2)
     - Cells
   * - baseline, after repair
     - -194.7
     - -67.0
     - -25.8
     - 9,940
     - 59,475
   * - this run, after global placement
     - -297.3
     - -8.3
     -
     -
     -
   * - this run, after ``repair_design``
     - -244.3
     - -42.6
     -
     -
     -
   * - this run, after setup repair
     - +19.4
     - 0.0
     - -28.8
     - 9,856
     - 64,686

Cell areas leave out the four SRAMs (2,752 um2). The cell count of this run is
taken from the placed database without taps, and that of the baseline from
synthesis.

The synthesized netlist of this run was proved equal to the RTL by the
equivalence rule of the Makefile, run in a folder of its own.

Not checked
-----------

Setup repair swapped the threshold of about 30,000 cells and rebuilt 451
cones of logic, so the placed netlist still has to be proved against the RTL
after the layout. Hold buffers in front of the SRAM write data sit on the
worst setup path (78 ps), and both change once the SRAMs' gated clocks get
their tree. Only one placement seed was run, and the congestion was judged by
the placer's overflow alone (0.098, as in the baseline), with no picture.
