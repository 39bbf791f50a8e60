SRAM check derate
=================

The statistics SRAM has a typical view only. Releases 1.1 and 1.2 derate
its delays by 50% late and 30% early in both modes
(``set_timing_derate -cell_delay`` on ``fakeram_256x64``), but a delay
derate does not reach the setup and hold checks at its inputs, which kept
their typical 50 ps at SS and FF. ECO 2 adds
``constraints/ical_sram_checks.sdc``, which both modes of the ECO read
after their own file:

.. code-block:: tcl

   set_timing_derate -late -cell_check 1.50 [get_lib_cells */fakeram_256x64]
   set_timing_derate -early -cell_check 1.30 [get_lib_cells */fakeram_256x64]

The late factor lengthens every setup time and the early one every hold
time, each in its pessimistic direction.

Paths before and after
----------------------

``make sram-checks`` times release 1.2's routed layout (``make eco1``, its
DEF and the open extractor's SPEF) in the func mode, one corner a session,
with and without the new file (``scripts/sram_checks.tcl``). The worst
setup path at SS, into ``u_stats.u_sram1.u_ram/wd_in[14]``, is the same
path in both runs. The lines that differ are given from each, marked
without and with:

.. code-block:: text

   0.6  961.8 v u_stats.u_sram1.u_ram/wd_in[14] (fakeram_256x64)
   4.4 1063.0 ^ u_stats.u_sram1.u_ram/clk (fakeram_256x64)
 -27.0 1036.0   clock uncertainty
   9.3 1045.3   clock reconvergence pessimism
 -50.0  995.3   library setup time                 without
 -75.0  970.3   library setup time                 with
        33.5    slack (MET)                        without
         8.5    slack (MET)                        with

The worst hold path at FF, into ``u_stats.u_sram0.u_ram/wd_in[0]``, in the
same way:

.. code-block:: text

   1.9  196.8 ^ u_stats.u_sram0.u_ram/wd_in[0] (fakeram_256x64)
   3.8  129.0 ^ u_stats.u_sram0.u_ram/clk (fakeram_256x64)
   8.0  137.0   clock uncertainty
 -12.6  124.5   clock reconvergence pessimism
  50.0  174.5   library hold time                  without
  65.0  189.5   library hold time                  with
        22.3    slack (MET)                        without
         7.3    slack (MET)                        with

Worst SRAM input slack
----------------------

.. list-table:: func mode, ps, open extractor's SPEF
   :header-rows: 1

   * - Layout
     - Setup at SS without
     - with
     - Hold at FF without
     - with
   * - Release 1.1 (``build/ical``)
     - +33.5
     - +8.5
     - +22.3
     - +7.3
   * - Release 1.2 (``build/ical_eco1``)
     - +33.5
     - +8.5
     - +22.3
     - +7.3
   * - ECO 2 (``build/ical_eco2``)
     - +57.3
     - +32.3
     - +24.2
     - +9.2

ECO 1 did not touch the statistics memory, so releases 1.1 and 1.2 read
alike. Under the corrected constraints both still meet every SRAM check,
but 86 SRAM inputs of release 1.2 lie under the 25 ps of setup that the
block keeps for the chip at SS, and one under the 8 ps of hold at FF. The
setup paths are the read-modify-write adders into ``wd_in``, several of
which end on a hold buffer that the original repair put in front of the
50 ps hold time.

Not measured
------------

The shift mode is left out of ``make sram-checks``: there ``scan_en`` holds
each SRAM's clock gate open, and the open timer passes no clock edge
through a gate held open by case analysis, so it times no SRAM input
(``sram_checks: no timed max path into the SRAM inputs``). Sign-off times
the shift mode, whose clocks run at 200 MHz. The figures above are of the
open extractor's SPEF; sign-off extracts its own, and its slacks of ECO 2
stand in the record of the ECO's layout.
