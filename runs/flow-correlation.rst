Routed timing against sign-off
==============================

The back end of ical takes the 57,223 synthesized cells of the current RTL
to 69,787 placed cells (taps, fillers and the four SRAMs aside). The routed
stages timed a layout far more pessimistically than sign-off does: the
ECO's last report read -55.6 ps of setup slack at SS where sign-off reads
+64.3 ps, so its repairs worked on paths that sign-off sees as met. This
record gives the cells by cause, the reason for the gap, the change to
the final and ECO stages, and the figures before and after.

Cells by cause
--------------

``make cell-causes`` (``scripts/cell_causes.py``) compares the synthesized
netlist with the DEF of each stage and sorts every new instance by its
name prefix and master. Removed instances are counted against their own
cause, or as synthesized cells. The causes must add up to the cell count,
and the script fails where they do not, or where a DEF is cut short (seen
once, on an ECO DEF cut at 5 MB).

.. list-table:: Cells in the ECO layout that synthesis did not make
   :header-rows: 1

   * - Cause
     - Instance names
     - ``daacea3``, signed off
     - ``459fcb3`` (before)
     - This branch (after)
   * - Scan output gates
     - ``scan_out_gate*``
     - 16
     - 16
     - 16
   * - Port buffers
     - ``port_buffer*``, ``eco_port_buffer*``
     - 353
     - 355
     - 356
   * - Scan input delays
     - ``eco_scan_delay*``
     - 32
     - 32
     - 32
   * - Clock tree
     - ``clkbuf*``, ``aclk_delay*``
     - 477
     - 475
     - 475
   * - Setup repair
     - ``rebuffer*``, ``remap*``
     - 8,562
     - 9,121
     - 9,121
   * - Hold buffers
     - ``hold*``
     - 4,459
     - 3,764
     - 2,601
   * - Slew and capacitance repair
     - ``load_slew*``
     - 64
     - 66
     - 67
   * - Tie cells
     - ``TIEHI``, ``TIELO`` masters
     - 5
     - 5
     - 5
   * - Synthesized cells removed
     -
     - -1,375
     - -1,270
     - -1,270
   * - Total added by the back end
     -
     - 12,593
     - 12,564
     - 11,403

The 2,791 taps (``TAPCELL`` masters, added by the floorplan) and the
fillers are not in sign-off's cell count and are left out above. Nothing
fell under "other". The stages add the cells as follows, on the current
RTL before the change::

   cause                         floorplan scan_swap     lanes     place       cts     route     final       eco    in eco
   scan output gates                     .         .         .       +16         .         .         .         .        16
   port buffers                          .         .         .      +166         .         .         .      +189       355
   scan input delays                     .         .         .         .         .         .         .       +32        32
   clock tree                            .         .         .         .      +475         .         .         .       475
   setup repair                          .         .         .     +7794      +839      +488         .         .      9121
   hold buffers                          .         .         .       +22      +702     +1494         .     +1546      3764
   slew and capacitance repair           .         .         .       +64        -1        +2         .        +1        66
   synthesized cells removed             .         .         .      -966      -295        -9         .         .     -1270
   cells resized or swapped              0     10521         0     17533     12182      7438         0       716

Setup repair at placement is the largest single cause, followed by hold
buffers, which came in three stages: the tree (margin 10 ps), the repair
on global routes (margin 10 ps) and the ECO (margin 5 ps).

Cause of the gap
----------------

The router's extraction reads about 15% more wire capacitance than the
open extractor that sign-off runs, but that is the smaller part of the
gap. The hook that aims every step at sign-off (``signoff_aim``, which
slows late data by 4% and counts crosstalk) is the larger one. On
the ECO layout of ``daacea3`` the router read these worst slacks:

.. list-table::
   :header-rows: 1

   * - Parasitics in the router session
     - Sign-off aim
     - Setup at SS
     - Hold at FF
   * - Router's extraction
     - on
     - -53.3 ps
     - +1.7 ps
   * - Router's extraction
     - off
     - +70.5 ps
     - +8.6 ps
   * - Open extractor's SPEF, per corner
     - on
     - -61.7 ps
     - +0.6 ps
   * - Open extractor's SPEF, per corner
     - off
     - +78.4 ps
     - +8.4 ps
   * - Sign-off, ``signoff-views2``
     -
     - +82.2 ps
     - +8.4 ps

The remaining 3.8 ps at SS lie in one arc of ``AO331x1_ASAP7_75t_L`` on
the worst path (51.9 ps in the router, 48.2 ps in sign-off, at the same
load and slew). Two further faults made the routed repairs blind:

- The ECO's extraction was never written and read back, so the timer kept
  estimates from the placement for all its repairs.
- The route stage's report after detailed routing showed the global-route
  estimates for the same reason, and its routed repair (the
  ``route_repair`` hook) extracts with the router's own engine in each
  round and cannot take a SPEF.

Change
------

The final and ECO stages now extract their DEF in OpenROAD with the
platform's ``setRC.tcl``, exactly as the views stage and sign-off do
(``flow/extract.tcl``), and the router reads that SPEF with
``read_spef -corner`` for the slow and the fast corner. The tools'
``extracted_timing`` hook turns the sign-off aim off before it is read.
``flow/report.tcl`` reports each of the two stages on its SPEF.

- The ECO repairs setup and hold only where that timing misses. Its hold
  margin stays at 5 ps, the tree's and the global-route repair's at
  10 ps, and the constraints' clock uncertainty is unchanged.
- The ECO's first slew repair reads the extracted wires and keeps no
  margin. The second, after the port buffers, keeps the 15% slew and 10%
  load margins, because the new buffers' wires are only estimated. The
  stages before routing keep both margins.
- With ``scan_en`` held at 0 by the constraints, the router's timer gives
  the enable tree no slew, and sign-off read 0.379 ns at eight SE pins at SS
  (limit 0.32 ns). The ECO lifts the case for each slew repair, which
  then finds those pins and mends them with one buffer.
- The routed repair after detailed routing is dropped, and the ECO is the
  one repair on the routed layout. On the final layout of the current RTL
  the router read +64.0 ps setup at SS and +4.3 ps hold at FF on the open
  extractor's SPEF, so no routed repair was due, and the ECO's 5 ps hold
  margin took the rest.

Sign-off reads the worst load at 5.6 fF against a limit of 23.04 fF, so
its figures do not need the 10% load margin, which was left in place
untested. Its worst slew after the change is 0.271 ns at the SE pin of a
clock gate, just inside the 15% slew margin (0.272 ns), so that margin
stays on the estimated wires.

Agreement with sign-off
-----------------------

``corr-timing`` is ``signoff run signoff/ical.toml --only timing,power``
on this branch's layout. Each row below is the worst slack of one session,
in ps. The first row times the final layout that the ECO starts from, the
last one main's ECO layout, and the others this branch's ECO layout.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup at SS
     - Hold at FF
   * - ECO before its edits, router on the final layout's SPEF
     - +64.0
     - +4.3
   * - ECO stage report (``flow/report.tcl``), router on the ECO's SPEF
     - +64.1
     - +8.5
   * - ``make worst-paths``, OpenROAD on the ECO's SPEF
     - +64.3
     - +8.5
   * - Sign-off, ``corr-timing``
     - +64.3
     - +8.5
   * - Main's ECO last report, before the change
     - -55.6
     - +1.8

Before and after
----------------

``corr-before`` is the same sign-off run (``--out build/signoff/before``)
on main's build of commit ``459fcb3``, copied into this worktree. Both ran
with ``--only timing,power``, and the Vt share comes from
``make vt-check``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr-before``
     - ``corr-timing``
   * - Cells, taps, fillers and SRAMs aside
     - 69,787
     - 68,626
   * - Hold buffers added by the ECO
     - 1,546
     - 383
   * - Cells resized or swapped by the ECO
     - 716
     - 319
   * - SLVT share
     - 23.99%
     - 24.41%
   * - Power on the workload
     - 50.87 mW
     - 50.63 mW
   * - Setup slack, func, SS / FF
     - +64.3 / +319.3 ps
     - +64.3 / +357.5 ps
   * - Hold slack, func, SS / FF
     - +23.1 / +7.3 ps
     - +21.4 / +8.5 ps
   * - Hold slack, shift, SS / FF
     - +23.1 / +7.3 ps
     - +21.4 / +8.5 ps
   * - Worst slew at SS
     - 0.379 ns, 8 pins over 0.32 ns
     - 0.271 ns
   * - Wire capacitance
     - 89.95 pF
     - 87.80 pF
   * - Timing and power checks
     - 8 passed, electrical failed
     - 9 passed

The SLVT share rises only because the hold buffers removed were RVT
(16,742 SLVT cells before, 16,750 after). The ECO now routes 1,244 nets
again where it routed 3,688, and the router reported no violation.

::

   corr-before  FAIL  electrical  slew/func/SS: 8 pins over; worst u_stats.engines[0].addend[14]$_DFF_P_/SE
                                  0.3789 ns (at most 0.32)
   corr-timing  PASS  electrical  13 of 13 items passed
                figures: power_mw=50.635 period_ns=0.88889 setup_slack_ns=0.064282 hold_slack_ns=0.008532

Worst paths
-----------

``make worst-paths`` on this branch's layout (startpoints and endpoints are
pins; cells that the flow added belong to no unit)::

   eco, setup at SS, 10 paths
   rank  slack/ps  startpoint                                          endpoint                                          units
   1         64.3  lanes[0].u_lane.skew_product_high_8[2]$_DFF_P_/QN   lanes[0].u_lane.full_9[54]$_DFF_P_/D              lanes[0]
   2         77.9  lanes[0].u_lane.skew_product_high_8[2]$_DFF_P_/QN   lanes[0].u_lane.full_9[55]$_DFF_P_/D              lanes[0]
   3         86.5  u_stats.engines[3].rmw$_SDFFE_PP0P_/QN              u_stats.u_sram3.u_ram/wd_in[9]                    u_stats
   4         86.9  u_estimator.slots[0].select_following[9]$_DFF_P_/QN u_estimator.slots[0].cross_high[22]$_DFF_P_/D     u_estimator
   5         86.9  u_estimator.slots[0].select_following[9]$_DFF_P_/QN u_estimator.slots[0].cross_high[16]$_DFF_P_/D     u_estimator
   6         87.8  u_estimator.slots[0].select_following[9]$_DFF_P_/QN u_estimator.slots[0].cross_high[17]$_DFF_P_/D     u_estimator
   7         88.7  lanes[2].u_lane.skew_product_low_8[0]$_DFF_P_/QN    lanes[2].u_lane.full_9[54]$_DFF_P_/D              lanes[2]
   8         90.8  u_estimator.slots[0].select_following[2]$_DFF_P_/QN u_estimator.slots[0].cross_low[12]$_DFF_P_/D      u_estimator
   9         91.6  lanes[7].u_lane.difference_2_6[2]$_DFF_P_/QN        lanes[7].u_lane.slope_7[29]$_DFF_P_/D             lanes[7]
   10        92.4  u_stats.engines[3].rmw$_SDFFE_PP0P_/QN              u_stats.u_sram3.u_ram/wd_in[16]                   u_stats

   eco, hold at FF, 10 paths
   rank  slack/ps  startpoint                                          endpoint                                          units
   1          8.5  u_stats.engines[0].stat[1]$_SDFFE_PP0P_/QN          u_stats.engines[1].written_mask[1]$_SDFF_PP0_/SI  u_stats
   2          9.5  lanes[2].u_lane.y_5[13]$_DFF_P_/QN                  lanes[2].u_lane.y_5[14]$_DFF_P_/SI                lanes[2]
   3         10.0  lanes[2].u_lane.y_5[11]$_DFF_P_/QN                  lanes[2].u_lane.y_5[12]$_DFF_P_/SI                lanes[2]
   4         10.1  lanes[0].u_lane.slope_7[32]$_DFF_P_/QN              lanes[0].u_lane.slope_7[33]$_DFF_P_/SI            lanes[0]
   5         10.2  u_stats.engines[0].addend[10]$_DFF_P_/QN            u_stats.engines[1].addend[17]$_DFF_P_/SI          u_stats
   6         10.4  lanes[2].u_lane.slope_7[29]$_DFF_P_/QN              lanes[2].u_lane.slope_7[30]$_DFF_P_/SI            lanes[2]
   7         10.5  lanes[1].u_lane.sample_11[2]$_DFF_P_/QN             lanes[1].u_lane.sample_11[3]$_DFF_P_/SI           lanes[1]
   8         10.6  lanes[3].u_lane.y_8[15]$_DFF_P_/QN                  lanes[3].u_lane.y_8[16]$_DFF_P_/SI                lanes[3]
   9         10.6  lanes[3].u_lane.skew_product_high_8[16]$_DFF_P_/QN  lanes[3].u_lane.skew_product_high_8[17]$_DFF_P_/SI lanes[3]
   10        10.7  lanes[2].u_lane.y_5[14]$_DFF_P_/QN                  lanes[2].u_lane.y_5[15]$_DFF_P_/SI                lanes[2]

Every setup path stays inside one unit, and logic, not wire, limits it.
The worst runs 22 cells deep within lane 0, from a partial product
through an and-or tree and a chain of six ``FAx1`` carries and a
``MAJx2`` to the ``full_9`` sum, with loads of 0.5 to 2.8 fF. Its capture register also
sits 27 ps earlier on the tree than its launch register (18.7 ps come back
as reconvergence credit). The SRAM write-data paths of the statistics
engines carry six hold buffers (152 ps at SS) for the SRAM's 50 ps hold
at every corner, and meet its 50 ps setup with 86.5 ps to spare. All ten hold paths
at FF are scan shifts from one flop's QN to the next flop's SI in the same
chain, with no logic between. The ECO's hold repair, with its 5 ps
margin, took the worst of them from +4.3 to +8.5 ps.

Rebuild and project checks
--------------------------

After main was merged at ``371717e``, ``make eco views`` was run once on
the kept synthesis and once from an empty build folder, synthesis
included. Both gave the ECO DEF of the measured run bit for bit (its
SHA-256 begins ``311f017a``), and the placed DEF equalled main's build.
``make signoff-checks`` then passed on that layout: the slice and
floorplan checks, the scan flush through all 16 chains, the unknowns
check, the Vt share, the reset check, and the proof of the final netlist
against the RTL (``equiv-final``, equivalent in 20 s).

Not run and open
----------------

- No whole sign-off was run. Sign-off's routing, DRC, LVS, antenna,
  equivalence, gate-level simulation and IR drop checks were not run on
  the new layout.
- The built timing models differ from the committed ones in ``views/``,
  as main's build of the current RTL does too, so sign-off's rebuilt
  check needs ``make handoff`` before a whole run.
- The stages before routing still time estimates with the sign-off aim,
  which reads hold at FF about 8 ps below the plain timer on the same
  wires, on top of their 10 ps margin. They add 7,794 setup cells at
  placement and 2,196 hold buffers at the tree and on global routes. Each
  needs its own comparison of estimates against the final extraction
  before a setting moves.
- The router times one ``AO331x1`` arc 3.7 ps slower than sign-off, so
  its worst setup slack can read a few ps low.
- The flow rewrites ``doc/layout.png``, which is left as main has it.
