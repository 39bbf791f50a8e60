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
far more than it did release 1.0.1's. The section on release 1.0.1's
set-up, below, shows why. The plain timer reads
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

Release 1.0.1's set-up on this layout
-------------------------------------

Release 1.0.1's set-up reads the final layout of ``pr-final`` 327.5 ps
below sign-off's conditions on the same SPEF at SS (-307.8 ps against
+19.7 ps), where it read release 1.0.1's own final layout 67.7 ps below
(-3.7 ps against +64.0 ps). On the ECO layouts the gaps are 345.2 ps
(-318.1 against +27.1) and 78.3 ps (-14.2 against +64.1). You can repeat
this with ``make setup-split``, and with ``SPLIT_BUILD`` pointed at a copy
of release 1.0.1's build. It takes the 20 worst setup endpoints under each
set-up, times the release set-up's worst path to each one again under
sign-off's conditions through the same pins and edges, and splits the loss
into launch clock, cell delay, wire delay and capture clock. Both runs used
4 threads.

.. list-table:: Setup at SS on the final layouts, same path under both set-ups (ps)
   :header-rows: 1

   * - Layout
     - Endpoint
     - Release set-up
     - Sign-off
     - Loss
     - Launch clock
     - Cells
     - Wires
     - Capture clock
   * - 1.1
     - ``lanes[7].u_lane.offset_1[0]``
     - -307.8
     - +111.3
     - 419.1
     - 0.0
     - 389.3
     - 29.8
     - 0.0
   * - 1.1
     - ``lanes[3].u_lane.gain_1[4]``
     - -294.7
     - +107.6
     - 402.2
     - 0.0
     - 386.4
     - 15.8
     - 0.0
   * - 1.1
     - ``u_loop.write_value[10]``
     - -162.5
     - +63.6
     - 226.1
     - 0.0
     - 212.7
     - 13.4
     - 0.0
   * - 1.1
     - ``lanes[2].u_lane.y_4[31]``
     - -51.3
     - +25.1
     - 76.3
     - 0.0
     - 67.8
     - 8.5
     - 0.0
   * - 1.1
     - mean of 40 endpoints
     -
     -
     - 299.7
     - 0.0
     - 281.3
     - 18.3
     - 0.0
   * - 1.0.1
     - ``u_stats.u_sram1.u_ram/wd_in[9]``
     - -3.7
     - +122.5
     - 126.1
     - 0.0
     - 114.2
     - 11.9
     - 0.0
   * - 1.0.1
     - ``lanes[0].u_lane.full_9[54]``
     - -3.2
     - +64.0
     - 67.2
     - 0.0
     - 64.7
     - 2.5
     - 0.0
   * - 1.0.1
     - mean of 32 endpoints
     -
     -
     - 86.3
     - 0.0
     - 81.1
     - 5.2
     - 0.0

The loss lies in the data path, 94% of it in cell delay on both layouts.
Clock arrival does not move on any of the 72 paths, launch or capture
(nor on the 74 of the ECO layouts), including the paths of ``u_loop.write_value`` that launch behind the
sequencer's clock gate, so neither the 14 clock gates nor the tree
settings play a part. The wire values play none either, because both rows
read the SPEF. Before routing, the platform's values without the aim read
the final layout 17 ps (placement) and 30 ps (global routes) below the
fitted ones, and the aim takes 507 ps and 479 ps more
(``make stage-correlation``, which now prints that row).

The release set-up adds crosstalk delay to each late edge, by the wire
that the edge drives and by its slew. Each cell arc of the paths above,
counted once, takes these multiples of its delay under sign-off's
conditions:

.. list-table:: Cell arcs by the wire that they drive
   :header-rows: 1

   * - Wire driven
     - Arcs, 1.1
     - Release set-up, 1.1
     - Arcs, 1.0.1
     - Release set-up, 1.0.1
   * - up to 1 fF
     - 152
     - 1.10
     - 472
     - 1.09
   * - 1 to 5 fF
     - 27
     - 1.21
     - 41
     - 1.20
   * - 5 to 10 fF
     - 18
     - 1.54
     - 7
     - 1.52
   * - over 10 fF
     - 20
     - 1.78
     - 3
     - 1.55

The set-up treats both layouts alike, arc by arc, and sign-off's timer has
no crosstalk term at all. What differs is the layout. The worst path under
the release set-up starts at ``lanes[7].u_lane.ph0_0[2]``, an SDFHx1 RVT
flop that drives 10.1 fF of wire at a 186 ps slew in release 1.1, and
0.26 fF at 40 ps in release 1.0.1, where a buffer stands beside it. Its
stages, under sign-off's conditions and then the release set-up::

   launch clock at the start    196.0    196.0
   cell    166.3    359.7   slew  186.4  lanes[7].u_lane.ph0_0[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   wire     15.7     18.2   slew  190.3  rebuffer14761/A (BUFx6f_ASAP7_75t_SL)
   cell     38.4     81.1   slew   65.2  rebuffer14761/Y (BUFx6f_ASAP7_75t_SL)
   wire     26.7     38.8   slew  100.2  lanes[7].u_lane._05655_/A (OR2x6_ASAP7_75t_L)
   cell     59.1     83.5   slew   51.6  lanes[7].u_lane._05655_/Y (OR2x6_ASAP7_75t_L)
   wire      3.8      4.2   slew   52.5  rebuffer16118/A (BUFx3_ASAP7_75t_SL)
   cell     53.0    100.2   slew   92.4  rebuffer16118/Y (BUFx3_ASAP7_75t_SL)
   ...
   capture clock at the end    1053.4   1053.4
   slack                        111.3   -307.8

Sign-off reads this path at +111.3 ps, so the flow of release 1.1 had no
reason to buffer it. Release 1.0.1 repaired every step under the release
set-up, which prices such nets high, and its layout holds few of them. Over the whole
final layout, these are the data nets with more than 5 fF of wire and a
slew over 100 ps at SS:

.. list-table:: Long nets with slow edges, final layouts
   :header-rows: 1

   * - Driver
     - Release 1.1
     - Release 1.0.1
   * - Registers
     - 385
     - 89
   * - Cells added by the layout flow
     - 645
     - 342
   * - Cells of synthesis
     - 1,013
     - 151
   * - All, of which RVT
     - 2,043, 1,316
     - 582, 333

RVT drives 71% of the data nets of release 1.1, after the threshold
swaps, against 46% in release 1.0.1. ``make flavour-trial`` swaps RVT
data cells to LVT in memory and times the same SPEF under both set-ups.
The gap of release 1.1 falls from 327.6 ps to 254.9 ps with the 1,327 RVT
drivers of long, slow nets swapped, and to 205.2 ps with all 46,951 RVT
data cells swapped, while that of release 1.0.1 stays at 67.5 to 80.1 ps.
The flavours therefore explain about 120 ps of the 260 ps by which the gap
grew, and the long nets that no repair buffered explain the rest.

The loss reaches every kind of setup endpoint:

.. list-table:: Setup endpoints at SS on the final layouts
   :header-rows: 1

   * - Endpoints
     - Release 1.1: under 0 with the release set-up
     - Median loss (ps)
     - Release 1.0.1: under 0
     - Median loss (ps)
   * - Register inputs (21,342)
     - 4,058
     - 60.3
     - 2
     - 39.5
   * - Clock gate enables (23 and 9)
     - 10
     - 125.9
     - 0
     - 87.1
   * - SRAM inputs (296)
     - 278
     - 206.4
     - 1
     - 95.5

The cause is therefore the release set-up's crosstalk term, which prices
long nets with slow edges, on a layout that was repaired without it and
then recovered to RVT. Nothing in the flow changes, since no step times
with that set-up and sign-off has no crosstalk term. The set-up's factors,
one at a time, are in the tools' README (section "Release 1.0.1's aim on
release 1.1"). The rows of ``make stage-correlation`` under the release
set-up no longer say anything about release 1.1's margins, and the flow's
margins rest on the plain timer's rows alone.

``scripts/setup_split.py`` fails when a report and its JSON list other
pins, when the two set-ups time other pins or edges on one path, when a
report lacks its setup, uncertainty or reconvergence line, and when the
terms do not add up to the slack. It was seen to fail on a copy with one
edge turned in a report and on a copy with one setup line deleted.
``scripts/setup_split.tcl`` stops where a report and its path disagree on
a pin, and did so on reports written without their input pins.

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
- Hold under the release set-up (-39.1 ps on release 1.1, -4.7 ps on
  release 1.0.1, against +7.0 and +4.3 ps) was not split path by path. Its
  crosstalk term alone moves it.
- The flavour trial swaps cells in memory on the layout's own SPEF. Which
  share of the long, slow nets came from the threshold swaps and which
  from the repairs on the plain timer was not separated by a layout run.
