Functional ECO 1 on release 1.1's layout
========================================

ECO 1 changes the estimator's lane selection (specification, ECO 1 lane
selection). The RTL change is ``eco/rtl.patch`` on a copy of the frozen
RTL. ``make eco1`` takes it into release 1.1's routed database
(``build/ical/eco.odb``, ECO DEF sum ``99485fc29d20``) without moving any
cell of that layout, and writes ``build/ical_eco1/eco.def`` and ``eco.gds``.
The steps are in ``flow/eco1.tcl``, and the tools folder's README says which
tool runs each.

The ECO stage
-------------

1. The patched RTL is synthesized as release 1.1 was (``make eco1-synth``):
   57,250 cells and 10,528 flops, against 57,059 and 10,525. Synthesis of the
   whole design moves logic far from the change (the loop controller gained
   54 cells), so its netlist is not taken whole.
2. ``scripts/eco_netlist.py`` writes the ECO's netlist. It starts from
   release 1.1's synthesized netlist and replaces the fan-in cones of the
   registers in ``eco/registers.txt`` with those of the patched synthesis:
   the three flops of the new lane index, the select stage's 64 sample bits,
   its block number (2 bits) and its rotation flag, 70 registers in all. The
   cones hold 132 cells and end on registers, macros and ports, which keep
   their release 1.1 nets. The 150 cells that then drive nothing are swept.
   Each register takes the layout's scan flop, chain and output gate, so the
   netlist looks like the layout apart from the change.
3. The router's netlist update takes that netlist onto the start database.
   It kept every cell and wire that still serves, and built 168 gates for the
   new cones, where 106 cells of release 1.1 went: the select stage's old
   multiplexers and control (100 cells of the estimator) and six buffers
   that only they loaded. 330 nets changed pins.
4. The three new flops get their scan twins. With every start cell locked,
   the placer legalizes the new cells in the room of the fill cells, which
   are taken out and put back at the end. Ten cells of the select stage had
   to go up to 32.6 um from the place that the update gave them, since the
   estimator's rows are full there.
5. Each new flop joins the chain of the nearest scan flop on its clock net,
   behind that flop. ``take_index[0]`` went behind
   ``lanes[5].u_lane.product_low_3[11]`` (1.51 um away), ``take_index[1]``
   behind ``u_estimator.slots[0].partial_sample[6]`` (0.54 um) and
   ``take_index[2]`` behind ``u_stats.engines[2].addend[4]`` (2.70 um).
   Chains 6 and 7 now hold 697 and 698 flops, within the 750 of the
   specification. The chain list is ``build/ical_eco1/scan_chains.txt``.
6. The repairs see every untouched net on the SPEF of the start layout
   (``scripts/spef_filter.py`` leaves out the 336 touched nets, which are
   timed on their global routes), and hold every start cell and every start
   net that reaches no new cell. They can therefore only size, buffer and
   move the patch. Before them the new select logic, unsized, read -378.4 ps
   at SS. ``repair_design`` added 2 buffers, and setup repair sized 48 new
   cells (14 up, 34 to a faster flavour), which brought the patch's paths
   above the routed margin of 32 ps. No end missed hold.
7. 338 nets lost their wires and were routed again, with no violation. Fill
   goes back in, and the stage is saved with the file names of release 1.1's
   last stage, so that the extraction, reports and hand-off views read
   either folder.

Results
-------

Timed on the open extractor's SPEF of the ECO layout (``make eco1``), and by
the sign-off command's run ``eco1-part`` (``--only`` all checks but the
bench, coverage, mutants, gate-level runs, rebuilt views, goals, faults and
record, on the layout of the ECO stage as committed here):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - Setup slack at SS
     - +27.2 ps
     - +27.2 ps
   * - Hold slack at FF
     - +10.6 ps
     - +10.6 ps
   * - Power on the workload at TT
     - 46.16 mW
     - 46.26 mW
   * - Wire
     - 519,315 um
     - 524,220 um
   * - Cell area
     - 9,633.6 um2
     - 9,637.9 um2

The worst setup and hold ends are release 1.1's own: none of the patch's
paths comes within the routed margin. All checks of that run passed but
``size`` and ``equiv``, which found no synthesized netlist while the views
build was making it again. Run ``eco1-equiv`` then passed both.

The frozen check compares the ECO layout with release 1.1's routed DEF.
Its goals were committed a few minutes after the first ECO run had started
and before any of its figures were read, from the netlist update's trial on
a scratch copy of the start (202 cells in, 117 out, 419 nets with new
pins):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO 1
   * - ``cells_added``
     - at most 250
     - 173
   * - ``cells_removed``
     - at most 130
     - 106
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - none set
     - 0
   * - ``nets_rerouted``
     - at most 800
     - 426

Pins, pin order, outline, placement and the clock tree are kept. The
configuration's ``except`` list names the 106 removed cells and the three
new flops, and ``make eco1-changes`` fails when that list and the layouts
differ (seen failing on a list with one wrong name).

Tries that were dropped
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and repair
     - Outcome
   * - ``eco1-run1``
     - the whole patched synthesis with the layout's scan, no repair
     - 202 cells in, 117 out; setup -286.2 ps at SS on the new select
       logic; 7 gates of the loop controller rebuilt as 30
   * - ``eco1-run2``
     - the same, repaired on the global routes with start cells held
     - 270 cells in, over the goal of 250; setup -14.8 ps at SS on a path to
       ``u_loop.write_value`` that the rebuilt controller logic lengthened
       by 45 ps, which the held start cells left the repair unable to mend
   * - ``eco1-run3``
     - release 1.1's netlist with the changed cones, repaired on the start's
       SPEF
     - the stage as committed

Not run or open
---------------

- The placement of the new cells was not improved beyond legalization. Ten
  of them sit up to 32.6 um from their pins, and their paths still meet the
  margin.
- The repairs time the touched nets on global routes, not on extracted
  wires. The extracted timing above is what counts.
