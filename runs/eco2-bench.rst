ECO 2 testbench
===============

On release 1.2 a write that the master withdraws in an AXI reset is still
carried out. The slave raises ``s_axi_awready`` and ``s_axi_wready`` at one
``aclk`` edge, ``s_axi_aresetn`` falls before the next, and the master drops
its valids, so no edge transfers the write. The slave's synchronous reset
asserts only at the second edge after the fall, and at the first one its
``WRITE_ACCEPT`` state passes the address and data to the core without
looking at the valids. The register block then executes the write two
``clk`` cycles later, because a write that the core has seen stays done. A
withdrawn swap moves ``STATUS.GENERATION`` and a withdrawn ``SHADOW[i]``
write changes the entry. ``READ_ACCEPT`` does the same with ``arvalid``.

Functional ECO 2 makes both states return to idle when the valids are low
at that edge. Its bench is ``eco/eco2/tb.patch``, which applies to a copy of
ECO 1's patched sources after the RTL patch, and ``eco/eco2/design.json``
points the bench at that copy. The patched bench reads its expected data
from the same copy (``build/ical_eco2/src/tests/cases/``). The tests
follow the interface description (AXI4-Lite slave, Where requests meet)
and the specification (Clocks, resets and crossings).

``make eco2-src`` writes the copy, and ``make eco2-bench`` builds and runs
the bench on it.

New parts of the resets run
---------------------------

Sign-off takes at most 12 bench runs, and ECO 1's bench already has 12.
The three new tests are therefore parts of the ``resets`` run, each from a
fresh start after the run's own part, as the loop runs hold several parts.
``tb/run_bench.sh withdrawn_swap`` and the like still run one part alone.
A first whole sign-off of the ECO, with the tests as three runs of their
own, failed its design check on that count (``bench/runs: 15 runs (at most
12)``).


Each run offers one access to the idle slave, and takes ``s_axi_aresetn``
low and drops the valids at the same moment, between the ``aclk`` edge at
which the ready outputs rise and the next one. The bench checks that the
ready outputs are high at that moment and still high just before the next
edge, so that no edge sees a valid with its ready. The AXI reset is held
for three ``aclk`` cycles. No ``s_axi_bvalid`` or ``s_axi_rvalid`` may show
through the reset and the next four edges after its release, and the
protocol checker also sees every response after the release. The access
is then offered again and must be answered OKAY.

.. list-table::
   :header-rows: 1

   * - Run
     - Withdrawn access
     - Checks
     - Cycles
     - Time
   * - ``withdrawn_swap``
     - ``COMMAND`` = 1 with both freeze bits set, reset 0.25 ``clk``
       periods after the ready edge
     - ``GENERATION`` unchanged after the withdrawn swap, then moved by
       exactly 1 by the swap offered again, and the outputs switch once.
       Then a ``DEADBAND_OFFSET`` write withdrawn with ``rst_n`` also low
       (see below)
     - 2,693
     - 0.02 s
   * - ``withdrawn_shadow``
     - ``SHADOW[21]`` = ``0x6A5C``, reset 1.25 periods after the ready edge
     - all 36 active and shadow entries read back unchanged, then the
       write offered again stores the value
     - 2,451
     - 0.02 s
   * - ``withdrawn_stat``
     - ``STAT_LOW`` with ``adc_valid`` held low, reset 0.75 periods after
       the ready edge
     - ``STAT_HIGH`` keeps its reset value 0, then the read offered again
       captures a word whose bits 63 to 32 are not 0
     - 1,613
     - 0.02 s

With ``adc_valid`` low no block counts, so the statistics SRAMs are free and
keep the power-up words of the SRAM model, in which no word holds zero in
bits 63 to 32. The last check of ``withdrawn_stat`` fails if the selected
word's bits 63 to 32 equal the earlier ``STAT_HIGH``, because the first
check would then prove nothing.

Results
-------

The three runs were built against release 1.2's RTL (the ECO 1 copy in
``build/ical_eco1/src/rtl``) and against the ECO 2 copy, with the same
bench. Both use the built configuration with two estimator slots. Scratch
copies of both RTL trees with ``EST_SLOTS`` set to 8 in ``rtl/ical.v`` gave
the same three outcomes, with ``INFO`` reading 8, and were then discarded.
The runs at eight slots and the mutant below with the ECO 2 slave were made
with the bench before its last edit, which changed only the wording of the
statistics run's progress line and of one comment.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 RTL
     - ECO 2 RTL
   * - ``withdrawn_swap``
     - FAIL, ``GENERATION`` moved by 2, 646 errors in all
     - PASS
   * - ``withdrawn_shadow``
     - FAIL, ``SHADOW[21]`` changed
     - PASS
   * - ``withdrawn_stat``
     - PASS (see below)
     - PASS
   * - ``withdrawn_stat``, register block mutant
     - FAIL, ``STAT_HIGH`` changed
     - PASS

The failing lines on release 1.2's RTL:

.. code-block:: text

   ERROR edge 523: withdrawn_swap: GENERATION moved from 0 to 1 after a swap that no edge transferred
   ERROR edge 547: STATUS after a swap is 00020000, expected ACTIVE_SET 1 GENERATION 1
   ERROR edge 1151: withdrawn_swap: GENERATION moved by 2 for the one swap transferred, expected 1
   ERROR edge 597: withdrawn_shadow: after a withdrawn write of 00006a5c to SHADOW[21]: SHADOW[21] reads 00006a5c, expected 00004000

With the tests as parts of the ``resets`` run, the same bench against
release 1.2's RTL fails that run (``withdrawn_swap`` 646 errors,
``withdrawn_shadow`` 1 error, ``withdrawn_stat`` and the run's own part
passed), and against ECO 2's RTL all four parts pass.

The other errors of ``withdrawn_swap`` come from the output check, which sees
the extra swap as a switch that matches no expected set. With the RTL change
the same runs print:

.. code-block:: text

   withdrawn: write of 008 withdrawn 0.25 clk periods after its ready edge (core running), responses seen at 0 of 7 aclk edges
   withdrawn: GENERATION 0 before the withdrawn swap, 1 after the swap offered again
   withdrawn: write of 01c withdrawn 1.25 clk periods after its ready edge (core in reset too), responses seen at 0 of 7 aclk edges
   withdrawn: write of 154 withdrawn 1.25 clk periods after its ready edge (core running), responses seen at 0 of 7 aclk edges
   withdrawn: STAT_HIGH 00000000 before the withdrawn STAT_LOW read, 00000000 after it, c3a55a09 after the read offered again
   BENCH PASS

Statistics read
---------------

On release 1.2 the slave also passes the withdrawn ``STAT_LOW`` read to the
core, but the register block drops it. The core takes the request at the
first ``clk`` edge after the slave's edge and executes it two edges later.
By then the synchronous AXI reset, which asserts at the second ``aclk`` edge
after ``s_axi_aresetn`` falls, has reached the core, so the read never
waits for the SRAM and ``STAT_HIGH`` is not written. This holds for every
place of the fall between the two edges, so the fault of ``READ_ACCEPT``
cannot be seen at the ports, and ``withdrawn_stat`` passes on release 1.2.
A scratch copy of the RTL with temporary display statements showed this
order (the slave's ``READ_ACCEPT`` without ``arvalid``, then the core's
execute cycle with the AXI reset already seen).

To show that the check can fail, a scratch copy of release 1.2's register
block was made to ignore the AXI reset for statistics reads, in the three
places that guard them (the step to the SRAM wait, its exit, and the
capture of ``STAT_HIGH``). The run then fails, and with the ECO 2 slave and
the same register block it passes:

.. code-block:: text

   ERROR edge 93: withdrawn_stat: STAT_HIGH reads c3a55a09 after a STAT_LOW read that no edge transferred, expected 00000000 as before

The run stays in the list as a check on the slave and the register block
together.

Withdrawn write with the core in reset
---------------------------------------

In the second part of ``withdrawn_swap``, ``rst_n`` falls a quarter ``clk``
period before the ready edge, so the slave raises its ready outputs and
sees the core reset at the next edge. On release 1.2 the slave then ends
the withdrawn write with SLVERR, but ``s_axi_bvalid`` is held low by the
immediate AXI reset and the synchronous AXI reset clears the response at
the following edge, so the port never shows it. The reset table of the
specification requires ``s_axi_bvalid`` to be low at once in an AXI reset,
and the bench checks that, that no response shows after the release, and
that the next write is answered OKAY and reads back. These checks pass on
both RTL trees, so this part does not tell them apart.

Wall time
---------

The whole ECO 2 bench was run once at the end, and ECO 1's bench once on
the same machine for comparison. Both times include the bench's build of
about 63 s.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Simulation
     - Wall time
   * - ECO 1 (``eco/design.json``)
     - 12 passed, 0 failed
     - 17.09 s
     - 80.5 s
   * - ECO 2 (``eco/eco2/design.json``), three runs of their own
     - 15 passed, 0 failed
     - 17.79 s
     - 81.1 s

The three new runs add 0.06 s of simulation. The rest of the difference
is the spread of unchanged runs between the two invocations, for example
``loop_polarity`` at 1.95 s and 2.32 s and ``loop_polarity_third`` at 3.74 s
and 4.20 s.

Sign-off
--------

The ECO's whole sign-off (runs ``signoff-record-13`` and
``signoff-release-13``) ran the bench with the tests as parts of the
``resets`` run, in Verilator and at gate level from three random starts
and from all ones, and passed. Line and branch coverage stayed at 99.06%
and 97.24%, with both new branches of the slave taken, and 26 of 30
mutants and 18 of 20 in control logic were caught, none of the survivors
in the slave.

Not run
-------

- Each run withdraws its access at one place between the two edges (0.25,
  1.25 and 0.75 ``clk`` periods after the ready edge). Other places were
  not swept.
- The reference model was not changed and not run for these tests,
  because the change lies in the bus protocol, which the model does not
  describe.
