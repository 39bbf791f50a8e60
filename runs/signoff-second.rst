Second whole sign-off
=====================

The layout was rebuilt from commit ``ba920c7`` with every switching input
buffered after the scan stitch, the SRAMs placed on the M4 tracks, the
notch pins 0.2 um inside the L and the back-end repairs keeping a 15% slew
margin, and the IR feed points were written from its routed DEF. The
verdict was SIGNOFF FAIL with 25 checks passed. Functional timing met at
every corner, and the misses left were a few slews on the ``scan_en``
tree, ports that the repairs had left or made unbuffered, two shift-mode
hold ends, one mutant short of the bar, and the record, which needs a run
with ``--record``.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``signoff-first``
     - ``signoff-second``
   * - Setup slack, func, SS
     - +101 ps
     - +93 ps
   * - Hold slack, func, SS / FF
     - -52.6 / -37.7 ps
     - +24.8 / +5.3 ps
   * - Hold slack, shift, SS
     - -52.6 ps
     - -40.7 ps (2 ends)
   * - Slew misses, SS
     - 28 pins
     - 11 pins
   * - Ports without a buffer
     - 93
     - 24
   * - DRC markers beyond the stock ones
     - 1
     - 0
   * - IR drop, VDD / VSS
     - 0.57% / not run
     - 0.91% / 0.72%
   * - Checks passed
     - 19
     - 25

::

   FAIL  slack  hold/shift/SS: -0.040738 ns, scan_in[14] to
                u_stats.engines[2].block_count[3][13]$_SDFFE_PP0P_/SI; 2 of 21209 endpoints miss
   FAIL  electrical  slew/func/SS: 11 pins over; worst load_slew27060/A 0.4325 ns
                port_buffers: 24 ports meet logic with no buffer or pad between:
                rst_n, s_axi_aresetn, s_axi_arready, s_axi_awready, s_axi_bvalid and 19 more
   FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught

The remaining slews are on the ``scan_en`` net that feeds the 16 output
gates of the chains along the north edge, a long wire that the repairs
judged on estimated parasitics. The unbuffered ports are the outputs that
gates drive (the ready and valid outputs, gated by reset) and the two
reset inputs, whose buffers the later repairs had split off again. Both go
to the ECO stage, which extracts the routed wires, repairs slews, setup and
hold, and then gives every port a buffer of its own, after the repairs so
that nothing splits the nets again. The shift hold ends are the scan
inputs into the first flop of two chains, which the same hold repair takes.

The project's checks after the run were made on the ECO's DEF, which did
not exist yet, so they failed for a missing file. The four-state
simulation and the Vt check passed (SLVT 18.75% of the placed cells).
