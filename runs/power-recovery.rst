Power and cell recovery for release 1.1
=======================================

Release 1.0.1 drew 50.6 mW on the sign-off workload at TT and held 68,626
cells after the ECO, 11,403 of them added by the back end, while sign-off
read +64.3 ps of setup slack at SS. Release 1.1 takes power and cells out
of the same block, at the same function, outline, memories and period. Its
targets are at most 47.5 mW and at most 63,000 cells, with setup slack at
SS of at least +25 ps and hold slack at FF of at least +8 ps in both modes,
and SLVT within 35%. Every figure below is the sign-off command's, from
``signoff run signoff/ical.toml --only timing,power`` on the layout of the
named run, on the workload, power settings and SRAM power of release 1.0.1.
Cells are counted by ``make cell-causes`` (taps, fillers and SRAMs aside).

The stages before routing
-------------------------

Every step of release 1.0.1 timed with the sign-off aim on, which reads
late data 4% slow and adds crosstalk. On the final layout of release
1.0.1 (run ``corr-release101``, router sessions on its final database that
time it as ``make stage-correlation`` now does, with one more column for
the platform's wire values) the same layout read as follows against +64.0 ps of setup and +4.3 ps of hold on
the open extractor's SPEF, which sign-off matches within 0.2 ps:

.. list-table::
   :header-rows: 1

   * - Wires
     - Release 1.0.1 set-up (aim, platform wire values)
     - Aim off, platform wire values
     - Aim off, fitted wire values
   * - Placement estimates
     - -74.0 ps setup, -4.0 ps hold
     - +54.7 ps, +7.3 ps
     - +55.8 ps, +5.2 ps
   * - Global routes
     - -57.4 ps, -0.1 ps
     - +57.9 ps, +7.4 ps
     - +58.0 ps, +7.2 ps
   * - SPEF
     - -3.7 ps, -4.7 ps
     - +64.0 ps, +4.3 ps
     - +64.0 ps, +4.3 ps

The aim put every stage before routing 121 to 138 ps below sign-off on
setup, so the placement repair worked on paths that sign-off reads as met.
It is now off in every step (the ``signoff_aim`` hook).

``scripts/wire_calibration.py`` fits each layer's resistance and
capacitance per micron to the SPEF of the same final layout, over the
21,168 nets of 5 um or more routed on M2 to M7 (``make wire-rc``). The
mean capacitance per micron, weighted by each layer's share of the wire,
is 0.1723 fF/um against the platform's 0.1733 for its estimates, but the
resistance is 21.3 ohm/um against 32.3, so the placement estimates made
long wires a third too slow. ``flow/wire_rc.tcl`` holds the fitted values
(M2 to M7 and the signal mean), and every stage reads it after the
platform's file. The fit's median error is 13.9% for a net's capacitance
and 1.0% for its resistance. The script fails on a DEF without routes and
on a SPEF without nets, and was seen to do both.

On the final layout of this release (run ``pr-final``, ``make
stage-correlation``) the same comparison reads:

.. list-table::
   :header-rows: 1

   * - Wires
     - Release 1.0.1 set-up
     - Flow of release 1.1
   * - Placement estimates
     - -522.8 ps setup, -41.6 ps hold
     - +0.9 ps, +8.2 ps
   * - Global routes
     - -495.8 ps, -42.2 ps
     - +12.8 ps, +8.1 ps
   * - SPEF
     - -307.8 ps, -39.1 ps
     - +19.7 ps, +7.0 ps

The old set-up reads this layout some 330 ps below the SPEF and sign-off,
far more than it did release 1.0.1's. Why was not looked into, since the
flow no longer uses it. The plain timer reads
setup 19 ps (placement) and 7 ps (global routes) below the SPEF, and hold
about 1 ps above it; on ``pr-scan`` the setup gaps were 26 and 16 ps. The
margins in ``flow/settings.tcl`` follow from that: 5 ps of setup before routing, no
hold margin at the tree, 8 ps of hold on the global routes, and 32 ps of
setup and 9 ps of hold on the extracted wires in the ECO, which loses a
few picoseconds of setup when it routes its changes again.

The 10% capacitance margin was measured on the final layout of run
``pr-route-vt``. The extracted wire capacitance of a net was 0.88 times
its global-route estimate at the median, 1.06 at the 90th percentile,
1.22 at the 99th and 1.58 at most, over the 11,664 nets of more than
2 fF. The worst load was 14.2 fF on the estimate and 12.7 fF extracted,
against a limit of 23.04 fF, and the worst slew 255 ps estimated and
245 ps extracted against 320 ps. The margin covers nine nets in ten, and
no net comes within 40% of the limit, so it costs nothing here and stays.

Steps and figures
-----------------

Each row is one trial layout built from synthesis by the flow as it stood,
then judged by sign-off. The first row is release 1.0.1 (run
``signoff-release-101``).

.. list-table:: Cells and timing
   :header-rows: 1

   * - Run
     - Step
     - Cells
     - Setup repair
     - Hold buffers
     - Slew repair
     - Clock tree
     - Setup SS (ps)
     - Hold FF (ps)
     - SLVT
     - Wire (um)
   * - ``signoff-release-101``
     - release 1.0.1
     - 68,626
     - 9,121
     - 2,601
     - 67
     - 475
     - +64.3
     - +8.5
     - 24.4%
     - 527,852
   * - ``pr-aim``
     - aim off, fitted wires
     - 64,324
     - 5,219
     - 1,918
     - 26
     - 509
     - +43.2
     - +8.8
     - 14.6%
     - 513,145
   * - ``pr-setup``
     - placement keeps no buffers of its own, 5 ps margin
     - 62,903
     - 2,535
     - 1,656
     - 1,036
     - 475
     - +29.8
     - +9.5
     - 12.9%
     - 510,692
   * - ``pr-tree``
     - tree at 70 ps slew, clusters of 30
     - 62,933
     - 2,399
     - 1,832
     - 1,025
     - 389
     - +31.4
     - +11.9
     - 13.1%
     - 511,729
   * - ``pr-vt``
     - ``pr-setup`` with threshold swaps on its extracted wires
     - 62,903
     - 2,535
     - 1,656
     - 1,036
     - 475
     - +28.2
     - +9.5
     - 6.8%
     - 510,692
   * - ``pr-gates``
     - clock-gated RTL, flow of ``pr-setup``
     - 62,704
     - 2,382
     - 1,642
     - 1,081
     - 527
     - +30.0
     - +5.9 (shift)
     - 12.8%
     - 516,408
   * - ``pr-scan``
     - chains by clock net, tree of ``pr-tree``, swaps in the ECO
     - 62,243
     - 2,644
     - 1,119
     - 927
     - 430
     - +6.8
     - +9.8
     - 7.1%
     - 516,674
   * - ``pr-route-vt``
     - swaps on global routes, three scan input buffers
     - 62,284
     - 2,644
     - 1,144
     - 927
     - 430
     - +26.1
     - +10.6
     - 9.8%
     - 519,277
   * - ``pr-final``
     - ECO setup margin 32 ps
     - 62,285
     - 2,644
     - 1,145
     - 927
     - 430
     - +27.2
     - +10.6
     - 9.8%
     - 519,315

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1

   * - Run
     - Total
     - Sequential
     - Combinational
     - Clock
     - SRAMs
   * - ``signoff-release-101``
     - 50.63
     - 17.21
     - 16.09
     - 4.59
     - 12.75
   * - ``pr-aim``
     - 49.56
     - 17.77
     - 14.52
     - 4.52
     - 12.75
   * - ``pr-setup``
     - 49.50
     - 17.87
     - 14.41
     - 4.47
     - 12.75
   * - ``pr-tree``
     - 49.31
     - 17.92
     - 14.39
     - 4.24
     - 12.75
   * - ``pr-vt``
     - 48.92
     - 17.71
     - 14.00
     - 4.46
     - 12.75
   * - ``pr-gates``
     - 46.87
     - 15.66
     - 14.55
     - 3.91
     - 12.76
   * - ``pr-scan``
     - 46.05
     - 15.57
     - 14.03
     - 3.69
     - 12.75
   * - ``pr-route-vt``
     - 46.16
     - 15.58
     - 14.12
     - 3.70
     - 12.75
   * - ``pr-final``
     - 46.16
     - 15.58
     - 14.12
     - 3.70
     - 12.75

The longest gate-level run was measured on the release run alone
(``signoff-release-11``, below); the trials ran no gate-level simulation.

Setup repair
------------

Of release 1.0.1's 9,121 setup-repair cells, 5,585 drive lane logic,
1,484 the statistics unit, 785 the loop controller (idle on the workload),
473 the coefficient bank, 464 the estimator and 285 the register block,
by the unit of the cells that each one's buffer tree reaches. 7,794 came at
placement, and most of those the timing-driven global placement put in by
itself (+3.7% of cell area on ``pr-aim``) and kept. With the
aim off and the fitted wires the global placement keeps no buffers
(``-keep_resize_below_overflow 0``), and the placement's own repairs put
in 1,439 setup cells and 1,027 slew and load buffers for what the plain
timer finds. The setup repair of the whole flow fell from 9,121 cells to
2,644.

The worst paths of the new layout are logic, not wire (below). No
placement or floorplan change was made for the lane-to-lane differentiator
wires or the estimator's select paths. With 2,644 setup cells left, and
1,027 slew buffers on the nets of wide fan-out that synthesis leaves, such a
change has less to gain than it had at release 1.0.1, and it was not tried.

Hold
----

The hold paths of release 1.0.1 at FF were scan shifts from one flop's QN
to the next flop's SI. The clock gates of this release add a second cause:
a flop behind a gate is clocked some 20 ps after the main tree's flops, and
a chain that shifts from the main tree into it misses hold unless padded.
On ``pr-gates``, 1,045 hold buffers came in the ECO, and sign-off read
+5.9 ps of hold in shift mode, from ``scan_in[14]`` into a gated flop of
the register block at the head of its chain.

The scan stitch now orders the flops of each clock net one after another
(``flow/scan_stitch.tcl``; 20 clock nets among the 10,429 ``clk`` flops),
so a shift crosses between clock nets only where one group ends. With it,
and the tree of ``pr-tree``, the hold buffers fell from 1,642 to 1,119
(``pr-scan``). Of ``pr-aim``'s 1,918 hold buffers, 1,066 drove an SI pin,
332 a D pin, 270 another hold buffer and the rest logic. The ECO pads each
scan input with three buffers, one more than before, for the chains that
begin on a gated flop.

A hold repair in shift mode in the ECO was tried (the shift constraints
read over the functional ones). It added 46 buffers and resized cells on
paths that only the functional mode times tightly, among them a write-data
path into an SRAM, whose setup the router then read at +4.4 ps. It was
taken out, and the three scan input buffers stand for it.

Threshold recovery
------------------

``repair_timing -recover_power 100`` on the tree stage of ``pr-aim``
changed no cell's size and rebuilt 199 cones of logic, for a power change
under 0.1%. The flow therefore recovers power with its own step,
``flow/vt_recovery.tcl``, in OpenROAD's commands. It takes every LVT and
SLVT cell outside the clock network whose pins all hold more slack than
the margin, the largest slack first, and tries the RVT flavour and then,
for SLVT, the LVT one. A swap stands when the cell's pins keep the setup
margin, its hold slack keeps the hold margin or its value before, its
output slew stays under 60 ps or its value before, and the drivers of its
inputs keep the margin, and is taken back otherwise. The flavours share
footprint and pins, so no cell moves and no route changes.

On the extracted wires of ``pr-setup`` (``pr-vt``), 13,127 swaps took
0.58 mW and the SLVT share from 12.9% to 6.8%, and setup fell from +29.8 to
+28.2 ps. In the ECO of the gated netlist, before its repairs
(``pr-scan``), the swaps left many paths at the margin, and the routes
that the ECO changed took up to 25 ps more: sign-off read +6.8 ps. The
swaps now run on the global routes, 20 ps above the setup margin of that
stage, before detailed routing, and the ECO repairs what the routes take
back on the extracted wires. On ``pr-final`` they made 10,285 swaps (7,700 LVT to RVT, 1,615 SLVT to RVT, 970 SLVT to LVT), and the ECO then repaired setup to 32 ps on the extracted wires.

Clock and memories
------------------

The flops' clock pins drew most of the sequential power of release 1.0.1:
about 1.36 uW each when clocked, against 0.05 uW behind an idle gate.
Fourteen clock gates in the RTL now hold 1,550 flops of the loop, the
register block and the statistics unit (``runs/rtl-clock-gates.rst``),
which are loaded on 0.1% to 16% of the cycles. Measured on the layout,
the gates took 2.6 mW (``pr-setup`` to ``pr-gates``): 2.2 mW of
sequential power and 0.6 mW of the tree. A tree built to a 70 ps slew
with larger clusters saved 0.23 mW more (``pr-setup`` to ``pr-tree``), at
49 ps of clock slew at TT against the limit of 60 ps.

The four SRAM clock gates are open on 18.2% to 18.5% of the bench's
cycles (``scripts/gate_activity.sh``), and on 18.1% to 18.3% of the
workload's. Each statistic update reads the word and writes it back, and
the write enable is high on half of those cycles (9.1% to 9.2%). The
function needs both accesses, so no enable change would save power
without another way of keeping the statistics, and none was made. The
SRAMs' 12.8 mW is 10 mW of the specification's assumed power (2.5 mW
each) and 2.8 mW from their Liberty view at that activity.

Worst paths of the final layout
-------------------------------

``make worst-paths`` on the ECO layout of ``pr-final``, which main's
build reproduces (DEF sum ``99485fc29d20``)::

   eco, setup at SS, 10 paths
   rank  slack/ps  startpoint                                               endpoint                                                 units
   1         27.2  lanes[2].u_lane.corrected_2[15]$_DFF_P_/QN               lanes[2].u_lane.product_low_3[24]$_DFF_P_/D              lanes[2]
   2         28.4  lanes[2].u_lane.corrected_2[15]$_DFF_P_/QN               lanes[2].u_lane.product_high_3[24]$_DFF_P_/D             lanes[2]
   3         30.2  lanes[2].u_lane.corrected_2[15]$_DFF_P_/QN               lanes[2].u_lane.product_low_3[23]$_DFF_P_/D              lanes[2]
   4         30.5  u_loop.state[4]$_SDFFE_PP0P_/QN                          u_loop.write_value[10]$_SDFF_PP0_/D                      u_loop > top
   5         30.7  u_loop.state[4]$_SDFFE_PP0P_/QN                          u_loop.write_value[6]$_SDFF_PP0_/D                       u_loop > top
   6         30.9  u_loop.state[4]$_SDFFE_PP0P_/QN                          u_loop.write_value[7]$_SDFF_PP0_/D                       u_loop > top
   7         31.0  lanes[7].u_lane.gain_2[8]$_DFF_P_/QN                     lanes[7].u_lane.product_high_3[16]$_DFF_P_/D             lanes[7]
   8         31.5  lanes[2].u_lane.corrected_2[15]$_DFF_P_/QN               lanes[2].u_lane.product_low_3[22]$_DFF_P_/D              lanes[2]
   9         31.6  u_loop.state[4]$_SDFFE_PP0P_/QN                          u_loop.write_value[9]$_SDFF_PP0_/D                       u_loop > top
   10        32.0  lanes[3].u_lane.product_low_3[8]$_DFF_P_/QN              lanes[3].u_lane.y_4[30]$_DFF_P_/D                        lanes[3]
   eco, hold at FF, 10 paths
   rank  slack/ps  startpoint                                               endpoint                                                 units
   1         10.6  lanes[7].u_lane.gain_2[4]$_DFF_P_/QN                     lanes[7].u_lane.gain_2[5]$_DFF_P_/SI                     lanes[7]
   2         11.4  lanes[6].u_lane.y_5[1]$_DFF_P_/QN                        lanes[6].u_lane.y_5[2]$_DFF_P_/SI                        lanes[6]
   3         11.5  lanes[0].u_lane.y_5[0]$_DFF_P_/QN                        lanes[0].u_lane.y_5[1]$_DFF_P_/SI                        lanes[0]
   4         11.9  lanes[7].u_lane.gain_2[12]$_DFF_P_/QN                    lanes[7].u_lane.gain_2[6]$_DFF_P_/SI                     lanes[7]
   5         12.3  lanes[0].u_lane.y_5[1]$_DFF_P_/QN                        lanes[0].u_lane.y_5[2]$_DFF_P_/SI                        lanes[0]
   6         12.6  u_loop.state[1]$_SDFFE_PP0P_/QN                          u_loop.state[0]$_SDFFE_PP0P_/SI                          u_loop
   7         12.6  lanes[5].u_lane.skew_7[3]$_DFF_P_/QN                     lanes[5].u_lane.skew_7[4]$_DFF_P_/SI                     lanes[5]
   8         12.9  lanes[1].u_lane.product_low_3[8]$_DFF_P_/QN              lanes[1].u_lane.product_low_3[9]$_DFF_P_/SI              lanes[1]
   9         13.0  u_estimator.slots[1].select_sample[0]$_DFF_P_/QN         u_estimator.slots[1].select_sample[1]$_DFF_P_/SI         u_estimator
   10        13.2  lanes[0].u_lane.gain_2[11]$_DFF_P_/QN                    lanes[0].u_lane.gain_2[12]$_DFF_P_/SI                    lanes[0]

The worst setup paths are the lanes' partial products, from the corrected
sample through the multiplier's and-or tree, and the loop's sequencer
state into ``write_value``. The sequencer's flops sit behind its clock
gate and a tree of their own, and launch about 30 ps after the flop that
captures ``write_value[10]`` is clocked (195.6 ps against 165.6 ps at SS). Every hold path at FF is a scan
shift within one clock net.

The layout picture is ``doc/layout.png``.

Not run and open
----------------

- The placement and floorplan fixes for the differentiator wires and the
  estimator's select paths were not tried.
- The trials ran no gate-level simulation, DRC or LVS; those ran in the
  release run alone.
- The ECO routes its changes after its repairs, so its own last timing is
  a few picoseconds above the final extraction. The 32 ps margin covers
  the loss seen here, and a second repair on the final extraction was not
  added.
- A hold repair in shift mode, with both modes timed at once, is not in
  the flow.
