Closure sign-off
================

Run ``signoff-closure`` is the whole sign-off of the layout that the routed
stages now time on sign-off's extractor (``runs/flow-correlation.rst``),
built from the RTL of commit ``459fcb3`` with the outline fixed at the
locked 196.56 x 151.2 um box. It ran as ``make signoff
SIGNOFF_FLAGS=--record`` in the working build at commit ``982d0c6`` and
wrote ``runs/signoff.csv``. It ended SIGNOFF PASS, and the project's own
checks on the routed DEF passed in the same run::

   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ical: 29 passed; not applicable: frozen, antenna, levels, faults, record
   equiv-final: passed in 20 s

The electrical check, which failed on main's build of ``459fcb3`` before
the routed stages were changed (eight scan enable pins at 0.379 ns at SS),
passed::

   electrical slew/func/SS | 0 pins over; worst u_bank.u_gate_a.u_cell/SE 0.2707 ns (at most 0.32)
   electrical capacitance/func/SS | 0 pins over; worst u_stats.u_sram2._0904_/Y 5.576 fF (at most 23.04)

Sign-off's comparison of the final netlist with the RTL again rests partly
on random cycles, and the project's own proof of the same netlist is full::

   note: not a full proof: 1530 of 32049 compare points rest on 20000 random cycles
   equiv-final: passed in 20 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-views2`` (layout of ``daacea3``)
     - ``signoff-closure``
   * - Setup slack, func, SS / FF
     - +82.2 / +352.3 ps
     - +64.3 / +357.5 ps
   * - Hold slack, func, FF / SS
     - +8.4 / +29.8 ps
     - +8.5 / +21.4 ps
   * - Setup slack, shift, SS
     - +864.0 ps
     - +750.8 ps
   * - Worst slew at SS (limit 0.32 ns)
     - 0.307 ns
     - 0.271 ns
   * - Synthesized cells
     - 57,413
     - 57,223
   * - Cells after the ECO (taps, fillers, SRAMs aside)
     - 70,006
     - 68,626
   * - SLVT share after the ECO
     - 22.2%
     - 24.4%
   * - Power on the workload at TT
     - 50.8 mW
     - 50.6 mW
   * - IR drop, VDD / VSS
     - 0.84 / 0.71%
     - 0.56 / 0.70%
   * - Wire length
     - 533,131 um
     - 527,852 um
   * - Utilization at the floorplan
     - 53.88%
     - 53.81%
   * - Coverage, lines / branches
     - 99.1 / 98.2%
     - 99.1 / 98.2%
   * - Mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Die area (goal at most 29,720 um2)
     - 29,719.9 um2
     - 29,719.9 um2

The setup slack at SS fell by 18 ps with the RTL change of ``459fcb3``
and the resynthesis that came with it, before any change to the routed
stages (main's build of ``459fcb3`` read +64.3 ps too, run
``corr-before``). The SLVT share rose because fewer RVT hold buffers are
added.

Cells by cause
--------------

``make cell-causes`` on this run's build::

   cause                         floorplan scan_swap     lanes     place       cts     route     final       eco    in eco
   scan output gates                     .         .         .       +16         .         .         .         .        16
   port buffers                          .         .         .      +166         .         .         .      +190       356
   scan input delays                     .         .         .         .         .         .         .       +32        32
   clock tree                            .         .         .         .      +475         .         .         .       475
   setup repair                          .         .         .     +7794      +839      +488         .         .      9121
   hold buffers                          .         .         .       +22      +702     +1494         .      +383      2601
   slew and capacitance repair           .         .         .       +64        -1        +2         .        +2        67
   tie cells                             .         .         .        +5         .         .         .         .         5
   synthesized cells removed             .         .         .      -966      -295        -9         .         .     -1270
   added by the back end             11403

Worst paths
-----------

``make worst-paths`` on this run's layout, on the open extractor's SPEF
with one corner loaded per session::

   eco, setup at SS, 10 paths
   rank  slack/ps  startpoint                                           endpoint                                    units
   1         64.3  lanes[0].u_lane.skew_product_high_8[2]$_DFF_P_/QN    lanes[0].u_lane.full_9[54]$_DFF_P_/D        lanes[0]
   2         77.9  lanes[0].u_lane.skew_product_high_8[2]$_DFF_P_/QN    lanes[0].u_lane.full_9[55]$_DFF_P_/D        lanes[0]
   3         86.5  u_stats.engines[3].rmw$_SDFFE_PP0P_/QN               u_stats.u_sram3.u_ram/wd_in[9]              u_stats
   4         86.9  u_estimator.slots[0].select_following[9]$_DFF_P_/QN  u_estimator.slots[0].cross_high[22]$_DFF_P_/D  u_estimator
   5         86.9  u_estimator.slots[0].select_following[9]$_DFF_P_/QN  u_estimator.slots[0].cross_high[16]$_DFF_P_/D  u_estimator
   6         87.8  u_estimator.slots[0].select_following[9]$_DFF_P_/QN  u_estimator.slots[0].cross_high[17]$_DFF_P_/D  u_estimator
   7         88.7  lanes[2].u_lane.skew_product_low_8[0]$_DFF_P_/QN     lanes[2].u_lane.full_9[54]$_DFF_P_/D        lanes[2]
   8         90.8  u_estimator.slots[0].select_following[2]$_DFF_P_/QN  u_estimator.slots[0].cross_low[12]$_DFF_P_/D   u_estimator
   9         91.6  lanes[7].u_lane.difference_2_6[2]$_DFF_P_/QN         lanes[7].u_lane.slope_7[29]$_DFF_P_/D       lanes[7]
   10        92.4  u_stats.engines[3].rmw$_SDFFE_PP0P_/QN               u_stats.u_sram3.u_ram/wd_in[16]             u_stats

   eco, hold at FF, 10 paths
   rank  slack/ps  startpoint                                           endpoint                                    units
   1          8.5  u_stats.engines[0].stat[1]$_SDFFE_PP0P_/QN           u_stats.engines[1].written_mask[1]$_SDFF_PP0_/SI  u_stats
   2          9.5  lanes[2].u_lane.y_5[13]$_DFF_P_/QN                   lanes[2].u_lane.y_5[14]$_DFF_P_/SI          lanes[2]
   3         10.0  lanes[2].u_lane.y_5[11]$_DFF_P_/QN                   lanes[2].u_lane.y_5[12]$_DFF_P_/SI          lanes[2]
   4         10.1  lanes[0].u_lane.slope_7[32]$_DFF_P_/QN               lanes[0].u_lane.slope_7[33]$_DFF_P_/SI      lanes[0]
   5         10.2  u_stats.engines[0].addend[10]$_DFF_P_/QN             u_stats.engines[1].addend[17]$_DFF_P_/SI    u_stats
   6         10.4  lanes[2].u_lane.slope_7[29]$_DFF_P_/QN               lanes[2].u_lane.slope_7[30]$_DFF_P_/SI      lanes[2]
   7         10.5  lanes[1].u_lane.sample_11[2]$_DFF_P_/QN              lanes[1].u_lane.sample_11[3]$_DFF_P_/SI     lanes[1]
   8         10.6  lanes[3].u_lane.y_8[15]$_DFF_P_/QN                   lanes[3].u_lane.y_8[16]$_DFF_P_/SI          lanes[3]
   9         10.6  lanes[3].u_lane.skew_product_high_8[16]$_DFF_P_/QN   lanes[3].u_lane.skew_product_high_8[17]$_DFF_P_/SI  lanes[3]
   10        10.7  lanes[2].u_lane.y_5[14]$_DFF_P_/QN                   lanes[2].u_lane.y_5[15]$_DFF_P_/SI          lanes[2]

Every setup path stays inside one unit and is limited by logic depth. The
worst runs 22 cells deep in lane 0, from a partial product of the skew
term through an and-or tree and a chain of full-adder carries into the
``full_9`` sum, and its capture register is clocked 27 ps before its
launch register. The statistics engines' SRAM write data carry hold
buffers for the SRAM's 50 ps hold time and still meet setup with 86 ps to
spare. All ten hold paths at FF are scan shifts, one flop's output straight
into the next flop's scan input in the same chain, which the ECO's 5 ps
hold margin raised to +8.5 ps.

What was not run
----------------

This run was made in the working build, not from a clean checkout, and
not with ``--release``. Those are runs ``signoff-release`` and
``release-check`` (``doc/release.rst``).
