Scan output slews and V0 markers
================================

Run ``fixes-scan-route`` rebuilt the layout from the floorplan to the ECO's
GDS with the flow of commit ``5af5185`` and the netlist of ``signoff-eco``.
It was judged by the sign-off command with ``--only slack,electrical`` and
``--only drc``, not by a whole sign-off. It answers the two checks that
``signoff-eco`` failed.

Scan output slews
-----------------

The stitch placed each ``scan_out_gate_N`` beside its chain's last flop, but
the sixteen ``scan_out`` pins sit together on the north edge between x = 15
and 24 um. The ECO's port buffer landed beside the gate, and a BUFx2 drove
wires of 227 to 305 um (Manhattan) to the pins. The ECO inserts the port
buffers after its repairs, so nothing repaired them. Sign-off read these
three at SS, in both modes::

   eco_port_buffer_17642687/Y   0.320000   0.359356   -0.039356 (VIOLATED)   scan_out[0]
   eco_port_buffer_18442695/Y   0.320000   0.342376   -0.022376 (VIOLATED)   scan_out[2]
   eco_port_buffer_18342694/Y   0.320000   0.341450   -0.021450 (VIOLATED)   scan_out[1]

The stitch now places each gate at its pin, and detailed placement
legalizes it there. The long wire is then the last flop's own, and the
placement's ``repair_design`` buffers it like any other net. The ECO also
runs ``repair_design`` once more after its port buffers and the scan input
padding, then buffers again any port that the repair split. In this run
that repair changed nothing and no port lost its buffer, but it covers a
port buffer that a later netlist leaves on a long wire.

Every scan_out port buffer now reads 44 to 45 ps at SS. The worst slew on
any port net (the pins on the net and the outputs of the cells that it
feeds) is 105 ps, at the buffer of ``adc_data[28]``, from an STA run on
sign-off's SS parasitics. The worst pin of the block is now in the
``scan_en`` tree::

   PASS slew/func/SS    0 pins over; worst rebuffer118/A 0.3038 ns (at most 0.32)
   PASS slew/shift/SS   0 pins over; worst rebuffer118/A 0.3038 ns (at most 0.32)

V0.M1.AUX.3
-----------

The rule wants each V0 cut to be exactly as wide as its M1, so the M1 edges
must meet the cut on two opposite sides. The deck runs on 64 of the die's
320 windows of 10 um, drawn with more weight where there are more wires, so
the markers seemed to move between routes. A run of the same rule over the
whole GDS of ``signoff-eco`` found 6 markers, the 2 that sign-off reported
among them.

All six have the same cause. The router put an access point on the end of
a pin's horizontal M1 stub (pin B of OR2x2 four times, and pins of OAI21x1
and AO21x1), exactly where the cell has its V0. In rows where no M2 track
passes through that point, it reached the point with a vertical M1 jog
between two VIA12s 18 nm above and below. The merged M1 then surrounds the
cut on all four sides. The router does not see V0, so its own check is
clean. Neither the ECO's cells nor fill are involved.

The route and ECO stages now route with M2 as the lowest layer, as the
stock flow does, so the router draws no M1 wire and reaches M1 pins by
VIA12 alone. The routed DEF has no M1 segment, against 19,216 before, and
both stages still end with no router violation. The same rule over the
whole GDS of this run finds no marker.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-eco``
     - ``fixes-scan-route``
   * - Slew misses at SS, func / shift
     - 3 / 3
     - 0 / 0
   * - Worst SS slew, either mode
     - 0.359 ns (``scan_out[0]`` buffer)
     - 0.304 ns (``scan_en`` tree)
   * - Worst SS slew at a scan_out port buffer
     - 0.359 ns
     - 0.045 ns
   * - V0.M1.AUX.3 markers in sign-off's windows
     - 2
     - 0
   * - V0.M1.AUX.3 markers over the whole die
     - 6
     - 0
   * - Router M1 wire segments
     - 19,216
     - 0
   * - Setup slack, func, SS / FF
     - +88.0 / +313 ps
     - +92.6 / +327 ps
   * - Hold slack, SS / FF
     - +26.3 / +8.8 ps
     - +31.9 / +13.3 ps
   * - WNS after placement
     - +22.6 ps
     - +18.0 ps
   * - Cells, fill and taps aside
     - 69,933
     - 71,543

Both partial runs end SIGNOFF FAIL only because the pending rows of the two
slews and of V0.M1.AUX.3 now have nothing under them and must be removed::

   fail pending/slew/func/SS: nothing fails under the pending row ical:electrical:slew/func/SS: remove the row
   fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row ical:drc:rule/V0.M1.AUX.3: remove the row

Not checked
-----------

The project's slice check, floorplan check with the chains and scan flush
passed on the ECO's DEF, each chain ending in its AND with ``scan_en``. No
whole sign-off was run, so LVS, routing, antennas, IR drop, the gate-level
simulations, the four-state simulation and the Vt share were not repeated
on this layout. The DRC deck ran on sign-off's sample of windows,
and over the whole die only for V0.M1.AUX.3. The cell count rose by 1,610,
most of it in the route stage's repairs (cell area 12,895 against
13,086 um2 there), and its cause was not examined. The stage stamps hold
the thread count, so a run with ``PNR_THREADS=4`` after one with the
default of 8 redoes every stage from the floorplan.
