Hand-off views
==============

The LEF and the SS and FF timing models are now committed in ``views/``,
and the sign-off's rebuilt check compares them with the ones that
``make views`` has just built. Reading the committed files for that showed
two faults in the views.

The abstract blocked every layer of the kit over the whole block, M8, M9
and the pad layer included, although the block draws nothing above M7 and
the chip's grid must cross it there. The abstract step now drops those
obstructions, and it stops if a pin lies on one of those layers. On a copy
that listed M4, a pin layer, it stopped as it should.

The timing models had been written with no wire parasitics. The router
times its own extraction only once the SPEF is written and read back, and
the views step wrote the SPEF after the models. With the SPEF read back,
the router's session read -52.9 ps of setup at SS where sign-off reads
+82.2 ps. Its extraction gives a median net capacitance 15% above that of
the open extractor that sign-off runs, on the same DEF and rules file
(98.6 pF against 90.7 pF in total), with resistances within 2%. The timing
views are therefore written by the open timer from the ECO's DEF, with the
platform's via resistances (``tools/README.rst`` says which tool runs which
step).

.. list-table::
   :header-rows: 1

   * - Figure
     - Views without wires
     - Views on sign-off's extractor
     - Sign-off
   * - Setup slack at SS, in the views' session
     - +70.7 ps
     - +82.2 ps
     - +82.2 ps
   * - Hold slack at FF, in the views' session
     - -0.3 ps
     - +8.4 ps
     - +8.4 ps
   * - ``clk`` to ``ddc_data[0]`` at the smallest load, SS / FF
     - 198 / 112 ps
     - 317 / 179 ps
     -

Two builds of the views gave identical files. The ECO stage's last report
now reads the router's own extraction (-53.3 ps) and stays more pessimistic
than sign-off.

Runs
----

``signoff-views`` is ``make signoff`` at commit ``5ceed30``, with the views
written without wires but the abstract already freed above M7. It ended
SIGNOFF PASS with 30 checks, the rebuilt check among them, and the
project's checks passed. ``signoff-views2`` is ``make signoff`` at commit
``8dfef4b``, with the views written on sign-off's extractor. It ended::

   SIGNOFF PASS ical: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check found the three committed views equal to the built ones,
every recorded figure equalled that of ``signoff-metric2``, and the
project's checks passed.
