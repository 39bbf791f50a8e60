Floorplan
---------

``ical`` is an L-shaped macro. Its bounding box is 1.3 times as wide as it is
high, and the south-west quarter is cut out as a notch, where the converter's
retimer sits. The samples enter through the two inner edges of the notch, the
corrected samples leave through the east edge, and AXI and scan come in from
the north. The eight correction lanes fill the east half, the SRAMs and the
control logic the north-west quarter.

.. figure:: floorplan.png
   :width: 100%

   Cells of the routed layout that run ``signoff-closure`` judged (the ECO
   stage's DEF of the flow at commit ``982d0c6``, whose sum is printed under
   the legend and in the first table of the sign-off figures), coloured by
   lane or unit, with the lane slices and the path of each lane's data from
   its pins to the east edge. The corner where lanes 4 to 7 turn is
   enlarged on the right. ``make floorplan-picture`` draws it again from
   the current build.

Coordinates are in um from the south-west corner of the bounding box. The
floorplan stage (``flow/floorplan.tcl``) derives every size below from the
netlist and from ``flow/settings.tcl``, prints the derivation, and writes the
tables of this description each time it runs. The tables therefore always
show the netlist of the last floorplan run, named by the first 12 digits of
its SHA-256 sum. The sign-off figures name their own run, and the netlist
that run read, in their first table.

Outline
~~~~~~~

The outline was sized once, at the RTL freeze, so that the standard cells and
the four SRAMs of the frozen netlist filled 54% of the core. The core is the
L inset by a margin of 2.16 um (eight rows) from every edge, the notch's edges
included. With a box of width ``aH`` and height ``H``, a notch of a quarter of
the box and a margin ``m``, the core has the area
``(3a/4) H^2 - 2m (a + 1) H + 4m^2``, which gives ``H``. The height was then
rounded to four rows and the width to eight sites. The box that this gave,
196.56 x 151.2 um, is now fixed in ``flow/settings.tcl`` (``::floorplan(box)``)
and bounded by the sign-off goal on the die area, so a later netlist keeps
the outline and only the utilization moves. The stage still prints the
height that the 54% target would give for the netlist at hand.

.. include:: floorplan_tables.rst
   :start-after: .. begin sizes
   :end-before: .. end sizes

The die is the L polygon itself. The notch has no rows, and it carries a
placement blockage and a routing obstruction on every metal layer. The
obstruction stops 0.1 um short of the notch's edges, so that the pins on
those edges keep their spacing.

Sign-off measures the area against the bounding boxes of the die and of the
core, which include the notch, so its utilization reads lower than that of
the core L. The table below gives both for the layout after the ECO, with
the scan flops, the clock trees and the repair buffers.

.. include:: figures_signoff.rst
   :start-after: .. begin size
   :end-before: .. end size

Quarters
~~~~~~~~

The quarters meet at the core's inner corner. The south-east quarter holds
lanes 0 to 3, the north-east quarter lanes 4 to 7 and the estimator band,
and the north-west quarter the AXI strip, the SRAM row, the statistics
controller, the coefficient bank, the loop controller and the corner pieces
of lanes 4 to 7.

.. include:: floorplan_tables.rst
   :start-after: .. begin quarters
   :end-before: .. end quarters

The regions below are those that the floorplan sets aside. Only the SRAMs
and the lane registers are fixed in them. The placer moves the rest of the
logic where its connections pull it. In the picture, the estimator spreads
between the lane registers of the north-east quarter, and the statistics
controller fills the channels between the SRAMs and the AXI strip.

.. include:: floorplan_tables.rst
   :start-after: .. begin regions
   :end-before: .. end regions

North-west quarter
~~~~~~~~~~~~~~~~~~

The AXI slave and the register block are meant for the strip along the north
edge. Below it, the four SRAMs stand in one row, their west edge on the
core's west edge, so that no short row is left beside them without a tap.
Every macro pin of ``fakeram_256x64`` is on its west edge (M4). The first SRAM
of each pair is mirrored (MY), so that the two SRAMs of a pair face each other
across a channel that holds that pair's half of the statistics controller.
The two pairs stand back to back, 4.32 um apart, which is the width of both
halos, so no row is left between them.

.. include:: floorplan_tables.rst
   :start-after: .. begin srams
   :end-before: .. end srams

Each SRAM has a halo of 2.16 um in which no row is made. The SRAMs are fixed,
and the placer moves each by less than a track so that its pins lie on the M4
tracks, which is why their corners stand 0.024 um above the row grid. The
strip between the SRAM row's halo and the notch holds the coefficient bank
and the loop controller, and at its east end the corner pieces of lanes 4
to 7.

Lane slices
~~~~~~~~~~~

Each lane owns a slice, which its data cross from west to east. Lanes 0 to 3
are bands of the south-east quarter, lane 0 at the bottom, and enter through
the notch's east edge. Lanes 4 to 7 enter through the notch's north edge next
to the corner. Their slices are L-shaped and nest around the corner, lane 4
innermost. A piece in the north-west quarter's south-east corner, 5.4 um wide
for each lane, runs north and then east to the quarter's edge, and the lane
goes on as a band across the north-east quarter. Above lane 7, a band along
the north edge is left for the estimator, whose west end meets the statistics
controller.

.. include:: floorplan_tables.rst
   :start-after: .. begin slices
   :end-before: .. end slices

The lane registers are placed by script before global placement and then
fixed. Each stage's registers fill columns across the slice, with the buses
of a stage interleaved bit by bit, and the stages follow each other along
the flow from the input register (edge 0) at the entry to the output
register (edge 11) at the east edge. The slice is divided so that the
room between two stages is in proportion to the area of the logic ahead of
the later one, as traced in the netlist. One fence (placement region) for
each slice covers exactly its register columns and holds that lane's
registers. The fence leaves the lane's logic, the clock tree and the repair
buffers free to sit between the columns, because the placer keeps every cell
that is not a member out of a fence.

Pins
~~~~

Pins are 0.192 um long on M4 on the vertical edges and on M5 on the
horizontal edges, on the routing tracks. No signal pin or wire is above M7.
The converter's pins stand 0.2 um inside the L, because the router takes a
pin that touches the notch's edge for a short to the area outside the die.
Each bus slot is spread over the height or width of its lane's slice, and
the down-converter's slot ``s`` leaves over the height of lane ``s``'s band.

.. include:: floorplan_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Power grid
~~~~~~~~~~

The block's grid ends on M7, whose straps are its supply pins. M8 and M9
carry the chip's grid and are left free.

.. list-table:: Supply rails and straps (pitch for one net, VDD and VSS alternate)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
   * - M1, M2
     - horizontal, on the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical, block pins
     - 0.544 um
     - 10.8 um

The vias between M6 and M7 have a cut pitch of 0.08 um, since the default
cuts stand 34 nm apart and the rule deck wants 45 nm. The SRAMs' supply pins
are M4 rails across each macro. The M5 straps run over the SRAMs, which
obstruct M1 to M4 only, and a macro grid joins the M4 rails to them.

Power feed
~~~~~~~~~~

For the static IR drop, the chip's grid is taken to cross the block with M8
straps at a pitch of 21.6 um for each net, so that each M7 strap is fed every
21.6 um along its length, at the crossings with the chip's straps of its net.
The chip's VDD straps are assumed at y = 5.4 + 21.6k um and its VSS straps
half a pitch higher, at y = 16.2 + 21.6k um.

.. list-table:: Assumed chip straps over the block
   :header-rows: 1

   * - Net
     - Layer
     - Pitch
     - First strap
   * - ``VDD``
     - M8, horizontal
     - 21.6 um
     - y = 5.4 um
   * - ``VSS``
     - M8, horizontal
     - 21.6 um
     - y = 16.2 um

``scripts/feed_points.py`` reads the M7 straps from the final DEF and writes
each crossing as a feed point under ``[power]`` in ``signoff/ical.toml``. Run
it again whenever the grid or the outline changes::

    python3 scripts/feed_points.py build/ical/final.def --toml signoff/ical.toml

The drop that sign-off computes with these points held ideal is in the
integration notes, section Power.

Scan
~~~~

After the floorplan, every ``DFFHQNx1``, ``x2`` and ``x3`` becomes the
``SDFHx1``, ``x2`` or ``x3`` of the same threshold flavour, with SE on
``scan_en``. Flops with an asynchronous reset, such as the two reset
synchronizers', have no scan twin and stay as they are. After the first global
placement, the flops of each clock are ordered along a serpentine of
horizontal bands 5.4 um high and cut into chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 14
     - ``clk``
     - at most 750 each
   * - 15
     - ``aclk``
     - the AXI slave's flops

``SDFHx1`` has only QN, so each flop inverts the shifted bit. A chain of
``n`` flops inverts ``n`` times, and ``scan_out`` is the complement of the
bit that entered when ``n`` is odd. ``build/ical/scan_chains.txt`` lists each
chain's flops from ``scan_in`` to ``scan_out`` with that parity, for the shift
simulation. The lengths and parities of the judged layout are in the
integration notes, section Scan. Each ``scan_out`` bit is the AND of its
chain's last QN with ``scan_en``, so it stays at 0 in functional mode. The
AND gate is placed at its ``scan_out`` pin, and the placement's repairs
buffer the wire from the chain's last flop to it. No chain ends on a flop
fed straight from a flop of the other clock. The chains hold at most 11,250
``clk`` flops. Flops beyond that are left out of scan with SI tied to D, and
the floorplan check fails on them.

Checks
~~~~~~

``scripts/check_floorplan.py`` reads a DEF with ``flow/settings.tcl`` and
fails when the core's utilization at the floorplan is more than 1 point from
54% (or over 70% once placed), a cell or pin lies in the notch, a pin is on
another edge than its group's, the SRAMs west to east are not MY, R0, MY, R0,
a pin or wire is above M7, or, once placed, there are not 16 chains from
``scan_in`` to ``scan_out``, one is over 750 flops, mixes the clocks, lacks
its AND with ``scan_en`` or ends on a synchronizer's first stage.
``scripts/check_slices.py`` fails when a lane register lies outside its
slice, or a stage of a lane reaches more than 0.5 um along the flow past the
start of the next.
