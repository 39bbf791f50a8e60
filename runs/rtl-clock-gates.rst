Clock gates for the rarely loaded registers
===========================================

Release 1.1 recovers power from the same block at the same function. The
power check of the release 1.0.1 sign-off gave 50.6 mW at TT on the sign-off
workload (5,518 cycles), against a target of 47.5 mW. In that report a scan
flop that is clocked draws about 1.36 uW from its clock pin alone, even when
its data never changes, a flop behind an idle clock gate about 0.05 uW, and
an idle ICGx1 about 0.43 uW. Three units held large groups of flops with an
enable and no clock gate, whose outputs barely moved on the workload:

.. list-table::
   :header-rows: 1

   * - Unit
     - Enabled flops
     - Toggles per flop
     - Clock power (mW)
   * - ``u_loop``
     - 535
     - 0
     - 0.73
   * - ``u_registers``
     - 341
     - 0 to 10 M/s
     - 0.46
   * - ``u_stats`` (``block_count`` alone)
     - 304
     - 0.87 M/s
     - 0.4

These groups are now clocked through the project's own clock gate
(``ical_clock_gate``), as the coefficient sets already were. Each gate's
enable is the load condition of its group, or a wider one under which every
register of the group loads the value it held, and it is opened by the
synchronous reset. ``test_enable`` is ``scan_en`` at the top, as for the
other units. The registers keep their names, widths and reset values, and
the code of every always block is unchanged apart from its clock. The lanes,
the estimator datapath and the statistics SRAM enables are not touched.

Gated groups
------------

The open share is the share of clock edges at which the gate's enable is
high, counted on the signed-off bench runs by ``scripts/gate_activity.sh``.
It includes the 25 reset cycles at the start of each run.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Registers
     - Enable
     - Open, workload
     - Open, all runs
   * - ``u_loop.u_gate_sequence``
     - 462
     - ``state``, counters, ``run_*``, ``first_count``, ``position``,
       ``kind``, ``entry``, ``copy_last``, ``metric``, ``sum0`` to
       ``sum3``, ``total``, ``move_up``, ``move_down``, ``changed``
     - reset, a state other than idle, ``epoch_closed``, a new generation
       in the outer phase, ``write_pending``
     - 0.453%
     - 0.630%
   * - ``u_loop.u_gate_fetch``
     - 73
     - ``fetch_active``, ``fetch_outer``, ``fetch_count``,
       ``buffer_valid``, ``buffer``
     - reset, ``epoch_closed``, ``fetch_active``, ``buffer_valid``
     - 0.453%
     - 0.527%
   * - ``u_registers.u_gate_access``
     - 152
     - ``state``, ``answer_dropped``, ``access_*``, ``decoded_*``,
       ``acknowledge``, ``answer_data``, ``answer_error``, ``stat_high``
     - reset, ``take``, ``axi_in_reset``, a state other than idle
     - 11.345%
     - 16.075%
   * - ``u_registers.u_gate_settings``
     - 157
     - control bits, ``window``, schedule, steps, dead bands,
       ``stat_select``
     - reset, ``execute_write``
     - 2.664%
     - 0.234%
   * - ``u_registers.u_gate_discards``
     - 32
     - ``discards``
     - reset, a block that ends and is not good
     - 0.471%
     - 0.086%
   * - ``u_stats.u_gate_epoch``
     - 42
     - ``rotation_count``, ``epoch_number``, ``closing``,
       ``closed_pulse``, ``closed_number``, ``epoch_generation``
     - reset, a block that ends a rotation, ``close_done``,
       ``closed_pulse``
     - 0.834%
     - 0.423%
   * - ``u_stats.engines[t].u_gate_block`` (four)
     - 4 x 104
     - ``written_mask``, ``block_count``, ``match``, ``present``,
       ``written``
     - reset, ``close_done``, ``start``
     - 3.534%
     - 3.085%
   * - ``u_stats.engines[t].u_gate_read`` (four)
     - 4 x 54
     - ``read_word``
     - ``read_due``
     - 8.92% to 9.03%
     - 9.02% to 9.17%

Three enables are wider than a load condition. The sequencer's gate opens in
every state but idle, and in the idle state only a closed epoch, a swap in
the outer phase or a pending shadow write can change its registers. The
read unit's gate opens while a fetch is under way or a word is held, which
covers the start, the finish, each answer and each use of a word. The close
pulse is a register of the epoch group that is loaded every cycle, so its
gate stays open while the pulse is high to let it fall. A wider enable only
clocks a register that then keeps its value.

The first version of the sequencer's enable left out ``write_pending``,
because after reset a shadow write only comes outside the idle state. The
bench passed, but the proof against the release RTL below named the clock
of ``changed`` as the suspect, since the proof starts from any state. The
term was added, so that each enable covers its group's loads from every
state and not only from those that reset reaches.

Left out: ``request_seen``, ``loop_source`` and ``register_source`` (one
or two flops each), the engines' control registers, ``addend`` and
``read_stat``, and the loop's ``write_*``, ``generation_seen``,
``swapped`` and ``active_latched``, which load every cycle.

Expected saving
---------------

The 14 new gates hold 1,550 flops. At about 1.3 uW a flop, less 0.43 uW a
gate, that is 1,550 x 1.3 - 14 x 0.43 = 2.01 mW. Weighted by each gate's
open share on the workload (1.31 uW a flop while shut) it is 1.95 mW. The
power report would then read about 48.6 mW at TT, which is still 1.1 mW
above the target of 47.5 mW.

Measured on layouts built by the same flow before and after the change
(runs ``pr-setup`` and ``pr-gates``, ``runs/power-recovery.rst``), the
gates took 2.63 mW: sequential power fell from 17.87 to 15.66 mW and the
clock tree's from 4.47 to 3.91 mW, more than the estimate, because the
tree behind a shut gate is idle too.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops
   * - ``u_loop``
     - 4,037
     - 3,913
     - 607
   * - ``u_registers``
     - 2,038
     - 1,976
     - 342
   * - ``u_stats``
     - 5,961
     - 6,034
     - 900
   * - all
     - 57,227
     - 57,059
     - 10,525
   * - clock gates
     - 9
     - 23
     -
   * - worst slack, synthesis estimate (ps)
     - -432.9
     - -397.7
     -

Both columns were built by ``make synth`` on this machine, before and
after the change. The 1.0.1 records give 57,223 cells for the release
netlist. Flops stay the same, because a gated register keeps its hold logic
and only its clock changes. The other units moved by up to 164 cells
with no change to their RTL, which is synthesis at work across the
borders, and the worst end lies in the lanes after the change. All 23 gate
enables meet setup in a static timing run of the synthesized netlist with
the functional constraints and the synthesis aim (ideal clocks), the
tightest being the engines' block gates at +235.8 ps.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tb/run_bench.sh``, the signed-off runs
     - 12 passed, 0 failed, 23.0 s of simulation
   * - ``make model``
     - 83 passed, 5 expected failures
   * - ``make equiv``, synthesized netlist against the new RTL
     - EQUIVALENT (exit 0)
   * - synthesized netlist against the release RTL (``0bb538e``)
     - EQUIVALENT (exit 0) with clock gates read as enables; see below
   * - ``make reset-check``
     - PASS
   * - sign-off ``design``, ``bench``, ``coverage``, ``mutants``
     - PASS on all four, see below

The netlist was also proved against the RTL of release 1.0.1 (commit
``0bb538e``, taken out of the repository into the build folder), with the job
of ``make equiv`` and one more option under which a library clock gate may
stand for the enable of its flops. The first run, on the netlist with the first sequencer enable, ended with
no answer (exit 2), which is not a pass. The run on the final netlist proved
the two equivalent (exit 0), with ``scan_en`` held at 0 and the four SRAMs
compared at their pins. The lines of both logs are kept with the tools.

The partial sign-off run (``--only design,bench,coverage,mutants``) gave
these figures against those of release 1.0.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Clock gates
   * - lines
     - 99.05%
     - 99.05%
   * - branches
     - 98.21%
     - 97.19%
   * - mutants caught
     - 27 of 30
     - 26 of 30 (1 more proved equivalent)
   * - control mutants caught
     - 18 of 20
     - 18 of 20

::

    PASS  design       14 of 14 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  bench        16 of 16 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 702 s

The new survivor, the position test of the record walk in the loop
(``ical_loop.v:426``) stuck at 1 in the logic of ``sum2``, clears
``sum2`` at the first record that is not clean or not even, where the RTL
clears it after the sixteenth. ``record_clean`` and ``record_even`` only
fall within a walk, so the sixteenth record then fails too, and the RTL
clears ``sum2`` and goes to ``FINISH`` as the mutant does. Nothing reads
``sum2`` in between. By this reasoning no test at the ports can catch the
mutant, but the sign-off's prover did not show it equivalent, and no proof
of it was run here. A later proof with the equivalence checker, in release
1.2's work, ended without an answer (``runs/mutant-loop-426.rst``). The release RTL holds the same logic, and the draw
picked it only now.

Branch coverage fell because the hold branch of four gated blocks can no
longer be taken: the settings write (``execute_write``), the discard count,
the engines' ``written_mask`` (``start``) and ``read_word``
(``read_due``). Their clock only ticks when the load condition holds, as
for the coefficient sets, whose hold branches were already uncovered. The
mutant that is no longer caught was not looked into. The survivors are
``answer_dropped`` stuck at 0, bit 22 of the discard count stuck at 0,
``block_good | close_now`` stuck at 1 in ``start`` and the position test
of the record walk in the loop stuck at 1.

Not run or open:

* The layout flow, the gate-level runs and the final-netlist proof ran in
  the release 1.1 sign-off (``runs/power-recovery.rst``, ``doc/release.rst``).
* ``signoff lock`` reported N/A from the worktree where the gates were
  made, so it compared nothing there. On main beside the locked files it
  passes, and the testbench files and vectors are unchanged.
* ``scripts/gate_activity.sh`` was run again after ``write_pending``
  joined the sequencer's enable, and gave the shares above (sequencer
  0.630% over all runs). Run on a test that does not exist
  (``scripts/gate_activity.sh no_such_test``) it failed with exit 1.
