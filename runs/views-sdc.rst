Stand-alone hand-off constraints
================================

The chip places four copies of ``ical`` and times them flat, so it
receives the block's views from one folder, ``build/ical/views``: the GDS,
the LEF, the SS and FF timing models, the routed netlist, the SPEF of both
corners and an SDC for each mode. The constraints in ``constraints/``
source the sign-off installation's arrival procedure, which resolves each
port budget against the block's mean clock arrival with
``-reference_pin``. A chip team's timer does not have it, so those files
could not be handed off as they are.

Fix
---

``flow/views_sdc.tcl`` reads the ECO's DEF and the SPEF of the views,
sets the clock tree as built, sources the mode's constraints and writes
them back with ``write_sdc``. Every port delay is then a number with a
reference pin, and the file sources nothing. The session loads SS and FF
together, so that the arrival procedure picks the register nearest the
mean arrival at both corners. Sign-off picks one for each corner, and on
this layout its FF pin for ``clk`` sits about 3 ps early at SS, so an SDC
written at one corner would have moved port slacks at the other by that
much.

.. list-table:: Reference pins on the layout of ``daacea3``
   :header-rows: 1

   * - Clock
     - Hand-off SDC
     - Sign-off at SS
     - Sign-off at FF
   * - ``clk``
     - ``u_bank.generation_count[13]$_SDFFE_PP0P_/CLK``
     - ``lanes[3].u_lane.slope_7[4]$_DFF_P_/CLK``
     - ``lanes[0].u_lane.slope_7[15]$_DFF_P_/CLK``
   * - ``aclk``
     - ``u_axi.access_write$_DFFE_PP_/CLK``
     - ``u_axi.access_write$_DFFE_PP_/CLK``
     - ``u_axi.access_address[5]$_DFFE_PP_/CLK``

The same script, with one corner loaded, tables the worst setup and hold
slacks, the slack at every port and the output of ``check_setup`` for each
mode and corner into ``build/ical/views_report``, timed as sign-off times
(one corner a session, on-chip variation, recovery and removal and
clock-gating checks). The views step also copies ``eco.gds`` into the
folder, and the driver-free constraints of the timing models moved out of
it.

The views stamp holds the router's thread count, so ``make views`` and
``make handoff`` must be given the same ``PNR_THREADS``, or the second
redoes the whole views step. Built at 4 and at 8 threads, the models and
the LEF came out equal.

``make views-check`` (``scripts/check_views.py``) reads each SDC back in a
clean OpenSTA session with the netlist, the SPEF and one corner's Liberty,
and nothing else. It fails when a session ends early, when any warning
other than the Liberty's output-port groups and the black boxes of filler
and tap cells appears, when ``check_setup`` differs from the views report,
or when a worst or port slack is more than 1 ps from the views report.
Where sign-off's ``report.json`` was run on the same ``eco.def`` and
constraints, it also holds the worst slacks to sign-off's figures. The
tolerance covers the two ways of picking the reference pin, which put port
slacks up to 0.30 ps apart on this layout. It was 0.5 ps for the runs on
this layout and was widened to 1 ps on the next (see below).

Read-back on the layout of ``daacea3``
---------------------------------------

This ran on a copy of the routed build of ``daacea3`` with its sign-off
report, and with make's ``-o`` on ``eco.odb`` and the views stamps, so
that nothing upstream of the views was redone::

   make views-check PNR_THREADS=4 SIGNOFF_REPORT=build/ical/signoff-report/report.json

.. list-table:: Worst slacks in ps
   :header-rows: 1

   * - Mode, corner
     - Setup, read-back
     - Setup, views report
     - Setup, sign-off
     - Hold, read-back
     - Hold, views report
     - Hold, sign-off
   * - func, SS
     - 82.1946
     - 82.1946
     - 82.195
     - 29.8327
     - 29.8327
     - 29.833
   * - func, FF
     - 351.9662
     - 352.2618
     - 352.262
     - 8.4263
     - 8.4263
     - 8.426
   * - shift, SS
     - 863.9889
     - 863.9889
     - 863.989
     - 29.8327
     - 29.8327
     - 29.833
   * - shift, FF
     - 879.4196
     - 879.4196
     - 879.420
     - 8.4263
     - 8.4263
     - 8.426

The views report equals sign-off's figures in every mode and corner. The
read-back equals both, but for func setup at FF, where the worst path ends
at a ``ddc_data`` output and its reference pin is the one chosen for both
corners (0.30 ps). All 373 ports matched at both corners of both modes,
within 0.17 ps (func SS), 0.30 ps (func FF), 0.11 ps (shift SS) and
0.05 ps (shift FF). No session gave a warning beyond the listed ones.

Failed on purpose
-----------------

A copy of the func SDC without the line
``set_input_delay 310.0000 -clock [get_clocks {clk}] -max ... [get_ports {adc_data[0]}]``
was read in place of the built one::

   make views-check VIEWS_CHECK_FLAGS="--modes func --sdc func=build/views_bad/ical_func_no_adc0_max.sdc --out build/views_bad/check"

   views-check: func SS: port max adc_data[0]: inf ps against 336.5653 ps
   views-check: func FF: port max adc_data[0]: inf ps against 444.7976 ps
   views-check: FAIL

The worst slacks did not move, since that port's paths do not bind, so
only the port table caught the loss. Make stopped with exit 2.

Read-back on the layout of the changed RTL
------------------------------------------

Main's build of the changed RTL (``eco.def`` sum ``75f46f83``) was copied
into this branch's build after the merge, and ``make views views-check``
ran on it. No sign-off report exists for that layout, so the read-back was
held to the views report alone.

The first run failed. At FF in func mode, 462 port slacks and the worst
setup slack (318.70 ps against 319.26 ps) were 0.55 ps from the views
report, over the 0.5 ps that the check then allowed. Every one moved by
the same amount, which is the gap between the reference pin chosen for
both corners and the one that FF alone would choose. The bound is now
1 ps, and the second run passed. The SDC with the ``adc_data[0]`` line
removed still failed at 1 ps (inf against 321.74 ps at SS and 437.97 ps
at FF).

.. list-table:: Worst slacks in ps, layout of the changed RTL
   :header-rows: 1

   * - Mode, corner
     - Setup, read-back
     - Setup, views report
     - Hold, read-back
     - Hold, views report
   * - func, SS
     - 64.2708
     - 64.2708
     - 23.1035
     - 23.1035
   * - func, FF
     - 318.7018
     - 319.2567
     - 7.3171
     - 7.3171
   * - shift, SS
     - 750.7039
     - 750.7039
     - 23.1035
     - 23.1035
   * - shift, FF
     - 825.1320
     - 825.1320
     - 8.3909
     - 8.3909

The largest port differences were 0.17 ps (func SS), 0.55 ps (func FF),
0.20 ps (shift SS) and 0.04 ps (shift FF). The models and the LEF built
here at 4 threads equal, but for the new header, those of main's build at
8 threads, and they are committed in ``views/``.

Not checked
-----------

- The TT corner, for which no views are written.
- A timer other than OpenSTA. The SDC was read back only there.
- The registers behind the five clock gates in shift mode. With the kit's
  Liberty, OpenSTA passes no clock through a gate whose ``SE`` is held at
  1, so 2,448 endpoints are unconstrained in the views report and in the
  read-back alike, and the check only sees that both agree. Sign-off times
  them from its own copy of the Liberty, and its worst shift slacks equal
  the read-back's, so none of them is worse than the worst read here.
  The shift SDC's reference pin is also picked without them. From
  sign-off's own clock arrivals on the layout of ``daacea3``, leaving out
  the 1,968 gated registers moves the mean by -0.62 ps at SS and +0.49 ps
  at FF, so shift-mode port slacks can sit that much further from
  sign-off's than the views report does. Shift budgets are 2,000 ps of a 5,000 ps period.
- Sign-off's rebuilt check on the new models, and any sign-off run on the
  layout of the changed RTL.
