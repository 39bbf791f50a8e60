Bench time budget
=================

Sign-off's bench check bounds the 12 signed-off runs to 40 s of RTL
simulation together, because the gate-level simulation and the mutant
check repeat them many times. Release 1.0 took 58.8 s in run
``signoff-release`` and 61.4 s in ``signoff-closure``. Two runs held 9.3 M
of the bench's 11.8 M cycles: ``loop_skew`` (5.14 ms simulated) and
``loop_polarity_third`` (3.16 ms). At the gate-level rate of release 1.0's
sign-off under load, about 4.8 us of simulated time per second,
``loop_skew`` came close to the 20-minute time-out of each start.

Cause
-----

Both runs close the skew loop at the shortest window, 64 rotations or
16,384 cycles. At ``N = 15`` (DR-5) an outer step takes one inner and 15
outer windows, 262,144 cycles, and release 1.0 checked 6 of them on the
eight random tones and 16 on the three fixed tones. At ``N = 2`` (DR-10 at
a third of the sample rate) a step takes three windows, 49,152 cycles, and
release 1.0 checked 12 steps in each of six phase sets. Neither the window
nor ``N`` can be shortened without changing the case.

Fix
---

The signed-off runs now stop shortly after the skew loop has settled, and
the plusarg ``+full`` restores release 1.0's depth:

- ``loop_skew`` runs the eight-tone DR-5 case (``loop_skew_noise``) alone,
  from zero coefficients, to outer step 4. The late track-and-hold must
  reach 1, 2 and 3 steps at outer steps 1 to 3, one step toward its null
  each time, and the skews must be within one step of 0 0 3 0 at steps 3
  and 4. ``WINDOW`` is still written as 16 and read back as 64.
- ``loop_polarity_third`` runs the first clean phase set (phase 0.3) and
  the first noisy one (phase 0.3, 1 LSB rms) to outer step 7. The bound of
  ``check_polarity_convergence`` is unchanged and applies at every step, its
  tight part (two steps of the null at 4.04) at steps 6 and 7. The clean
  set must also reach 1, 2, 3 and 4 steps at outer steps 1 to 4. The noisy
  set has no such check, since its path depends on the noise.
- ``loop_skew_tones`` gets the same check of outer steps 1 to 3.

A start from the shadow set a few steps from the null was considered and
not used. DR-5 from zero coefficients needs three outer steps to reach the
null and a fourth to show that it holds there, and a start closer to the
null would save one step but leave no approach to check.

The shortened parts have their own watchdogs, 1,250,000 cycles for
``loop_skew_noise`` and 450,000 for each part of ``loop_polarity_third``.
Every other run is unchanged, and their logs are identical to release
1.0's apart from Verilator's own lines, including the workload's FIGURE
lines (``samples_per_cycle 8.0000``, ``latency_cycles 11``,
``cycles 5518``).

Long runs
---------

Run ``tb/run_bench.sh long`` (or ``make bench-long``, which ``make check``
now calls after the sign-off checks) to run the two convergence runs at
release 1.0's depth. Each must pass, and the script fails if either
fails. Both repeat release 1.0's runs cycle for cycle, with the checks of
outer steps 1 to 3 or 4 added, so every phase set and outer step that
release 1.0 checked is still checked. Only the following are now checked
there and not in sign-off: outer steps 5 and 6 of the eight tones, the
four phase sets of ``loop_skew_tones``, phase sets 2 to 4 of
``loop_polarity_third``, phase set 2 of ``loop_polarity_third_noise``,
and steps 8 to 12 of both first sets.

.. list-table::
   :header-rows: 1

   * - Long run
     - Cycles
     - Time
   * - ``+test=loop_skew +full``
     - 5,780,004
     - 32.7 s
   * - ``+test=loop_polarity_third +full``
     - 3,553,732
     - 17.3 s

Results
-------

Times are from ``tb/run_bench.sh`` on this machine, with the release 1.0
bench and the new one run back to back four times with nothing else
running. The host's speed varied by up to 42% between pairs, and the new
bench took 36% to 38% of the old one's time in each.

.. list-table::
   :header-rows: 1

   * - Run
     - Checked before
     - Checked now
     - Cycles before
     - Cycles now
     - Time before
     - Time now
   * - ``loop_skew``
     - eight tones to outer step 6, within one step from step 3, then
       three tones in four phase sets to step 4, within one step at steps
       3 and 4
     - eight tones to outer step 4, one step toward the null at steps 1 to
       3, within one step at steps 3 and 4
     - 5,780,004
     - 1,051,757
     - 26.6, 27.6, 38.4, 34.9 s
     - 6.1, 6.5, 7.9, 7.8 s
   * - ``loop_polarity_third``
     - four clean and two noisy phase sets to outer step 12 in the DR-10
       bound
     - one clean and one noisy phase set to outer step 7 in the same
       bound, and the clean one step toward the null at steps 1 to 4
     - 3,553,732
     - 695,060
     - 12.4, 16.0, 16.7, 20.5 s
     - 2.5, 3.0, 3.3, 4.2 s
   * - all 12 runs
     -
     -
     - 11,768,417
     - 4,181,498
     - 47.5, 53.9, 66.7, 67.6 s
     - 17.0, 20.4, 24.1, 25.8 s

Single runs of the new bench took 18.9, 22.0 and 26.8 s, the last in a
slow period in which ``stats_ring`` alone took 2.75 s against 1.27 s.
Sign-off's bench check gave ``rtl_simulation_s`` of 16.8, 18.8, 21.9, 25.2
and 25.7 s in five runs with nothing else running, and 22.6 s with a bench
build beside it, so ``seconds`` in ``design.json`` is now 30. Note that the
25 s aim is met only while the host is fast. In its slow periods the
release 1.0 bench took 67 s, more than the 59 s of release 1.0's own
sign-off, and the new one 24 to 27 s. The 40 s bar holds in every
measurement, also with the ratio of 1.42 between the two machines that
release 1.0 showed (59 and 84 s). The longest run is ``loop_skew`` at
0.93 ms simulated, about 200 s a start at release 1.0's gate-level rate,
against 400 s for a third of the time-out. The gate-level simulation was
not run.

Run ``bench5`` (``--only design,bench,coverage,mutants``) on commit
``12f848f``, the last change to the bench:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 281 s
   SIGNOFF PARTIAL ical (not signed off): 4 passed; not run: lock, gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``bench5``
   * - ``rtl_simulation_s``
     - 58.8 s
     - 25.7 s
   * - bench cycles (workload), longest run
     - 5,518, 5,780,004
     - 5,518, 1,051,757
   * - line coverage
     - 99.05 %
     - 99.05 %
   * - branch coverage
     - 98.21 %
     - 98.21 %
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20

The survivors are those of release 1.0 (``ical_registers.v:174``, bit 22 of
``DISCARDS`` at ``ical_registers.v:307``, ``ical_stats.v:55`` in both draws
and ``ical_stats.v:134``), with the same control mutant (96) set aside by
the command's rule. The mutant check took 281 s, since each of its runs is
shorter, so ``runs/bench-mutants.rst`` is unchanged.

Checks seen to fail
-------------------

Each changed or added check was run once on a bad input, in a copy of the
bench or of the RTL that was then discarded:

.. list-table::
   :header-rows: 1

   * - Check (run)
     - Fault
     - Failure message
   * - one step toward the null (``loop_skew``, ``loop_polarity_third``)
     - the track-and-hold three steps early in place of late, so that the
       coefficient moves the other way
     - ``loop_skew_noise: outer step 1 left the late track-and-hold at -1
       steps, expected 1, one step further toward its null``, and the same
       for ``loop_polarity_third, 1/3, phase 0.3``
   * - DR-5 bound at steps 3 and 4 (``loop_skew``)
     - the bench expecting the null at 5 steps in place of 3
     - ``DR-5 at a window written as 16 rotations: after outer step 3 the
       skews 0 1 3 1 are not within one step of 0 0 3 0``
   * - DR-10 bound to step 7 (``loop_polarity_third``)
     - the bench expecting the null 2.5 steps lower (1.54)
     - ``DR-10 at 1/3, phase 0.3: after outer step 6 the skews are 0 4 0,
       not within two steps of 0 1.54 0``, in both parts
   * - watchdog of the shortened ``loop_skew``
     - a window written as 128 rotations
     - ``ERROR watchdog: run loop_skew, part loop_skew_noise, passed cycle
       1250000``
   * - long runs (``make bench-long``)
     - RTL with the default skew polarity inverted (``run_negative`` taken
       from the inverse of ``skew_negative``)
     - both runs FAIL, ``0 passed, 2 failed``, and make stops with
       ``Error 1`` at ``bench-long``. The first message is ``run on slot 2
       (outer step): entry 33 is -64, the update rule gives 64``

Gate-level margin
-----------------

``make gatesim-times`` reads the simulator's closing lines in a sign-off
run's gatesim folder and gives the longest run of each netlist against the
20-minute time-out of each start. It fails when a run takes more than a
third of it, and failed as it should on release 1.0's logs. On release
1.0's sign-off (``signoff-release``, with the other checks running beside
it), ``loop_skew`` was the longest run on both netlists. Run
``gatesim-idle`` is ``signoff run signoff/ical.toml --only gatesim`` on the
new bench at commit ``1489b2d``, with nothing else running on the machine.
It passed, 24 of 24 items, in 919 s against 2,622 s for the check in
``signoff-release``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Release 1.0, ``signoff-release``
     - Release 1.0.1 bench, ``gatesim-idle``
   * - synthesized
     - ``loop_skew`` 1,080.5 s (90.0% of the time-out), 5,780,004 cycles
     - ``loop_skew`` 248.2 s (20.7%), 1,051,757 cycles
   * - final
     - ``loop_skew`` 1,108.5 s (92.4%)
     - ``loop_skew`` 250.0 s (20.8%)
   * - all runs of one netlist
     - 8,518 s and 8,829 s
     - 3,676 s and 3,866 s

The next longest runs on the new bench are ``loop_polarity_third``
(168 s), ``loop_polarity`` (161 s) and ``loop_schedule`` (157 s). The
simulator ran the long run at about 4,200 cycles a second here, with the
check's other runs beside it, against 5,300 in release 1.0's sign-off, in
whose long tail ``loop_skew`` ran nearly alone.

Run ``gatesim-load`` is the same command on the same netlists, started
with the whole sign-off of the release run ``signoff-release-101`` beside
it (``runs/signoff-release-1.0.1.rst``), so that two gate-level checks and
the layout checks shared the 15 cores (load average 25 to 27). It passed,
24 of 24 items, in 1,433 s.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``gatesim-idle``
     - ``gatesim-load``
     - ``signoff-release-101``, its own gatesim
   * - synthesized
     - ``loop_skew`` 248.2 s (20.7%)
     - ``loop_skew`` 378.5 s (31.5%)
     - ``loop_schedule`` 289.4 s (24.1%), ``loop_skew`` 259.0 s
   * - final
     - ``loop_skew`` 250.0 s (20.8%)
     - ``loop_skew`` 502.2 s (41.8%)
     - ``loop_offset`` 312.8 s (26.1%), ``loop_skew`` 267.8 s

Every run stays under a third of the time-out when idle and in a whole
sign-off. Under the doubled load of ``gatesim-load``, ``loop_skew`` on the
final netlist took 41.8% of it, and ``make gatesim-times`` fails on that
run's logs. That leaves a factor of 2.4 to the time-out under the heaviest
load tried here, against 1.08 for release 1.0 in a plain whole sign-off.
The next cut would start ``loop_skew`` from the shadow set one step toward
the null, which saves one of its four outer steps (about 25%) and one of
its three approach steps. It was not made in release 1.0.1, and the
third-of-the-time-out aim under load stays open. No run on the final
netlist took half the time-out, so ``patience`` is not set.
