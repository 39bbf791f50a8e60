Whole sign-off after the ECO
============================

This run, ``signoff-eco``, is the last whole sign-off of this layout. The
layout comes from the committed flow: synthesis, placement, clock trees,
routing and fill of ``signoff-second``, then the ECO stage on the routed
database. Between ``signoff-eco-first`` and this run the ECO learned to upsize the
port buffers that drive more than four loads (the ``scan_en`` buffer among
them, to BUFx6f) and to pad each scan input with two buffers, because the
repairs time the functional mode alone and so never saw the shift-mode
hold at the scan inputs. The run was made with ``--record``, so
``runs/signoff.csv`` holds its figures.

The verdict was SIGNOFF FAIL with 26 checks passed and two failed: three
slews at the slow corner and two DRC markers. Both stand in
``signoff/pending``, so the next run reads SIGNOFF OPEN.

.. list-table:: Before and after the ECO changes
   :header-rows: 1

   * - Figure
     - ``signoff-second``
     - ``signoff-eco-first``
     - ``signoff-eco``
   * - Setup slack, func, SS / FF
     - +92.8 / +343 ps
     - +82.2 / +312 ps
     - +88.0 / +313 ps
   * - Hold slack, func, SS / FF
     - +24.8 / +5.3 ps
     - +25.8 / +8.1 ps
     - +26.3 / +8.8 ps
   * - Hold slack, shift, SS / FF
     - -40.7 / -24.2 ps
     - -8.7 / -9.1 ps
     - +26.3 / +8.8 ps
   * - Slew misses, SS
     - 11
     - 14
     - 3
   * - Ports without a buffer
     - 24
     - 0
     - 0
   * - DRC markers beyond the stock ones
     - 0
     - 1
     - 2
   * - Mutants caught, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - Checks passed
     - 25
     - 24
     - 26

::

   FAIL  electrical  slew/func/SS: 3 pins over; worst eco_port_buffer_17642687/Y 0.3594 ns
                     (at most 0.32), eco_port_buffer_18442695/Y 0.3424 ns (at most 0.32)
   FAIL  drc         rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
                     direction perpendicular to the M1 length' at (172.85, 110.30), (10.70, 91.12)

The slews left are at the ECO's own buffers of ``scan_out[0]`` and
``scan_out[2]``. The chains' output gates are placed by the stitch next to
each chain's last flop, in the middle of the east half, about 230 um from
their pins on the north edge, and the ECO put a BUFx2 beside each gate to
drive that wire. The fix is to place the output gates by their pins when
the chains are stitched, or to have the ECO put a strong buffer at the pin
end. Neither was tried in this run.

The V0.M1.AUX.3 markers move between routes: the first route left one at
(167.88, 82.22), the second none, the first ECO one at (10.70, 91.12) and
this ECO two. The router's own check finds nothing there. Their cause was
not examined.

The project's checks on the ECO's DEF are in the table of runs: the slice
check, the floorplan check with the scan chains, the scan flush through
all 16 chains, the four-state simulation and the Vt share (SLVT 20.9% of the ECO's cells). All passed.
