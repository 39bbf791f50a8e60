First whole sign-off
====================

The first routed layout of the 2-slot netlist went through ``make signoff``,
the whole sign-off command followed by the project's own checks. The
layout was the placement of ``place-synth-aim``, clock trees, routing with
no router violation left, fill and the merged GDS. The verdict was SIGNOFF
FAIL, with 19 checks passed. Setup met with room at every corner, and the
misses were in the bench, the inputs and one via.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +101 / +306 / +345 ps
   * - Hold slack, func, SS / FF
     - -52.6 / -37.7 ps
   * - Clock skew, latency, clock slew
     - 20.3 ps, 172 ps, 35.5 ps
   * - Power (workload, TT)
     - 50.0 mW, 12.8 mW of it in the SRAMs
   * - IR drop, VDD
     - 0.57%
   * - Cells placed, cell area, utilization of the box
     - 67,805, 10,023 um2, 45.7%
   * - Router violations, DRC markers beyond the stock ones
     - 0, 1

What failed, and why
--------------------

::

   FAIL  slack  hold/func/SS: -0.052581 ns, adc_data[18] to
                lanes[1].u_lane.sample_0[6]$_DFF_P_/D; 98 of 21193 endpoints miss
   FAIL  electrical  slew/func/SS: 28 pins over; worst scan_out_gate_5/B 0.3699 ns
                port_buffers: 93 ports meet logic with no buffer or pad between
   FAIL  structure  constant_output: s_axi_bresp[0], s_axi_rresp[0]
                unread_input: s_axi_araddr[0], s_axi_araddr[1], ...
   FAIL  drc    rule/V0.M1.AUX.3: 1 at (167.88, 82.22)
   ERROR ir     drop/VSS: power.sources ['M7', 199.26, 16.2] lies on no wire of VSS
   FAIL  bench  run/test=loop_skew: unknown test loop_skew

The hold misses are all from the converter's inputs into the lanes' input
registers. Those registers stand packed in fenced columns, so the hold
repair found no room beside them, and placement had buffered only the
inputs that met gates. A scan flop's input mux counts as logic to
sign-off, so it listed 93 ports. Placement now puts a buffer on every
switching input, which also gives the hold repair room outside the
columns.

The slew misses are on the ``scan_en`` tree at the slow corner, 15% over
the limit on extracted wires after the repairs had met it on estimated
ones. The clock tree, routing and ECO stages now repair with a 15% slew
margin and a 10% capacitance margin.

The low response bit of the AXI slave is 0 in both of its answers, and the
two low address bits are ignored, as the interface description says. Both
are listed under ``[[allow]]`` with that reason.

The IR feed points had been computed from the trial database's wider die,
so one VSS point lay outside this die. ``scripts/feed_points.py`` now
writes them from the routed DEF of the run that is signed off.

The bench had been renamed while the run was under way, so its
``loop_skew`` run no longer existed, and coverage, mutants and the gate
simulations failed or stopped on it. Those checks are left to the next run.

The project's own checks after the run: the slice check passed on the
routed DEF, the scan flush passed on all 16 chains, and the floorplan check
failed to trace chain 9, because a repair had put a ``CKINVDCx20`` inverter
in the chain and the check knew only ``INV`` and ``BUF`` names. The check
now follows clock inverters and buffers too, and passes on the same DEF.
