Sign-off after the second review
================================

Run ``signoff-review2`` is a whole ``make signoff SIGNOFF_FLAGS=--record``
on the layout of commit ``3c873db``. It carries the RTL of the second
review (retimed resets, ready outputs from registers, sub-ADC 0 as the gain
reference, see ``runs/rtl-reset-gain.rst``) and the flow of
``runs/fixes-scan-route.rst`` (scan output gates at their pins, routing
above M1, a last slew repair in the ECO). Every stage was rebuilt from
synthesis. The command ended::

   SIGNOFF PASS ical: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the run's figures to
``runs/signoff.csv`` instead of comparing them. ``antenna`` has nothing to
judge in this kit's deck, and ``frozen``, ``rebuilt``, ``levels`` and
``faults`` have no entries in the configuration. The project's own checks
then passed on the ECO's DEF: slices, floorplan with the chains, the scan
flush of all 16 chains, the four-state simulation from edge 8, the Vt
share and the reset fan-out check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-eco``
     - ``signoff-review2``
   * - Setup slack, SS func
     - +88.0 ps
     - +77.2 ps
   * - Hold slack, FF / SS
     - +8.8 / +26.3 ps
     - +8.0 / +24.9 ps
   * - Worst slew at SS, either mode
     - 0.359 ns (3 pins over)
     - 0.287 ns (none over)
   * - DRC markers beyond the stock ones
     - 2
     - 0
   * - IR drop, VDD / VSS
     - 0.95 / 0.74%
     - 0.81 / 0.68%
   * - Power on the workload at TT
     - 50.6 mW
     - 50.3 mW
   * - Cells, synthesized / placed
     - 58,260 / 69,929
     - 57,799 / 70,335
   * - SLVT share of the ECO's cells
     - 20.9%
     - 19.2%
   * - Coverage, lines / branches
     - 98.0 / 96.6%
     - 98.6 / 97.9%
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - Checks passed
     - 26
     - 28

Some lines of the report::

   PASS  electrical   13 of 13 items passed
         slew/func/SS | 0 pins over; worst lanes[5].u_lane.y_4[19]$_DFF_P_/SE 0.2867 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
         setup/func/SS | 0.077162 ns (at least 0), lanes[1].u_lane.skew_product_low_8[26]$_DFF_P_/QN to lanes[1].u_lane.full_9[47]$_DFF_P_/D
   PASS  crossings    3 of 3 items passed
         reset/rst_n | 4 crossings
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD | 0.81486 % (at most 3), 5.7 mV at u_stats._5170_ (25.839, 103.41)

What was left out or only estimated
-----------------------------------

The equivalence of the final netlist with the RTL proved 8,941 of 10,465
registers' next states. The other 1,524, in the statistics engines' write
data and the SRAM inputs, rest on 20,000 random cycles, as the command's
note says. The equivalence with the synthesized netlist was proved in
full. The DRC deck ran on 64 of the die's 320 windows. Timing and power of
paths through the SRAMs rest on their typical-only view.

The coverage report names the slave's branch that answers a write with
SLVERR when its handshake meets the core reset (``rtl/ical_axi_slave.v``
lines 119 to 122) as never reached, and a mutant that disables the same
branch for a read survived an earlier run of the mutants. The bars pass,
but the outcome is not checked there.

Rerun with the handshake sweep
------------------------------

The ``resets`` run now sweeps the fall of ``rst_n`` over 16 offsets around
a write and a read handshake and requires each outcome to be seen,
including a ready output that is high when the core reset arrives (six
offsets each, answered with SLVERR). On a copy of the RTL in which those
branches return to idle without an answer, the run failed with 15 errors.
Run ``signoff-review2b`` is the whole ``make signoff SIGNOFF_FLAGS=--record``
again at commit ``f8cbefb``, on the same layout, since no input of the
layout changed. It ended SIGNOFF PASS with 28 checks, the project's checks
passed again, and the recorded figures are unchanged. Only the testbench
figures moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-review2``
     - ``signoff-review2b``
   * - Coverage, lines / branches
     - 98.6 / 97.9%
     - 99.0 / 98.2%
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 18 of 20
