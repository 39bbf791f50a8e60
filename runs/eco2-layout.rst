ECO 2 layout
============

Functional ECO 2 is made on release 1.2's routed database (ECO 1's,
``build/ical_eco1/eco.odb``) by ``make eco2`` (``flow/eco2.tcl``). The RTL
change touches the accept states of the AXI slave, and the constraints of
both modes gain the SRAM check derate (run record SRAM check derate). The
stage takes on the patched netlist with the router's netlist update, speeds
up the SRAM's write data paths with faster threshold flavours of their
cells, repairs the new logic and the SRAM inputs under the margins, routes
the changed nets, fills, and writes the DEF, SPEF and GDS. Each run below
took under five minutes on 8 threads.

Goals
-----

The goals in ``signoff/ical_eco2.toml`` were committed before the first
layout run, from two trials on release 1.2's database: the netlist update
with the first form of the patched netlist built 64 cells, took out 33 and
changed the pins of 156 nets, and the faster flavours took 90 cells to
bring 106 SRAM inputs back to 30 ps of setup slack with the derate.

Runs
----

.. list-table:: Open extractor's SPEF, ps
   :header-rows: 1

   * - Run
     - Change
     - Cells in / out
     - Swaps
     - Setup at SS
     - Hold at FF
   * - 1
     - patched netlist from ECO 1's synthesis, every SRAM input net free
       for the repairs
     - 132 / 33
     - 103
     - -52.5
     - +7.4
   * - 2
     - patched netlist from release 1.2's layout netlist, only the SRAM
       input nets under the margins free
     - 18 / 8
     - 103
     - +27.1
     - +7.3
   * - 3
     - slower flavours on the short path into the SRAM input under the
       hold margin
     - 18 / 8
     - 103
     - +27.1
     - +7.3
   * - 4
     - every net of that short path free for the hold repair
     - 20 / 8
     - 103
     - +27.1
     - +9.2

Run 1. The patched netlist was ECO 1's synthesis with the accept-state cones
of ECO 2's synthesis copied in, as ECO 1 had done on release 1.1. Release
1.2's layout holds logic of two syntheses, and the netlist update gave up
proving four nets of the loop controller equal to it (the log lines are
in ``tools/logs.rst``), so it rebuilt 36 of the controller's gates from
the synthesized netlist, which the repairs could not touch. The
worst path, from ``u_loop.position[0]`` to ``u_loop.write_value[10]``, ran
through two of the new inverters and ended at -49.7 ps. The new enable of
the access registers came as an ``INVx1`` driving 26 loads in front of two
held inverters, and the core reset's path to ``u_axi.toggle`` ended at
-14.2 ps of ``aclk``. The hold repair, free on all 248 SRAM input nets,
put 68 buffers on them and still left ``u_stats.u_sram0.u_ram/wd_in[0]``
at +7.4 ps.

Run 2. ``scripts/eco_netlist.py --from-layout`` copies the cones into the
layout's own netlist, so nothing outside them needs a proof: the update
built 18 cells, took out the 8 cells of the old accept-state logic, and
changed 44 nets. Only the nets into SRAM inputs under the margins were left
free. Setup came back to +27.1 ps, the block's worst path in the lanes,
which the ECO does not touch. ``wd_in[0]`` stayed at +7.3 ps, because a
hold buffer on its own net would also slow its setup path (+51.3 ps at SS)
below the 32 ps margin.

Run 3. The hold path into ``wd_in[0]`` runs from
``u_stats.engines[0].addend[0]`` through an ``OR3x1`` and a hold buffer
into the ``AO32x1`` that drives the pin. Both flavour swaps that would slow
it were refused, because each took a setup slack of the cell under the
margin.

Run 4. The nets of the short path into a pin under the hold margin are
freed too, and the hold repair put two buffers on it, where the pin's
setup path does not pass. Hold came to +9.2 ps.

The 103 flavour swaps take 75 cells to LVT and 28 to SLVT, and leave every
pin in place, so their nets are not routed again. The SLVT share of the
layout is 9.88%.

Sign-off
--------

Run ``signoff-record-13`` (``signoff run signoff/ical_eco2.toml --record``
on main's build of run 4) gave SIGNOFF PASS with 30 checks passed, the
lock and ``frozen`` judged, and wrote the ECO's rows of
``runs/signoff.csv``. An earlier whole run on the same layout failed only
its design check, on 15 bench runs, and its record check, which had no
rows yet (runs record ECO 2 testbench).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 363 s
           note: placement: frozen.except allows 8 changes
   PASS  slack        42 of 42 items passed, 351 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... power_mw=46.259 setup_slack_ns=0.027226 hold_slack_ns=0.009201 ...
   SIGNOFF PASS ical_eco2: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Against the targets of the ECO
   :header-rows: 1

   * - Figure
     - Goal or target
     - ECO 2
   * - ``cells_added``
     - at most 100
     - 20 (18 from the netlist update, 2 hold buffers)
   * - ``cells_removed``
     - at most 50
     - 8
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - at most 130
     - 103 flavour swaps
   * - ``nets_rerouted``
     - at most 300
     - 51
   * - Setup at SS, with the SRAM check derate
     - at least +25 ps
     - +27.2 ps
   * - Hold at FF, both modes, with the derate
     - at least +8 ps
     - +9.2 ps
   * - SLVT share
     - at most 35%
     - 9.88%
   * - Power on the workload at TT
     - within 0.5 mW of 46.26 mW
     - 46.26 mW

The project's checks passed on the ECO's DEF (``make eco2-checks``): slices,
floorplan and chains, 16 chains flushed, the four-state run, the Vt share,
the resets, the except list, and the proof of the final netlist against
the ECO's RTL in 20 s.

Not run
-------

- The stage was not rerun at another thread count.
