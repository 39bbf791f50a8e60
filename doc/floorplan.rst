Floorplan
---------

``ical`` is an L-shaped macro. Its bounding box is 1.3 times as wide as it is
high, and the south-west quarter is cut out as a notch, where the converter's
retimer sits. The samples enter through the two inner edges of the notch, the
corrected samples leave through the east edge, and AXI and scan come in from
the north. The eight correction lanes fill the east half, the SRAMs and the
control logic the north-west quarter.

Coordinates are in um from the south-west corner of the bounding box. The
layout scripts in ``flow/`` derive every size below from the netlist and from
``flow/settings.tcl``, and print the derivation when they run.

Outline
~~~~~~~

The block is sized so that the standard cells and the four SRAMs of the
synthesized netlist fill 54% of the core, where the core is the L inset by a
margin of 2.16 um (eight rows) from every edge, the notch's edges included.
With a box of width ``aH`` and height ``H``, a notch of a quarter of the box
and a margin ``m``, the core has the area ``(3a/4) H^2 - 2m (a + 1) H + 4m^2``,
which gives ``H``. The height is then rounded to four rows and the width to
eight sites.

.. list-table:: Sizes from the netlist of 65,011 cells
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, before scan
     - 9,321.6 um2
   * - four ``fakeram_256x64`` (16.72 x 42.00 um each)
     - 2,809.0 um2
   * - core L needed at 54%
     - 22,464.0 um2
   * - bounding box
     - 203.472 x 156.600 um
   * - notch
     - 101.736 x 78.300 um
   * - outline L
     - 23,897.8 um2
   * - core L
     - 22,360.9 um2
   * - utilization of the core L at the floorplan
     - 54.25%

The die is the L polygon itself. The notch has no rows, and it carries a
placement blockage and a routing obstruction on every metal layer. The
obstruction stops 0.1 um short of the notch's edges, so that the pins on
those edges keep their spacing.

Quarters
~~~~~~~~

The quarters meet at the core's inner corner, (103.896, 80.460).

.. list-table:: Quarters of the core, utilization after placement
   :header-rows: 1

   * - Quarter
     - Extent
     - Contents
     - Area
     - Utilization
   * - north-west
     - 2.16 to 103.896, 80.46 to 154.44
     - AXI strip, SRAM row, statistics controller, coefficient bank, loop
       controller, first stages of lanes 4 to 7
     - 7,526 um2
     - 62.7%
   * - north-east
     - 103.896 to 201.312, 80.46 to 154.44
     - lanes 4 to 7, estimator band
     - 7,207 um2
     - 61.7%
   * - south-east
     - 103.896 to 201.312, 2.16 to 80.46
     - lanes 0 to 3
     - 7,628 um2
     - 58.8%

The utilization after placement counts cells, taps, SRAMs, the scan flops
(which are larger than the plain flops they replace) and the buffers of
placement repair, by where each cell's centre lies.

North-west quarter
~~~~~~~~~~~~~~~~~~

The AXI slave and the register block are meant for a strip of 8.64 um along
the north edge. Below it, the four SRAMs stand in one row, their west edge on
the core's west edge, so that no short row is left beside them without a tap.
Every macro pin of ``fakeram_256x64`` is on its west edge (M4). The first SRAM
of each pair is mirrored (MY), so that the two SRAMs of a pair face each other
across a channel of 10 um that holds that pair's half of the statistics
controller. The two pairs stand back to back, 4.32 um apart, which is the
width of both halos, so no row is left between them.

.. list-table:: SRAM row
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner
   * - ``u_stats.u_sram0.u_ram``
     - MY
     - (2.160, 103.680)
   * - ``u_stats.u_sram1.u_ram``
     - R0
     - (28.890, 103.680)
   * - ``u_stats.u_sram2.u_ram``
     - MY
     - (49.950, 103.680)
   * - ``u_stats.u_sram3.u_ram``
     - R0
     - (76.680, 103.680)

Each SRAM has a halo of 2.16 um in which no row is made. The SRAMs are fixed
and lie on the placement grid. The strip of 21.06 um between the SRAM row's
halo and the notch holds the coefficient bank and the loop controller, and at
its east end the corner pieces of lanes 4 to 7.

Lane slices
~~~~~~~~~~~

Each lane owns a slice, which its data cross from west to east. Lanes 0 to 3
are bands of the south-east quarter, lane 0 at the bottom, and enter through
the notch's east edge. Lanes 4 to 7 enter through the notch's north edge next
to the corner. Their slices are L-shaped and nest around the corner, lane 4
innermost: a piece in the north-west quarter's south-east corner, 5.4 um wide
for each lane, runs north and then east to the quarter's edge, and the lane
goes on as a band across the north-east quarter. Above lane 7, a band of 9.18 um
along the north edge is left for the estimator, whose west end meets the
statistics controller.

.. list-table:: Slices, in flow order (x0, y0, x1, y1)
   :header-rows: 1

   * - Lane
     - Boxes
   * - 0
     - 103.896, 2.16, 201.312, 21.87
   * - 1
     - 103.896, 21.87, 201.312, 41.31
   * - 2
     - 103.896, 41.31, 201.312, 61.02
   * - 3
     - 103.896, 61.02, 201.312, 80.46
   * - 4
     - 98.496, 80.46, 103.896, 85.59, then 103.896, 80.46, 201.312, 96.66
   * - 5
     - 93.096, 80.46, 98.496, 85.59 (north), 93.096, 85.59, 103.896, 90.72,
       then 103.896, 96.66, 201.312, 112.86
   * - 6
     - 87.696, 80.46, 93.096, 90.72 (north), 87.696, 90.72, 103.896, 95.85,
       then 103.896, 112.86, 201.312, 129.06
   * - 7
     - 82.296, 80.46, 87.696, 95.85 (north), 82.296, 95.85, 103.896, 100.98,
       then 103.896, 129.06, 201.312, 145.26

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

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - notch, east edge
     - ``adc_data`` slots 0 to 3
     - spread over the height of the slot's lane slice
   * - notch, east edge
     - ``clk``, ``rst_n``, ``adc_valid``, ``adc_ph0``
     - the 2.4 um next to the notch's inner corner
   * - notch, north edge
     - ``adc_data`` slots 4 to 7
     - over the width of the slot's corner piece, slot 4 nearest the corner
   * - east
     - ``ddc_data`` slot ``s``
     - over the height of lane ``s``'s band
   * - east
     - ``ddc_valid``
     - at the foot of the estimator band
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - the west part of the north-west quarter's edge
   * - north
     - ``aclk``, ``s_axi_*``
     - the rest of the north-west quarter's edge, over the AXI strip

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
simulation. Each ``scan_out`` bit is the AND of its chain's last QN with
``scan_en``, so it stays at 0 in functional mode. The AND gate is placed at
its ``scan_out`` pin, and the placement's repairs buffer the wire from the
chain's last flop to it. No chain ends on a flop fed straight from a flop of
the other clock. The chains hold at most 11,250 ``clk`` flops. Flops beyond
that are left out of scan with SI tied to D, and the floorplan check fails on
them.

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
