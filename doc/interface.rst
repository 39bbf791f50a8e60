ical interface
==============

This page gives what you see at the ports and registers of ``ical``. The
behaviour behind them is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_data``
     - in
     - 96
     - ``clk``
     - eight samples, slot ``s`` at bits ``12s+11`` to ``12s``, two's complement
   * - ``adc_ph0``
     - in
     - 4
     - ``clk``
     - composite phase of slot 0
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - the cycle holds converter samples
   * - ``ddc_data``
     - out
     - 128
     - ``clk``
     - eight corrected samples, slot ``s`` at bits ``16s+15`` to ``16s``, 1/16 LSB
   * - ``ddc_valid``
     - out
     - 1
     - ``clk``
     - ``adc_valid`` delayed by 11 cycles, low during core reset
   * - ``aclk``
     - in
     - 1
     -
     - AXI clock, 562.5 MHz, edges aligned with ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``aclk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``aclk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``aclk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in shift mode
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``aclk`` for bit 15
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``aclk`` for bit 15
     - chain outputs, 0 while ``scan_en`` is 0

AXI4-Lite slave
---------------

The slave handles one access at a time. It raises ``s_axi_awready`` and
``s_axi_wready`` together, for one cycle, when it is idle and both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and raises
``s_axi_arready`` for one cycle when it is idle and ``s_axi_arvalid`` is
high. When a write and a read are both offered in the same cycle, the write
goes first. A write address without its data, or data without its address,
waits. The response holds until ``s_axi_bready`` or ``s_axi_rready``.
``s_axi_bresp`` and ``s_axi_rresp`` are 0 (OKAY) or 2 (SLVERR). The low
two address bits are ignored. The slave raises no ready output while it
sees either domain in reset (see the reset table in the specification).
The ready outputs are driven from registers and the synchronous AXI reset
only, so a reset never drops one between two ``aclk`` edges. At power-up
they are undefined until the second ``aclk`` edge with ``s_axi_aresetn``
low, which AXI allows during reset. A core reset
that arrives while a ready output is high lets that handshake complete,
and the access ends with SLVERR.

The ready outputs are registered, so they rise in the cycle after the
slave sees the valid inputs. An accepted access is passed to the register
block on ``clk`` and its answer returns a few cycles later. The exact
number of cycles is free. A read of ``STAT_LOW`` also waits for a free
SRAM cycle after the update engine and the loop controller, which takes at
most one controller run (652 ``clk`` cycles, the longest at any
``EST_SLOTS``).

Every write must have ``s_axi_wstrb`` = ``4'b1111``. Any other strobe
completes with SLVERR and changes nothing.

Registers
---------

Offsets are byte addresses. Bits not listed read as 0 and are ignored on
write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``INFO``
     - RO
     - [3:0] ``EST_SLOTS``
     - parameter
     - estimator slots
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] ``FREEZE_INNER``, [1] ``FREEZE_OUTER``, [2] ``SKEW_NEGATIVE``
     - 0
     - freeze bits and skew loop polarity
   * - 0x008
     - ``COMMAND``
     - WO, reads 0
     - [0] ``SWAP``, [1] ``COPY``
     -
     - writing 1 to one bit starts that command
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] ``BUSY``, [1] ``OUTER``, [2] ``ACTIVE_SET``, [7:4] ``EPOCH``,
       [31:16] ``GENERATION``
     - 0
     - controller busy, outer phase, active set (0 for A), epoch being
       gathered, swap count
   * - 0x010
     - ``WINDOW``
     - RW
     - [15:0] rotations
     - ``ceil(65536 / EST_SLOTS)``
     - window length, stored as ``ceil(128 / EST_SLOTS)`` (64 at two slots)
       when a smaller value is written (see ECO 1 for the rotation)
   * - 0x014
     - ``SCHEDULE``
     - RW
     - [3:0] ``P``, [11:8] ``N``
     - P = 4, N = 4
     - a field written as 0 is stored as 1
   * - 0x018
     - ``STEP``
     - RW
     - [7:0] ``OFFSET``, [15:8] ``GAIN``, [23:16] ``SKEW``
     - 1, 1, 1
     - update steps, in coefficient LSBs
   * - 0x01C
     - ``DEADBAND_OFFSET``
     - RW
     - [31:0]
     - 0
     - offset loop threshold on ``|S1|``
   * - 0x020
     - ``DEADBAND_GAIN``
     - RW
     - [31:0]
     - 0
     - gain loop threshold, times 2^16
   * - 0x024
     - ``DEADBAND_SKEW``
     - RW
     - [31:0]
     - 0
     - skew loop threshold, times 2^16
   * - 0x028
     - ``DISCARDS``
     - RO
     - [31:0]
     - 0
     - discarded blocks since reset, wraps
   * - 0x030
     - ``STAT_SELECT``
     - RW
     - [3:0] epoch, [7:4] phase, [9:8] stat
     - 0
     - statistics word to read
   * - 0x034
     - ``STAT_LOW``
     - RO
     - [31:0]
     -
     - reading captures the selected word and returns bits 31 to 0
   * - 0x038
     - ``STAT_HIGH``
     - RO
     - [31:0]
     - 0
     - bits 63 to 32 of the last captured word
   * - 0x100 + 4i
     - ``SHADOW[i]``
     - RW
     - entry ``i`` = 0 to 35, low bits
     - see the specification
     - shadow coefficient, sign-extended on read for offsets and skews
   * - 0x200 + 4i
     - ``ACTIVE[i]``
     - RO
     - entry ``i`` = 0 to 35, low bits
     - see the specification
     - active coefficient, sign-extended on read for offsets and skews

Errors
~~~~~~

An access completes with SLVERR and changes nothing when:

- its address is not in the table above, for read or write;
- it writes a read-only register (``INFO``, ``STATUS``, ``DISCARDS``,
  ``STAT_LOW``, ``STAT_HIGH``, ``ACTIVE[i]``);
- it writes ``SHADOW[i]`` or ``COMMAND``, whatever its bits, while
  ``FREEZE_INNER`` or ``FREEZE_OUTER`` is 0, or while ``BUSY`` is 1;
- it writes ``COMMAND`` with both ``SWAP`` and ``COPY`` set;
- its write strobe is not ``4'b1111``;
- it was accepted and the core entered reset before it was answered.

A write of ``COMMAND`` with neither bit set, while both loops are frozen
and the controller is idle, completes with OKAY and does nothing.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI and the loop controller on the shadow set
     - the AXI write is refused with SLVERR unless both loops are frozen and
       the controller is idle, so only one owner writes at a time
   * - AXI swap and controller swap in one cycle
     - the controller is busy, so the AXI swap is refused with SLVERR and
       the select toggles once
   * - AXI statistics read and a read-modify-write of the same word
     - the update is written first and the read returns the updated value
   * - AXI statistics read and a controller read of the same SRAM
     - the controller is served first, then the AXI read; both see the same
       word
   * - AXI write and read offered together
     - the write is accepted first
   * - core reset while an AXI access is pending
     - the access completes with SLVERR, every core register returns to
       its reset value, and new accesses wait until the core leaves reset
   * - AXI reset while a ready output is high
     - the ready stays high until the next ``aclk`` edge. An access whose
       valids are still high there is transferred and carried out, and its
       response is lost to the reset. An access whose valids fell with the
       reset is dropped, so the core sees no request (ECO 2)
   * - AXI reset while a request is pending on the core side
     - the core completes the request it already saw, and its answer is
       dropped; the toggles are resynchronized so no request is invented
   * - AXI reset while the core waits to answer a request
     - the core drops the request and answers nothing, so a new access
       after the reset gets its own answer
   * - ``STAT_LOW`` read cut by an AXI reset
     - ``STAT_HIGH`` holds the new word if the core answered before it saw
       the reset and the old one otherwise, so read ``STAT_LOW`` again
   * - access offered while a reset ends
     - accepted and served normally; a ready output can first rise at the
       fourth ``aclk`` edge after ``rst_n`` rises, or the fifth after
       ``s_axi_aresetn`` rises
   * - ``WINDOW`` write in the cycle of a rotation boundary
     - the boundary reads the register as it was before the write
   * - ``ACTIVE[i]`` or ``STATUS`` read in the cycle of a swap
     - the order is free: the read returns either set
   * - ``SHADOW[i]`` read during a controller run
     - returns the shadow entry as it is, which may already hold the run's
       new value
   * - ``DISCARDS`` read in the cycle of a discard
     - the order is free: the read returns the old or the new count

ECO 1
-----

Functional ECO 1 (release 1.2) keeps the ports, the register map, the
reset values, the access rules and every outcome of the table above. It
changes what a rotation is, so the registers below tell you different
things about the same input. The specification gives the rule under
ECO 1 lane selection.

.. list-table::
   :header-rows: 1

   * - Register or word
     - Release 1.1
     - ECO 1
   * - ``WINDOW``
     - rotations of 256 cycles
     - rotations of eight counted blocks, 256 cycles plus 32 for each
       discarded block
   * - ``STATUS.EPOCH``
     - advances every ``256 WINDOW`` cycles, whatever the input
     - advances after ``8 WINDOW`` counted blocks, and holds while no block
       counts
   * - Record word (stat 3), bits 31 to 0
     - ``16 EST_SLOTS WINDOW``, less 16 for each discarded block that would
       have taken one of the phase's lanes
     - ``16 EST_SLOTS WINDOW`` for every phase, unless ``adc_ph0`` is
       realigned by a step that is not a multiple of 8 within the epoch
   * - ``DISCARDS``
     - one count for each discarded block
     - the same, so one count every 32 cycles while no block counts
   * - Epoch closes after reset, input without gaps
     - at the end of blocks ``8 WINDOW (e + 1) - 1``
     - 32 cycles later, at the end of blocks ``8 WINDOW (e + 1)``

While no block counts, no epoch closes and the loop controller starts no
run, so ``STATUS.BUSY`` stays 0 once a run in progress has ended.
Statistics reads, register accesses and software commands are served as
usual, and software can still read the epochs that closed before.

ECO 2
-----

Functional ECO 2 (release 1.3) keeps the ports, the register map, the
reset values and every other outcome. Its AXI slave takes an access only
at an ``aclk`` edge that sees the access's valids together with its ready
outputs, as the row AXI reset while a ready output is high gives.
Releases 1.1 and 1.2 also carry out an access whose valids fell with
``s_axi_aresetn`` after its ready outputs rose. A swap, ``SHADOW`` or
register write withdrawn that way takes effect, so a swap that is offered
again after the reset moves ``STATUS.GENERATION`` by 2. A withdrawn
``STAT_LOW`` read is dropped by the core in those releases too, so
``STAT_HIGH`` keeps its word.
