Integrating ical
================

``ical`` is delivered as one flat hard macro with its views. The chip places
four copies, one beside each receive channel's converter, with the notch of
each around that channel's retimer, connects its grid to their M7 straps and
times them flat. The behaviour at the ports is in the interface description,
and the floorplan, pins and grid are in the floorplan description.

Release 1.3
-----------

Release 1.3 is functional ECO 2 on release 1.2. Its AXI slave takes an
access only at an ``aclk`` edge that sees the access's valids with its
ready outputs (interface description, ECO 2), and its constraints derate
the SRAM's setup and hold times as well as its delays. It was made on
release 1.2's routed database, and no cell of release 1.2 moved. For the
chip this changes the following.

- Deliver the ECO's views, committed in ``views/eco2/`` and built into
  ``build/ical_eco2/views``. The LEF equals release 1.2's byte for byte, so
  nothing changes in the chip's floorplan or routing over the block.
- Read the hand-off SDC of ``build/ical_eco2/views``. Both modes add the
  SRAM check derate of ``constraints/ical_sram_checks.sdc``, 50% on every
  setup time and 30% on every hold time at the SRAMs' inputs. Releases 1.1
  and 1.2 timed those checks at their typical values. Under the corrected
  constraints their worst SRAM input slacks are +8.5 ps of setup at SS and
  +7.3 ps of hold at FF, against +33.5 ps and +22.3 ps as released (run
  record SRAM check derate).
- The timing models change at the AXI pins alone. The setup times of
  ``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_arvalid`` grow by up to
  320 ps at SS (to 434 ps) and 162 ps at FF, since the valids now also
  enable the access registers, which leaves them well inside the
  interface's 890 ps budget. 111 values at SS and 57 at FF move by more
  than 0.5 ps, all of them at AXI pins, and the area grows by 1.0 um2.
  Time the chip again with the ECO's models.
- The ECO took out 8 cells of release 1.2 and added 20, of which 2 are hold
  buffers, and put 103 cells of the SRAMs' write paths on faster threshold
  flavours in place. No flop is added, so the scan chains and their list
  are those of release 1.2. Power on the same workload at TT is 46.26 mW,
  as before.
- Behaviour: an access whose valids fall with ``s_axi_aresetn`` after its
  ready outputs rose is dropped, where releases 1.1 and 1.2 carried it out.
  Every other outcome, the ports and the register map are unchanged.

Release 1.2
-----------

Release 1.2 is functional ECO 1 on release 1.1: the estimator's lane
selection advances only after a counted block (see the specification, ECO 1
lane selection). It was made on release 1.1's routed database, and no cell
of release 1.1 moved. For the chip this changes the following.

- Deliver the ECO's views. They are built from the ECO's database into
  ``build/ical_eco1/views``, and its LEF and timing models are committed in
  ``views/eco1/``, beside release 1.1's in ``views/``, which stay as they
  were and which the sign-off of release 1.1 keeps comparing.
- The outline, the pins and their order, the grid, the blockages and the
  LEF are those of release 1.1; the ECO's LEF equals release 1.1's byte for
  byte. Nothing changes in the chip's floorplan or routing over the block.
- The timing models change: 667 values in each differ from release 1.1's,
  165 at SS and 68 at FF by more than 0.5 ps and none by more than 3.1 ps,
  mostly setup and hold constraints of ``adc_data`` pins whose paths run
  through the ECO's new or rerouted nets, and the area grows by 4.3 um2.
  Time the chip again with the ECO's models. The block's own worst setup
  and hold slacks are unchanged at +27.2 ps (SS) and +10.6 ps (FF).
- Three flops are added, the estimator's take index, on a leaf of ``clk``'s
  tree. The ECO took out 106 cells of release 1.1 and added 173, of which
  2 are repair buffers. Power on the same workload at TT is 46.26 mW,
  against 46.16 mW.
- Scan: the three flops are stitched into chains 6 and 7, which now hold
  697 and 698 flops. Chain 6 has an odd number of flops and so shifts out
  the complement of its input (parity 1). The ECO's chain list is
  ``build/ical_eco1/scan_chains.txt``; regenerate the chip's patterns from
  it.
- Behaviour: the ports, the register map, the latency and the throughput
  are unchanged. A discarded block's lanes are taken by the next block, so
  every epoch is even whatever the gaps in ``adc_valid``, and a periodic gap
  makes epochs longer instead of holding the gain and skew loops. Every
  epoch boundary of a run without gaps comes one block (32 cycles) later
  than in release 1.1, and an input that breaks every block closes no
  epoch: ``STATUS.EPOCH`` then holds while ``DISCARDS`` counts on (see the
  interface description, ECO 1).

Views
-----

Build the layout and the views with ``make signoff``, or ``make views`` for
release 1.1, ``make eco1-views`` for release 1.2 and ``make eco2-views`` for
release 1.3. Everything that you receive is written into
``build/ical_eco2/views`` for release 1.3, ``build/ical_eco1/views`` for
release 1.2 and ``build/ical/views`` for release 1.1. Each release's LEF and
both timing models are also committed, in ``views/eco2/``, ``views/eco1/``
and ``views/``, and each sign-off's rebuilt check compares its own with the
ones just built. The table names release 1.1's files; the ECOs' have the
same names in their folders.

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
reads the sign-off's slacks (setup +27.2 ps at SS, hold +10.6 ps at FF, run
``signoff-record-11`` of release 1.1). At the smallest load, ``clk`` to
``ddc_data[0]`` rises in 331 ps in the slow model and 185 ps in the fast
one, the clock tree included (the committed models of the same layout). The models are
written from the block's constraints without the input driving cells, so
the chip's own drivers are not counted twice. Both timing models are of
the ``func`` mode, with ``scan_en`` held at 0, so ``scan_en`` and
``scan_out`` have no arcs. Time shift mode flat with ``ical_shift.sdc``.
Paths through the SRAMs rest on a typical-only view of the SRAM, derated
to cover the slow and fast corners, and are estimates. The header of each
timing model says so too.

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
``check_setup``, or where a worst or port slack differs by more than 1 ps
from the views report of ``make views``, or a worst slack from the
sign-off report of the same layout. The reference pin is chosen for both
corners and the sign-off's for one, which has put port slacks up to
0.6 ps apart.

In shift mode, OpenSTA passes no clock through a clock gate whose ``SE``
is held at 1 with the kit's Liberty, so the 3,518 registers behind the
19 register clock gates launch no timed path and 3,999 endpoints read as
unconstrained, in the views report and the read-back alike (release 1.1). The sign-off times them from
a copy of the Liberty without the gates' ``when`` condition. If your timer
drops the gated clock too, time shift mode the same way. The reference
pin of shift mode is picked without those registers too. At release 1.0.1,
with five gates, that moved the mean arrival it stands for by about 0.6 ps
from the sign-off's. It was not measured again for release 1.1.

Placement and routing
---------------------

Place every copy in R0, the orientation in which the block was laid out and
checked. No mirrored or rotated copy was routed or checked. The block's
pins lie on the flow platform's default M4 and M5 tracks (offset 0.012 um,
pitch 0.048 um) counted from its own origin, so put each copy's origin on a
multiple of 0.048 um in x and y to keep them on the chip's tracks.

The block's die is the L, 196.56 x 151.2 um overall with the south-west
quarter, 98.28 x 75.6 um, cut out as the notch. The notch holds no cell,
wire or via of the block, and it is meant for the converter's retimer. The
samples, ``clk``, ``rst_n``, ``adc_valid`` and ``adc_ph0`` enter on the
notch's two inner edges, so the retimer's outputs reach their pins with
short wires, and the input budget below assumes that it abuts. The LEF's
size is the bounding box, as LEF requires, but its obstructions on M1 to M7
and the device layers cover the L alone, so the router can use the notch.
A placer that takes the macro's size as its footprint still keeps cells out
of the notch, so place the retimer there by hand as fixed cells.

Keep these rules around each copy:

- Over the L, M1 to M7 belong to the block. Route the chip's signals and
  grid over it on M8 and M9 only.
- Place nothing of the chip in the L. The block's own rows stop 2.16 um
  inside every edge, so the chip's cells may abut the L from outside.
- Leave room outside each pin edge for the router to reach the pins. The
  pins are on the notch's inner edges, the east edge and the north edge
  west of x = 100 um. The west edge, the south edge and the rest of the
  north edge carry no signal pin.

The pins, by edge, are as the floorplan stage placed them in the last
floorplan run. Coordinates are in um from the block's origin.

.. include:: floorplan_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switch and no
second domain. The supply pins are the M7 straps, vertical, 0.544 um wide,
with VDD and VSS alternating every 5.4 um over the L. Connect the chip's M8
straps to every M7 strap of their net that they cross. The block's static IR
drop was computed with a feed point at every such crossing, for chip straps
of each net every 21.6 um, VDD at y = 5.4 + 21.6k um and VSS at y = 16.2 +
21.6k um in block coordinates (floorplan description, section Power feed).
With those points held ideal, the block's own drop is as below. The drops of
the chip's grid and of the block add, so of the 3% for each rail the chip's
grid may drop no more than the last column to those points. Keep your M8
straps of each net over the block at 21.6 um or closer, or the block's own
share grows.

.. include:: figures_signoff.rst
   :start-after: .. begin ir
   :end-before: .. end ir

The SRAMs' power is an assumed 2.5 mW each, so the drop and the power below
are estimates. Multiply the power by four for the four copies.

.. include:: figures_signoff.rst
   :start-after: .. begin power
   :end-before: .. end power

Clocks
------

Drive ``clk`` at 1.125 GHz and ``aclk`` at 562.5 MHz from the same source,
``aclk`` divided by two, so that every ``aclk`` rising edge coincides with a
``clk`` rising edge at the block's pins. The block times the two clocks as
one family and has no synchronizer between them, so the paths between the
AXI slave and the register block were timed with the two edges aligned at
the pins. Any skew that the chip leaves between a copy's ``clk`` and
``aclk`` pins comes off those paths, and your flat timing sees it.

Each copy builds its own clock trees from its pins. The registers on the
port paths see each edge later than the pin by the arrival below, and the
port budgets are measured from that moment, not from the pin.

.. include:: figures_signoff.rst
   :start-after: .. begin arrival
   :end-before: .. end arrival

.. include:: figures_signoff.rst
   :start-after: .. begin tree
   :end-before: .. end tree

Port budgets
------------

The block was closed against the budgets below, which are the chip's share
of each port path. An input budget is the time from the clock's mean
arrival at the port registers until the data reach the pin, and an output
budget is the time that the chip may take from the pin to its own register,
before the next such edge. Each minimum delay is 0, so the block assumes
that an input changes no earlier than the clock's mean arrival at its port
registers, and that the chip's path from an output pin adds nothing for
hold. The timing models include the clock trees, so against them you time
from the clock pins.

.. include:: figures_signoff.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

Within these budgets, the worst output paths keep this slack:

.. include:: figures_signoff.rst
   :start-after: .. begin ports
   :end-before: .. end ports

``rst_n`` and ``s_axi_aresetn`` have no port budget. The block bounds each to
one core cycle (889 ps) from its pin to its synchronizers, with the hold
check cut, because the removal at the first stage is resolved by the
second.

Flat timing
-----------

Time the four copies flat, from the routed netlist and the SPEF files of the
views, with one instance of module ``ical`` for each channel and the
parasitics read into each (``read_spef -path`` with the instance's name,
once for each copy). Use at least the block's corners (SS at 0.63 V and
100 C, and FF), its uncertainties and its 5% derates, with the wider
derates on the SRAMs, whose view is typical only. The slack of the block
alone is below.

.. include:: figures_signoff.rst
   :start-after: .. begin slack
   :end-before: .. end slack

Hold inside the block keeps only a few picoseconds at FF after the 8 ps
uncertainty. On this kit, flat timing has read hold inside a block a few
picoseconds worse than the block alone, and the block was timed with every
input driven by a ``BUFx4`` and every output loaded with 5 fF. Check the
block's ports and its inner hold paths in your own flat timing rather than
relying on that margin.

Resets
------

``rst_n`` resets the core (``clk``) and ``s_axi_aresetn`` the AXI slave
(``aclk``). Both are asynchronous and active low, and each enters a
synchronizer in its own domain, so the block releases them on its own
clock edges.

At power-up, start both clocks, then hold both resets low for at least two
cycles of their own clock, and release them in either order. The ready
outputs of the AXI slave are undefined until the second ``aclk`` edge with
``s_axi_aresetn`` low, which AXI allows during reset. Software can start
once both domains are out of reset. A ready output can first rise at the
fourth ``aclk`` edge after ``rst_n`` rises or at the fifth after
``s_axi_aresetn`` rises, whichever comes later. The core is out of reset
from the fifth rising ``clk`` edge after ``rst_n`` rises.

A reset of one domain alone leaves the other running:

.. list-table::
   :header-rows: 1

   * - What
     - ``rst_n`` alone
     - ``s_axi_aresetn`` alone
   * - ``ddc_data``
     - keeps flowing through the lanes, which are not reset, with the
       coefficients of the reset state (offset 0, gain 1.0, skew 0)
     - unaffected
   * - ``ddc_valid``
     - low at once, and follows ``adc_valid`` again from the 16th rising
       ``clk`` edge after ``rst_n`` rises
     - unaffected
   * - calibration
     - coefficients, registers, estimator and loop controller return to
       their reset values, so the channel's calibration is lost
     - goes on
   * - statistics SRAMs
     - keep their contents
     - unaffected
   * - AXI accesses
     - one in progress ends with SLVERR, and no new one is accepted until
       the core is out of reset
     - the slave drops its responses at once and accepts nothing until
       its reset ends

The specification's section Clocks, resets and crossings gives every edge.
Note that a core reset in one channel alone resets that channel's
calibration, while the other three keep theirs.

Latency and channel alignment
-----------------------------

The latency from ``adc_data`` to ``ddc_data`` is exactly 11 ``clk`` cycles
in every copy and never changes. The lanes are not reset,
so the four channels' corrected samples are aligned whenever their
``adc_data`` are. ``ddc_valid`` is ``adc_valid`` delayed by the same 11
cycles. To have the four ``ddc_valid`` rise on the same edge after a reset,
release the four ``rst_n`` from one register on ``clk`` and let your flat
timing meet recovery at each copy's synchronizer, so that no copy takes the
release one edge later. The bench measured the latency in every run:

.. include:: figures_signoff.rst
   :start-after: .. begin bench
   :end-before: .. end bench

Modes
-----

The block has two modes. Time each with its hand-off SDC
(``ical_func.sdc`` and ``ical_shift.sdc`` in the views folder, see Views),
which stands alone, rather than with the sources in ``constraints/``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``aclk``
     - Constraints
   * - functional (``func``)
     - 0
     - 1.125 GHz
     - 562.5 MHz, ``clk`` divided by two
     - ``ical_func.sdc``
   * - scan shift (``shift``)
     - 1
     - 200 MHz
     - 200 MHz, edges with ``clk``
     - ``ical_shift.sdc``

In functional mode every ``scan_out`` bit is 0, and no register takes the
``scan_in`` inputs. Tie ``scan_en`` low there.

To shift, hold ``scan_en`` at 1 and clock both ``clk`` and ``aclk`` at 200
MHz with aligned edges. Chains 0 to 14 shift on ``clk`` and chain 15, the
AXI slave's flops, on ``aclk``. Every scan flop inverts, so a chain with an
odd number of flops (parity 1) shifts out the complement of its input. The
port budgets of this mode are in the budget table above. The chains of the
judged layout are below, and ``build/ical_eco1/scan_chains.txt`` (release
1.1: ``build/ical/scan_chains.txt``) lists every flop
of a build in shift order.

.. include:: figures_signoff.rst
   :start-after: .. begin chains
   :end-before: .. end chains

The project's scan check flushed all 16 chains in gate-level simulation of
the routed netlist, among the checks that followed run ``signoff-closure``.
No capture mode is constrained and no test patterns are delivered, so
capture is for the chip's test flow to generate and time.

Software
--------

After reset both loops run with the reset settings, and the calibration
needs no software. To set coefficients by hand, set both freeze bits of
``CONTROL``, wait for ``STATUS.BUSY`` to be 0, write the shadow set (or
copy the active set into it with ``COMMAND.COPY``) and swap it in with
``COMMAND.SWAP``. Freeze the outer loop while the input is a tone at a
multiple of an eighth of the sample rate, because the skews can then run
to their limits. ``WINDOW`` stores no window shorter than 64 rotations at
two estimator slots. There, with ``STEP.SKEW`` at 64, the skew loop held
33 of 36 eight-tone sets of the reference model within one step, and at
the reset ``STEP.SKEW`` of 1 the worst of 16 sets reached 18.6 steps off.
These counts are of a sample, not a bound, and the specification's section
Loop controller gives their conditions. With ``N`` below 15 in
``SCHEDULE``, use a longer window. The registers are in the interface
description.

Figures and their runs
----------------------

The pin table comes from the last floorplan run and names the netlist that
it read. Every other table comes from the report of the sign-off run that
it names. ``make doc-figures RUN=NAME`` writes them again after a whole
sign-off, and the first table names the netlist and layout that the run
read:

.. include:: figures_signoff.rst
   :start-after: .. begin run
   :end-before: .. end run
