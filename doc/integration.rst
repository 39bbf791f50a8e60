Integrating ical
================

``ical`` is delivered as one flat hard macro with its views. You place one
copy beside each receive channel's converter, with the notch around the
converter's retimer, and you connect the chip's grid to its M7 straps. The
behaviour at the ports is in the interface description, and the floorplan,
pins and grid are in the floorplan description.

Views
-----

Build the layout and the views with ``make signoff`` or ``make views``.
Everything that you receive is written into ``build/ical/views``. The LEF
and both timing models are also committed in ``views/``, and the
sign-off's rebuilt check compares them with the ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Abstract
     - ``views/ical.lef``
     - 196.56 x 151.2 um, class BLOCK, pins on M4 and M5, M1 to M7 blocked
       over the whole block, M8 and M9 free
   * - Timing, slow
     - ``views/ical_slow.lib``
     - SS, 0.63 V, 100 C, from extracted wires
   * - Timing, fast
     - ``views/ical_fast.lib``
     - FF, written in a session of its own
   * - Layout
     - ``build/ical/views/ical.gds``
     - the ECO stage's GDS, with the cells merged
   * - Netlist
     - ``build/ical/views/ical.v``
     - the routed netlist with scan, clock tree and repairs
   * - Parasitics
     - ``build/ical/views/ical_slow.spef``, ``ical_fast.spef``
     - for flat timing of the chip
   * - Constraints
     - ``build/ical/views/ical_func.sdc``, ``ical_shift.sdc``
     - the block's own modes, written by the timer, with nothing sourced

Each timing model is written with only its own corner loaded. With both
loaded, the fast model would take the slow clock-to-output delays and hide
hold misses at the chip. The models and the SPEF files come from the same
extraction and timer as the sign-off, and the session that writes them
reads the sign-off's slacks (setup +82.2 ps at SS, hold +8.4 ps at FF). At
the smallest load, ``clk`` to ``ddc_data[0]`` rises in 317 ps in the slow
model and 179 ps in the fast one, the clock tree included. The models are
written from the block's constraints without the input driving cells, so
the chip's own drivers are not counted twice. Paths through the SRAMs rest
on a typical-only view of the SRAM, derated to cover the slow and fast
corners, and are estimates. The header of each timing model says so too.

The constraints in ``constraints/`` take their port budgets from a
procedure of the sign-off installation, which your timer will not have.
The hand-off SDC of each mode is therefore written by the timer once those
constraints are read on the routed layout, with the clock tree built and
the wires read. Every port delay is then a number with a reference pin,
the clock pin of the register nearest the mean clock arrival at SS and at
FF together, so one file serves both corners. To time the block alone,
read the mode's SDC with the netlist and the SPEF and Liberty of one
corner, and time with on-chip variation and with recovery and removal
checks.

``make views-check`` does exactly that for each mode at SS and at FF in a
clean OpenSTA session. It fails on a new warning, on a change in
``check_setup``, or where a worst or port slack differs by more than
0.5 ps from the views report of ``make views``, or from the sign-off
report of the same layout. The reference pin is chosen for both corners
and the sign-off's for one, which puts port slacks up to 0.3 ps apart.

In shift mode, OpenSTA passes no clock through a clock gate whose ``SE``
is held at 1 with the kit's Liberty, so the 1,968 registers behind the
five gates launch no timed path and 2,448 endpoints read as unconstrained,
in the views report and the read-back alike. The sign-off times them from
a copy of the Liberty without the gates' ``when`` condition. If your timer
drops the gated clock too, time shift mode the same way.

Placement and routing
---------------------

Place the macro unrotated (R0), with the converter's retimer in the
notch. The samples, ``clk``, ``rst_n``, ``adc_valid`` and ``adc_ph0`` enter
on the notch's two inner edges, the corrected samples leave on the east
edge, and AXI, ``aclk`` and scan are on the north edge. The block uses M1
to M7, and M8 and M9 are free for the chip's grid and routes over the
block.

Power
-----

The supply pins are the M7 straps, vertical, 0.544 um wide, with VDD and
VSS alternating every 5.4 um. Connect the chip's M8 straps to them at every
crossing. The static IR drop was computed with a feed point at every
crossing with chip straps at a pitch of 21.6 um for each net, as the
floorplan description gives. With those points held ideal, the block's own
drop is 0.84% on VDD and 0.71% on VSS (run ``signoff-metric2``, an estimate
since the SRAMs' power is an assumed 2.5 mW each). The drops of the two
levels add, so of the 3% for each rail the chip's grid may drop at most
2.1% on VDD and 2.2% on VSS to those points.

Clocks and timing
-----------------

Drive ``aclk`` from the same source as ``clk``, divided by two, so that
every ``aclk`` rising edge coincides with a ``clk`` rising edge at the
pins. The block times the two clocks as one family and has no synchronizer
between them.

.. list-table:: Clock arrival at the port registers (mean, run ``signoff-metric2``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 180 ps
     - 137 ps
     - 113 ps
   * - ``aclk``
     - 173 ps
     - 133 ps
     - 111 ps

The timing models include these latencies. The block was closed against
the budgets below, which the chip must meet on its side of each port.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``adc_data``, ``adc_ph0``, ``adc_valid``
     - 310 ps input delay, since the retimer abuts
   * - ``ddc_data``, ``ddc_valid``
     - 400 ps output delay to the down-converter
   * - ``s_axi_*``
     - 890 ps input and output delay

Hold inside the block has 8.4 ps of slack at FF after the 8 ps
uncertainty. Flat timing of the chip can read hold a few picoseconds worse
than the block alone, so check the block's ports in the chip's own flat
timing rather than relying on the margin.

Resets, scan and latency
------------------------

``rst_n`` and ``s_axi_aresetn`` are asynchronous and active low, and each
resets its own domain alone. Hold each low for at least two cycles of its
clock. The block synchronizes the release itself.

For test, hold ``scan_en`` at 1 and run both clocks at 200 MHz. The 16
chains are those of the floorplan description. Chain 15 is on ``aclk`` and
the others are on ``clk``. Every scan flop inverts, so a chain with an odd
number of flops shifts out the complement of its input. The chains'
lengths and parities are written to ``build/ical/scan_chains.txt``. In
functional mode ``scan_en`` must be 0, and every ``scan_out`` bit is then 0.

The latency from ``adc_data`` to ``ddc_data`` is 11 ``clk`` cycles and
never changes, so the four channels stay aligned when their resets release
together.

Software
--------

After reset both loops run with the reset settings. Freeze the outer loop
(``CONTROL``) while the input is a tone at a multiple of an eighth of the
sample rate, because the skews can then run to their limits. ``WINDOW``
stores no window shorter than 64 rotations at 2 estimator slots, the
shortest at which the skew loop holds within one step for most inputs.
With ``N`` below 15 in ``SCHEDULE``, use a longer window.
