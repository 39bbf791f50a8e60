First synthesis counts
======================

These counts come from the first synthesis of the complete RTL, at the slow
corner (SS, LVT, RVT and SLVT) with the functional constraints. Each estimator
size was built by ``make slots SLOTS="2 3 4 5 6 7 8"``, which overrides
``EST_SLOTS`` on the synthesis command line and leaves ``rtl/ical.v`` as it is.
The sums of the inputs are in ``build/ical/synth/inputs.sha256`` (sum of that
file ``8899a5eb992b``). Registers are kept by name, as the sign-off RTL check
needs, which costs about 5% of cells. The four SRAMs are counted as cells of
``u_stats``.

Cells and flops per unit
------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 4 slots
     - Flops, 4 slots
     - Cells, 8 slots
     - Flops, 8 slots
   * - ``u_lanes`` (eight lanes)
     - 35,766
     - 5,744
     - 35,422
     - 5,744
   * - ``u_bank``
     - 2,354
     - 1,018
     - 2,482
     - 1,018
   * - ``u_estimator``
     - 13,755
     - 3,182
     - 27,305
     - 6,038
   * - ``u_stats``
     - 7,673
     - 964
     - 10,052
     - 1,092
   * - ``u_loop``
     - 3,711
     - 543
     - 3,664
     - 543
   * - ``u_registers``
     - 1,990
     - 342
     - 2,085
     - 342
   * - ``u_axi``
     - 231
     - 89
     - 230
     - 89
   * - reset synchronizers (three)
     - 9
     - 6
     - 9
     - 6
   * - top level (tap bus and glue)
     - 2,044
     - 60
     - 1,866
     - 60
   * - Total
     - 67,533
     - 11,948
     - 83,115
     - 14,932

.. list-table:: Totals over the estimator size
   :header-rows: 1

   * - ``EST_SLOTS``
     - Cells
     - ``clk`` flops
     - ``aclk`` flops
     - SLVT share
     - Cell area (um2)
     - Slack by the estimate (ps)
   * - 2
     - 59,475
     - 10,365
     - 93
     - 12.8%
     - 8,509
     - -8
   * - 3
     - 63,426
     - 11,116
     - 93
     - 12.1%
     - 9,090
     - +1
   * - 4
     - 67,533
     - 11,855
     - 93
     - 13.2%
     - 9,672
     - +3
   * - 5
     - 71,800
     - 12,610
     - 93
     - 12.8%
     - 10,263
     - +4
   * - 6
     - 76,198
     - 13,353
     - 93
     - 15.9%
     - 10,903
     - +10
   * - 7
     - 79,809
     - 14,104
     - 93
     - 13.6%
     - 11,456
     - +1
   * - 8
     - 83,115
     - 14,839
     - 93
     - 13.6%
     - 11,955
     - +1

The four SRAMs add 2,752 um2 to every row. The ``clk`` flops include the two
flops of the core reset synchronizer, which stay out of the chains.

Slack
-----

The slack column is the synthesis estimate of the layout, which counts placed
wires, the clock tree and the buffers that layout adds. Synthesis trades any
spare time for area, so every size sits at the clock. The plain timer on the
netlist reads far worse (-328 ps at 4 slots), because it takes wires by fan-out
and leaves wide nets unbuffered. Its worst path ends at the write data of an
SRAM in ``u_stats``, where one AND3x1 drives 13 loads (69 fF, 981 ps of slew).
The lines of both reports are in ``tools/logs.rst``. The first placement will
tell which of the two is nearer. The latest paths are the SRAM write data in
``u_stats`` and the accumulators of ``u_estimator``.

Estimator size
--------------

The eight lanes alone hold 35,800 cells, so no estimator size reaches 50,000
cells. With 2 slots the total is 59,475, the nearest to 50,000, and the
``clk`` flops (10,365) fit the 15 chains of 750. With 3 slots they still fit
(11,116). With 4 slots, the value in the RTL now, the ``clk`` flops are
11,855, which is 605 more than the chains can hold. The recommendation is
``EST_SLOTS = 2``. Reaching 50,000 cells would need about 9,500 fewer cells in
the lanes or the estimator.

Not checked
-----------

The builds at sizes other than 4 were not proved equal to the RTL. The RTL
changed twice during this study (the loop controller, then the estimator and
the statistics memory), and each change moved the totals by about 2,500
cells, so repeat ``make slots`` after any later change.
