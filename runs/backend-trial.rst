Back end on a trial placement
=============================

The stages after placement were first run on a copy of the trial placement
of the 4-slot netlist (``place-slots4-trial``, placed at -356 ps), to make
the clock tree, routing, fill, GDS and view scripts work before the real
placement was ready. The figures below are of that netlist, not of the
signed-off design.

Clock trees
-----------

The first tree clocked the SRAMs about 220 ps after the registers. Their
clock pins hang on the clock gates of the SRAM wrappers, and an ICGx1
needs 197 ps to drive the 25 fF SRAM clock pin, which left -188 ps of hold
at the SRAM inputs. ``flow/cts.tcl`` now sizes those four gates to ICGx4 and
moves each one up the tree until its SRAM is clocked 9 to 20 ps after the
register mean. ``aclk`` arrived 99 ps before ``clk`` at the crossing
registers, so five buffers were added at its root, after which it lands
within 3 ps of ``clk``.

.. list-table:: Insertion delay and skew at the register clock pins, after routing (ps)
   :header-rows: 1

   * - Clock, corner
     - Minimum
     - Mean
     - Maximum
     - Skew
   * - ``clk``, slow
     - 181.9
     - 190.7
     - 204.8
     - 22.9
   * - ``clk``, fast
     - 108.0
     - 119.9
     - 131.6
     - 23.6
   * - ``aclk``, slow
     - 179.4
     - 181.2
     - 184.9
     - 5.5

Routing and sign-off groups
---------------------------

Global routing overflowed 251 tracks on 242 gcell edges, every one with
free tracks beside it, and detailed routing left 206 end-of-line markers on
M5 between the ``adc_data`` pins on the notch edges and the notch's
obstruction, which stood 0.1 um from the pins. Sign-off's router check did
not count them, and the obstruction now stands 0.5 um off.

Sign-off's placement, grid, macros, routing, clocks and slack groups
passed (setup +81.7 ps at SS, hold +1.9 ps at FF, clock skew 20.7 ps, port
skew 12.3 ps). Antenna was N/A, since the kit has no antenna rules. The
electrical group failed one item::

   port_buffers  80 ports meet logic with no buffer or pad between:
                 adc_valid, s_axi_araddr[10], s_axi_araddr[11], ...

The ports carry input delays and drivers, so the repair steps leave them
unbuffered. Placement now puts a buffer on every input that meets logic,
after the scan stitch.

Not run on this trial: the ECO stage, IR drop, power, DRC, LVS and the
functional checks.
