ical specification
==================

ical is the interleave calibrator of one receive channel of a 9 GSPS
converter. Every 1.125 GHz cycle it takes eight 12-bit samples from the
converter's retimer, removes the offset and gain error of each of the 16
sub-ADCs and the timing skew of each of the four track-and-holds, and
passes eight corrected 16-bit samples to the digital down-converter. A
background estimator gathers statistics of the corrected stream into four
SRAMs, and a sign-LMS loop controller turns them into new coefficients.
Software reaches the coefficients, step sizes and freeze bits over
AXI4-Lite.

The block is hardened as one flat macro named ``ical`` in ASAP7. The port
and register tables are in the interface description. This document fixes
every number that you need to build or verify the block.

Samples and phases
------------------

Slot 0 of ``adc_data`` is the earliest sample of a cycle and slot 7 the
latest. Slot ``s`` occupies bits ``12s+11`` to ``12s``. ``adc_ph0`` is the
composite phase of slot 0, so slot ``s`` carries phase
``p = (ph0 + s) mod 16``. A continuous stream advances ``ph0`` by 8 every
cycle, so each lane sees two phases, ``p`` and ``p + 8``, on alternate
cycles.

Phase ``p`` belongs to track-and-hold ``t = p mod 4`` and to that
track-and-hold's sub-ADC ``u = p div 4``. Offset and gain are indexed by
``p``. Skew is indexed by ``t``.

The datapath ignores ``adc_valid``. The input register loads every cycle,
the valid bit travels beside the data, and ``ddc_valid`` is ``adc_valid``
delayed by exactly 11 cycles. A sample next to an invalid cycle is
corrected with whatever the input register held, and the reference model
does the same. ``adc_ph0`` travels beside the data in the same way and is
used by the lookup stage and by the estimator.

Correction lane
---------------

There are eight identical lanes, one per slot. All arithmetic is two's
complement and exact up to the final rounding. Units are given in input
LSBs (one step of the 12-bit input).

.. list-table:: Lane quantities
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
     - Unit
   * - ``x``
     - input sample
     - 12 signed
     - 1 LSB
   * - ``offset``
     - coefficient of phase ``p``
     - 12 signed
     - 1/16 LSB
   * - ``gain``
     - coefficient of phase ``p``, unsigned 2.14
     - 16 unsigned
     - 2^-14
   * - ``c``
     - skew coefficient of track-and-hold ``t``
     - 12 signed
     - 2^-15 sample period
   * - ``v = 16x - offset``
     - offset removed
     - 17 signed
     - 1/16 LSB
   * - ``y = v * gain``
     - gain applied, no bit dropped
     - 33 signed
     - 2^-18 LSB
   * - ``D_k = y[n+k] - y[n-k]``
     - differences, k = 1, 2, 3
     - 34 signed
     - 2^-18 LSB
   * - ``e = 96 D_1 - 19 D_2 + 2 D_3``
     - differentiator sum
     - 41 signed
     - 2^-18 LSB
   * - ``m = c * e``
     - skew product
     - 53 signed
     - 2^-40 LSB
   * - ``z = y * 2^22 - m``
     - corrected sample, full precision
     - 56 signed
     - 2^-40 LSB
   * - ``q``
     - ``z / 2^36`` rounded half to even
     - 21 signed
     - 1/16 LSB
   * - output
     - ``q`` saturated to [-32768, 32767]
     - 16 signed
     - 1/16 LSB

The differentiator is ``d = e / 128``, in LSB per sample period. Its taps
are 96/128, -19/128 and 2/128 at distances 1, 2 and 3, with the opposite
signs at -1, -2 and -3. Each tap has at most three non-zero signed digits
(96 = 128 - 32, 19 = 16 + 4 - 1, 2). The weighted sum of the taps,
2 (96 - 2 x 19 + 3 x 2) / 128, is exactly 1, so a slow ramp of one LSB per
sample gives ``d = 1``. The skew scale is ``K = 15``: ``c = 1`` stands for
2^-15 of a sample period (3.4 fs at 9 GSPS), and the range of ``c`` is
-1/16 to just under +1/16 of a period.

The correction is ``z = y - c d``. A track-and-hold that samples
``tau`` periods late gives ``y[n] = s(n + tau)``, about ``s(n) + tau s'(n)``.
The differentiator has the gain of a derivative only at low frequencies.
For a tone at a fraction ``g`` of the sample rate it gives ``d`` =
``s' H(g) / (2 pi g)``, with
``H(g) = (96 sin 2 pi g - 19 sin 4 pi g + 2 sin 6 pi g) / 64``, so the
coefficient that removes the error to first order is
``c = tau x 2^15 x 2 pi g / H(g)``. The factor ``2 pi g / H(g)`` is 1.002
at ``g`` = 0.15, 1.07 at 0.25, 1.35 at 1/3 and 2.1 at 0.4.

Rounding is half to even at the 1/16 LSB step. With ``r = z mod 2^36``,
``q = floor(z / 2^36)`` is incremented when ``r > 2^35``, or when
``r = 2^35`` and ``floor(z / 2^36)`` is odd.

Neighbours
~~~~~~~~~~

``y[n+k]`` and ``y[n-k]`` are the samples ``k`` slots later and earlier in
time. For lane ``s`` they are lane ``s + k`` of the same cycle while
``s + k <= 7`` and lane ``s + k - 8`` of the next cycle otherwise, and
lane ``s - k`` of the same cycle while ``s - k >= 0`` and lane
``s - k + 8`` of the previous cycle otherwise. Every cycle is taken as a
neighbour, valid or not.

Pipeline
~~~~~~~~

The latency from the input register to the output register is exactly
11 cycles. A sample captured at clock edge 0 appears on ``ddc_data`` after
edge 11.

.. list-table:: Lane stages
   :header-rows: 1

   * - Edge
     - Stage
     - Logic ahead of the register
   * - 0
     - input
     - none, ``adc_data``, ``adc_ph0`` and ``adc_valid`` are captured directly
   * - 1
     - lookup
     - phase of the lane, then offset, gain and skew from the active set
   * - 2
     - offset
     - ``v = 16x - offset``
   * - 3
     - gain, first half
     - ``v * gain[7:0]`` and ``v * gain[15:8]``
   * - 4
     - gain, second half
     - sum of the two partial products, ``y``
   * - 5
     - neighbour
     - none, ``y`` of this cycle is held while the next cycle's ``y`` arrives
   * - 6
     - differentiator, first half
     - ``D_1``, ``D_2`` and ``D_3``
   * - 7
     - differentiator, second half
     - ``e``
   * - 8
     - skew, first half
     - ``e * c[5:0]`` (``c[5:0]`` unsigned) and ``e * c[11:6]`` (signed)
   * - 9
     - skew, second half
     - ``z = y * 2^22 - m`` from the two partial products
   * - 10
     - round
     - round half to even, ``q``
   * - 11
     - output
     - saturation, and the register drives ``ddc_data`` directly

All three coefficients of a sample are looked up at edge 1 and travel
with it, as does ``y``. A swap therefore changes every lane and all three
corrections from the same sample cycle on. Wires between lanes leave a
register (edge 4, 5 or 6 of the sending lane) and carry no logic until the
differentiator stage of the receiving lane.

Coefficient bank
----------------

The bank holds two sets, A and B. Each set has 16 offsets, 16 gains and
4 skews, 496 bits in all. One select bit names the active set (0 for A).
After reset both sets hold offset 0, gain 16384 (1.0) and skew 0, and set
A is active.

A swap toggles the select bit on one clock edge, so the shadow set becomes
active and the old active set becomes the shadow. The select register is
copied once per lane, and all eight copies toggle on the same edge from one
registered swap request. Every swap, from either source, increments a
16-bit generation count, which wraps.

Only the shadow set is ever written. The 36 entries are numbered as
follows.

.. list-table:: Coefficient entries
   :header-rows: 1

   * - Entry
     - Coefficient
     - Width
   * - 0 to 15
     - offset of phase ``p = entry``
     - 12 signed
   * - 16 to 31
     - gain of phase ``p = entry - 16``
     - 16 unsigned
   * - 32 to 35
     - skew of track-and-hold ``t = entry - 32``
     - 12 signed

The copy command writes all 36 entries of the active set into the shadow
set in one cycle, so that software edits start from the coefficients in
use.

While either loop runs, the loop controller owns the shadow set. Software
writes to the shadow set, and the swap and copy commands, are accepted
only while both freeze bits of ``CONTROL`` are set and the controller is
idle (``STATUS.BUSY`` is 0). Otherwise they complete with SLVERR and change
nothing. The controller swaps only while it is busy, so a software swap and
a controller swap never take effect in the same cycle: if both arrive
together, the software swap is refused.

Estimator
---------

The estimator reads the corrected samples at the output registers,
together with the delayed ``ph0`` and ``ddc_valid``, through a tap bus
that is registered twice. It takes ``EST_SLOTS`` of the eight lanes.
``EST_SLOTS`` is a parameter of the top module, from 2 to 8, set to 2
(see Size below).

Time is divided by a free-running counter into blocks of 32 cycles. A
block takes the lanes ``(i EST_SLOTS + j) mod 8`` for ``j = 0`` to
``EST_SLOTS - 1``, where ``i`` (0 to 7) is the block's index in a rotation
of eight blocks. Over one rotation every lane is taken exactly
``EST_SLOTS`` times, so every phase gets ``16 EST_SLOTS`` samples from a
rotation whose blocks all count. In release 1.1 the index is the block's
place on the grid, and a rotation is eight blocks of the grid (256 cycles),
counted or not. ECO 1 advances the index only after a counted block (see
ECO 1 lane selection).

A block counts only when its 32 cycles are all valid, the cycle before it
and the cycle after it are valid too, and ``ph0`` advances by exactly 8
(mod 16) at each of the 33 steps between these 34 cycles. A block that
breaks this rule is discarded, its sums are dropped, and the ``DISCARDS``
count is incremented. In release 1.1 nothing else changes. The block
counter runs on, so the lanes of a discarded block come back only in the
next rotation. Phases whose lanes lose blocks end the epoch with fewer
samples, or none, and the loop controller then treats the epoch as uneven
(see Loop controller). An input that loses a cycle at the same place in
every rotation therefore makes every epoch uneven, which stops the gain and
skew loops and, from the controller's first outer phase on, the offsets as
well. In ECO 1 a discarded block also holds back the take index, so its
lanes are taken by the next block and its rotation lasts 32 cycles longer.

For each taken lane and each of its two phases, the block gives:

- ``S1``: the sum of the 16 samples ``x`` of that phase in the block,
- ``S2``: the sum of ``x^2``,
- ``R``: the sum of ``x x_next``, where ``x_next`` is the next sample in
  time (lane ``s + 1`` of the same cycle, or lane 0 of the next cycle for
  lane 7).

``x`` is the 16-bit output sample. The accumulators are 40 bits wide, and
each product is registered before it is added. At the end of a block the
sums are handed to the statistics memory and the accumulators start again
from zero in the same cycle.

Input cycle 0 is the sample captured at the first clock edge at which the
core logic is out of reset, that is, the fifth rising edge of ``clk`` after
``rst_n`` rises. Block ``k`` holds the outputs of input cycles ``32k`` to
``32k + 31``. In release 1.1 its index in the rotation is ``k mod 8``.
Cycles before input cycle 0 count as invalid, so the first block after a
reset is always discarded.

A window is a whole number of rotations, set by the ``WINDOW`` register.
After reset it is ``ceil(65536 / EST_SLOTS)`` rotations, the smallest
number that gives at least 2^20 samples per phase. A phase gets
``16 EST_SLOTS`` samples in each rotation, and the skew loop needs at least
2,048 samples per phase in a window (see Loop controller), so the shortest
window is ``ceil(128 / EST_SLOTS)`` rotations. A written value below it is
stored as the shortest window. The register is read at every rotation
boundary, and a window closes at the first rotation boundary at which it
has lasted at least ``WINDOW`` rotations. A new value therefore takes
effect at the next rotation boundary, and a window that has already lasted
at least as many rotations as the new value closes there.

Without gaps a rotation lasts 256 cycles. At 2 slots the reset window of
32768 rotations then lasts 2^23 cycles (7.46 ms), and the shortest window
of 64 rotations lasts 16,384 cycles. In ECO 1 discarded blocks make a
window longer in time (see ECO 1 lane selection).

.. list-table:: Reset value of ``WINDOW``
   :header-rows: 1

   * - ``EST_SLOTS``
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - rotations
     - 32768
     - 21846
     - 16384
     - 13108
     - 10923
     - 9363
     - 8192

ECO 1 lane selection
~~~~~~~~~~~~~~~~~~~~

Functional ECO 1 (release 1.2) changes which lanes a block takes and where
a rotation ends. The 32-cycle block grid, the block rule, ``DISCARDS``, the
latency, the throughput, the ports and the register map stay as in release
1.1, which remains buildable and signed off.

In ECO 1 the lane selection advances only after a counted block. A take
index of three bits counts the counted blocks since reset, modulo 8, and a
block with take index ``i`` takes lanes ``(i EST_SLOTS + j) mod 8`` for
``j = 0`` to ``EST_SLOTS - 1``. The lanes of a discarded block are
therefore taken again by the next block, and a rotation ends with its eighth
counted block. Every rotation that ends gives every phase
``16 EST_SLOTS`` samples whatever the gaps, and each discarded block makes
its rotation 32 cycles longer.

.. list-table:: Release 1.1 and ECO 1
   :header-rows: 1

   * - Quantity
     - Release 1.1
     - ECO 1
   * - Lanes of block ``k``
     - ``((k mod 8) EST_SLOTS + j) mod 8``
     - ``(i EST_SLOTS + j) mod 8``, with ``i`` the number of blocks counted
       before block ``k`` since reset, modulo 8
   * - Rotation
     - eight blocks of the grid, 256 cycles
     - eight counted blocks, 256 cycles plus 32 for each discarded block
   * - Rotation boundary
     - end of every block at position 7, counted or not
     - end of a counted block with take index 7
   * - Samples of a phase in an epoch
     - ``16 EST_SLOTS WINDOW``, less 16 for each discarded block that would
       have taken one of the phase's lanes
     - exactly ``16 EST_SLOTS WINDOW`` while ``ph0`` keeps its value modulo 8
   * - Blocks of epoch ``e`` in a run from reset without gaps
     - ``8 W e`` to ``8 W (e + 1) - 1``, with ``W`` = ``WINDOW``
     - ``8 W e + 1`` to ``8 W (e + 1)``, and block 0 in epoch 0
   * - First epoch after reset, no gaps
     - uneven, the phases of lanes 0 to ``EST_SLOTS - 1`` have 16 samples
       fewer because block 0 is discarded
     - complete and even
   * - Input that breaks the block rule in every block
     - an epoch closes every ``256 WINDOW`` cycles with zero totals and zero
       sample counts
     - no epoch closes

The free-running counter still sets the block grid and input cycle 0, and
the first block after a reset is still discarded. The take index leaves
reset at 0, so the first counted block takes lanes 0 to ``EST_SLOTS - 1``
(0 and 1 at two slots), where block 1 of release 1.1 took lanes 2 and 3. In
a run from reset without gaps the first epoch is therefore complete and
even, and it ends with block ``8 WINDOW``. Every epoch boundary of such a
run lies one block, 32 cycles, later than in release 1.1.

A window still counts rotations, and ``WINDOW`` keeps its reset value, its
shortest value and the moment at which it is read. Because a rotation now
lasts 256 cycles or more, a window in which blocks are discarded lasts
longer in time, and no time bounds it. A value written while no block
counts takes effect at the first rotation boundary after blocks count
again. The first epoch after reset also holds the discarded block 0, so
without gaps it lasts 32 cycles longer than its window. An epoch holds
exactly ``8 WINDOW`` counted blocks and ``16 EST_SLOTS WINDOW`` samples of
every phase, so every epoch is even while ``ph0`` keeps its value modulo 8,
as shown below. The epochs are numbered in the same ring, and an epoch
closes at the end of the counted block that ends the last rotation of its
window. The discarded blocks before that block belong to the closing epoch
and those after it to the next one. They change no total in either.

An input that loses one cycle every 256 cycles discards one block of every
eight, or two when the lost cycle is the first or the last of a block,
since the rule also takes the cycle before and the cycle after a block. A
window then lasts 8/7 (or 4/3) of its time without gaps, every epoch stays
even, and the gain and skew loops go on at that slower rate. This removes
the limitation of release 1.1, in which such a gap holds the loops (see
Loop controller).

A gap discards the blocks around it, so a gap whose period holds a whole
number of periods of a strong tone always removes blocks at the same phase
of that tone, and the ``R`` totals of the remaining blocks carry a bias. In
the reference model a tone at 0.37 of the sample rate with one cycle lost
every 300 cycles (888 periods of the tone) held the skews up to four steps
from their nulls, against two steps with a cycle lost every 293 cycles and
one step without gaps (run record ECO 1 reference model). Release 1.1
leaves most epochs of that input uneven, and its outer loop hardly runs.

A periodic gap lengthens the epochs only while some blocks still count. A
block is checked over 34 input cycles, ``32k - 1`` to ``32k + 32`` for
block ``k``, and consecutive blocks share two of them. An input that breaks
the rule somewhere in every block's 34 cycles lets no block count. Examples
are:

- a cycle lost every 34 cycles or less, or a ``ph0`` step other than 8
  every 33 cycles or less, wherever it falls,
- a cycle lost every 64 cycles on the last or the first cycle of a block
  (input cycle 31, 32, 63 or 0 modulo 64), because each such cycle
  discards the blocks on both sides of it,
- a cycle lost in every block.

No rotation then ends, so no epoch closes and the loop controller does not
run. You see this as ``DISCARDS`` rising by one every 32 cycles while
``STATUS.EPOCH`` holds. Nothing waits for a close, so nothing hangs, and
statistics reads, register accesses and software commands are served as
usual. When blocks count again, the open epoch goes on from the totals,
mask and counts that it holds, and closes after its remaining counted
blocks. Its record holds the generation taken when the epoch before it
closed, so a swap during the stall leaves it unclean (see Loop
controller).

A lane ``s`` takes the phases ``(ph0 + s) mod 16`` and that plus 8, so
only ``ph0`` modulo 8 decides which phases a lane serves. A lost cycle
or a gap in ``adc_valid`` moves ``ph0`` by a multiple of 8, so every lane
stays on its phases. If ``ph0`` is realigned by a step that is not a
multiple of 8, the lanes taken after the step serve other phases than those
taken before it, and an epoch that holds such a step can still be uneven.
It is then handled by the even rule of the loop controller.

Statistics memory
-----------------

An epoch is one window, and epochs are numbered 0 to 15 in a ring; the
number wraps after 15. There are four ``fakeram_256x64`` SRAMs, one per
track-and-hold. SRAM ``t`` stores the phases ``p`` with ``p mod 4 = t`` at
word address ``{epoch[3:0], u[1:0], stat[1:0]}`` with ``u = p div 4``.

.. list-table:: Statistics words
   :header-rows: 1

   * - stat
     - Content
     - Width in the word
   * - 0
     - window total of ``S1``, saturating, sign-extended to 64 bits
     - 36 signed
   * - 1
     - window total of ``S2``, saturating, zero-extended
     - 51 unsigned
   * - 2
     - window total of ``R``, saturating, sign-extended
     - 52 signed
   * - 3
     - record: bits 31 to 0 the number of samples of the phase in the
       epoch, bits 47 to 32 the generation when the previous epoch's close
       completed (see Loop controller),
       bits 63 to 48 zero
     - 64

A total that would pass the most positive or most negative value of its
width is clamped to it, and later sums are added to the clamped value. A
16-bit written mask, one bit per phase, is cleared when an epoch closes
and by reset. Every handed-over block belongs to the epoch
in which its last cycle lies, so the last block of a window is still stored
under that window's mask. The first update of a phase in an epoch
writes the block's sums plainly, which also clears what the ring slot held
16 epochs ago. Every later update of that phase in the epoch adds its sums
by read-modify-write. The mask, not the block number, decides.

When the window's last block has been stored, the epoch closes. Each phase
whose mask bit is still clear gets zero in its three totals, then every
phase gets its record word, and the epoch's number is passed to the loop
controller. ``STATUS.EPOCH`` advances once the close has written every
record word, so every word of the closed epoch is final when it has moved.
The next epoch's first block arrives at least 32 cycles later. In ECO 1
the window's last block is the counted block that ends the last rotation
of the window (see ECO 1 lane selection).

The SRAMs are single-port. A read-modify-write takes a read cycle and a
write cycle. The update engine always has priority. The free cycles serve
the loop controller first and AXI reads second. Because every pending
update of an SRAM is written before that SRAM serves a read, a read always
returns the value after the updates that were handed over before it.
Each SRAM sits behind a wrapper that stops its clock in cycles without an
access.

Software reads the statistics through an indirect window: it writes
``STAT_SELECT`` with epoch, phase and stat, then reads ``STAT_LOW``, which
captures the 64-bit word and returns bits 31 to 0, then ``STAT_HIGH``,
which returns bits 63 to 32 of the captured word.

Loop controller
---------------

The controller processes each epoch once its record words are written.
Two counters alternate the loops. In the inner phase the inner loop runs
on each of ``P`` consecutive epochs. The controller then enters the outer
phase, in which the inner loop is held. An epoch is clean when the
generation at its close equals the generation in its record, that is, no
swap happened during it. An epoch is even when the 16 sample counts
in its record words are equal. In the outer phase an epoch that is clean
and even adds its ``R`` totals to four sums, one per track-and-hold, and
counts. Any other epoch clears the sums and the count, and so does every
swap, from either source, whenever it happens, even while the controller
is idle. When ``N`` epochs have been
summed, the outer loop steps once and the inner phase begins again. The
first epoch of the outer phase is never clean if the last inner run
swapped, since that swap happened while it was gathered. ``P`` and ``N``
come from ``SCHEDULE`` and are 1 to 15.

The freeze bits are read in the cycle of the epoch's close, so a change
takes effect on the loops at the next epoch boundary. ``SKEW_NEGATIVE`` is
taken at the same time. ``P`` and ``N`` are read as each epoch is counted,
during its run (at the close when both loops are frozen), and a value at or
below the count already reached ends the phase with the next epoch
counted. Step sizes and dead bands are read when the run uses them. A run
decides its entries one at a time, offset and then gain of phase 0 to 15
in an inner run and the skews of track-and-holds 1 to 3 in an outer run.
Each decision compares the metric with the dead band that
the register holds in that cycle, and the entry is then stepped by the
step size that the register holds one or two cycles later. A write while
``STATUS.BUSY`` is set therefore splits the run. Every entry moves by 0,
the old step or the new step, its decision agrees with the old or the new
dead band, and no entry that was decided with a new value comes before
one that was decided with the old value. Software ownership of
the shadow set does not wait for that boundary: it follows the register
bits and ``STATUS.BUSY`` directly (see Coefficient bank), so software that
sets both freeze bits while the controller is idle can write the shadow set
at once, even while ``adc_valid`` is low and no epoch closes. Both freeze
bits are 0 after reset. A frozen loop makes no update, but
the phases still alternate, so unfreezing needs no restart. When both
loops are frozen at the close, the controller reads nothing and stays
idle, but its counts go on: an inner epoch counts, and an outer epoch
counts as clean unless a swap happened during it, which the controller
sees without reading the record. Otherwise it is busy (``STATUS.BUSY``) from
the close until it has finished, swap included.

The record's generation is taken when the close of the epoch before it
completes, once the update engines have written the closing block's sums,
the zero totals of phases without samples and every record word, and at
reset for the first epoch. The table gives that moment for a closing block
that counts, in cycles after the lookup of the new epoch's first sample. A
discarded closing block, which only release 1.1 has, leaves less work, so
its close completes earlier. A software swap in that time leaves the new
epoch counted as clean although its first samples used the old set, for at
most 0.25% of the shortest window at 2 slots and 1.15% at 8 slots. The
controller's own swaps come after the close, so only software can cause
it.

.. list-table:: Generation taken after the new epoch's first lookup
   :header-rows: 1

   * - ``EST_SLOTS``
     - Cycles
     - Closing epoch
   * - 2 to 4
     - 35
     - every phase has samples
   * - 2 to 4
     - 41 at most
     - some phases have none, and their totals are zeroed at the close
   * - 5 to 8
     - 47
     - any, since the closing block holds all four phases of an SRAM

In ECO 1 the closing block always counts. When blocks after it are
discarded, the next epoch's first counted sample comes later, and with two
or more discarded blocks it comes after the generation is taken. A swap in
that time makes the epoch unclean although all of its counted samples used
the new set. This errs on the safe side and costs the outer loop one epoch
at most. A stall in which no block counts is the longest case of it (see
ECO 1 lane selection).

The updates are as follows. ``sign(0)`` is 0.

.. list-table:: Loop updates
   :header-rows: 1

   * - Loop
     - Index
     - Metric
     - Update, when ``|metric| > threshold``
   * - Offset
     - sub-ADC ``p``
     - ``S1_p``
     - ``offset_p += STEP.OFFSET sign(metric)``
   * - Gain
     - sub-ADC ``p`` = 1 to 15
     - ``S2_p - S2_0``
     - ``gain_p -= STEP.GAIN sign(metric)``
   * - Skew
     - track-and-hold ``t`` = 1, 2, 3
     - ``t G - 4 (G_0 + ... + G_(t-1))``
     - ``c_t += polarity STEP.SKEW sign(metric)``

The thresholds are ``DEADBAND_OFFSET`` for the offset loop and
``DEADBAND_GAIN x 2^16`` and ``DEADBAND_SKEW x 2^16`` for the others.
``G_a`` is the sum of ``R`` over the four
phases of track-and-hold ``a`` and the ``N`` clean epochs, so it measures
the gap from track-and-hold ``a`` to the next sample (for ``G_3`` that
sample is taken by track-and-hold 0). ``G`` is ``G_0 + G_1 + G_2 + G_3``.
Polarity is +1, or -1 when ``CONTROL.SKEW_NEGATIVE`` is set. Track-and-hold 0
is the skew reference and its skew never moves. Sub-ADC 0 is the gain
reference in the same way, and the loop never moves its gain. The gain
loop only matches the other 15 sub-ADCs to it, so it leaves the level of
the channel alone. A metric against the mean of all 16 would not: the 16
signs seldom cancel, so each step would also move the common gain, which
would then follow the noise of ``S2`` in a random walk and could carry the
output into clipping over hours of operation. Offsets and skews saturate at
-2048 and 2047, gains at 0 and 65535.

A late track-and-hold lengthens the gap before its samples and shortens the
gap after them, so ``G_(t-1)`` falls and ``G_t`` rises for inputs whose
autocorrelation falls with the lag near one sample. The four gaps always
add up to four sample periods, so ``G / 4`` is what every gap would give
with no skew, and ``t G / 4 - (G_0 + ... + G_(t-1))`` compares the time
from track-and-hold 0 to track-and-hold ``t`` with ``t`` such gaps. It
depends on the skew of ``t`` alone. The metric is four times that, to stay
in integers, and for a skew on one track-and-hold it equals
``2 (G_t - G_(t-1))``.

The statistics are
those of the sampled, corrected stream, whose autocorrelation slope at one
sample is negative for every input, because the sampled stream always lies
in the first Nyquist zone (for a tone at a fraction ``f`` of the sample
rate the slope is ``-2 pi f sin(2 pi f)`` times its power). The default
polarity therefore converges for inputs of either Nyquist zone, on the
coefficient that cancels the skew (see Correction lane). For an input in
the second zone that is the coefficient that cancels the skew of the
alias, which for a tone at ``f`` is
``-f / (1 - f) x 2 pi g / H(g)`` times ``tau x 2^15``, with ``g = 1 - f``
the alias, and removes the tone's interleaving spurs. ``SKEW_NEGATIVE``
inverts the loop and is kept for inputs that break this rule. The
reference model found none: with it set, the skew walked away for every
tone tried in both zones. The metric fades near DC and near half the
sample rate, where the skew cannot be estimated. A tone at a multiple of an
eighth of the sample rate repeats every eight samples, so each
track-and-hold sees it at the same points, and the metric follows the
tone's phase more than the skew. The skews can then run to their limits,
so the outer loop must be frozen for such inputs.

The metric of ``t`` adds all four gap sums, so it carries more of their
noise than a difference of two does, while its signal is only twice as
large. The ``WINDOW`` register therefore stores no window shorter than
2,048 samples per phase. There, in the reference model with
``STEP.SKEW`` = 64 as the step, eight random tones between 0.02 and 0.15
of the sample rate at 500 LSB rms together and no added noise, ``P`` = 1,
``N`` = 15, the inner loop frozen, track-and-hold 2 alone 192 late, the
skews started at 0 and epochs 64 to 128 judged, 33 of 36 tone sets held
every skew within one step and the other three reached two steps (one of
them three steps in the model of ECO 1, whose epochs end one block later).
These counts are of a sample of tone sets and are not a bound. Sets 37 to
44 of the same draw held within one step in 14 of 16 runs at two and
eight slots, and set 39 reached four steps at two slots (three in the
model of ECO 1). Under the same conditions a window of 512 samples per
phase (16 rotations at 2 slots) lets the noise exceed the signal of one
step, and 27 of 36 tone sets took a track-and-hold two or more steps past
its null. Windows longer than the shortest do not lower the share that
misses (2 of 36 sets at 3,072 samples per phase, one of them five steps
off, and 2 of 36 at 4,096), so the remaining cases depend on the tones
more than on the window (run record Shortest window for the skew loop,
for these counts). A smaller ``N`` sums fewer windows, so it needs a
longer window for the same noise.

At the reset ``STEP.SKEW`` of 1 the skew loop holds the skews only to
several steps. With ``P`` = 1, ``N`` = 15, the inner loop frozen, the
shortest window, eight random tones between 0.02 and 0.15 of the sample
rate at 110 to 150 LSB each with 0.7 LSB of noise, and the skews started
4 to 7 steps from their nulls, no tone set of 16 held every skew within
two steps over the second half of a run of 8,192 epochs, at two or at
eight slots. The skews wandered about 3 steps rms from their nulls at two
slots and 1.5 at eight, and the worst reached 18.6 and 6.0 steps (run
record Shortest window for the skew loop).

The difference of the two gaps beside ``t``, ``G_t - G_(t-1)``, is not
used, because it moves as much with the skews of both neighbours as with
the skew of ``t``. With all three skews stepped at once, that metric can
hold the loop in a cycle two steps from the null. With track-and-hold 2
four steps late, the skews alternate between -2 2 -2 and -1 1 -1
(against 0 4 0), since at -2 2 -2 the metric of track-and-hold 2 is zero
and its sign is left to the noise. A tone at a third of the sample rate
and three low tones both reached that cycle in the reference model for
some tone phases (run record Skew metric from the gap total).

Every run first reads the record words of the 16 phases to decide
whether the epoch is clean and even. An inner run then reads ``S2`` of
phase 0, then for each phase reads ``S1`` and ``S2`` and computes the new
offset and gain. The gain metric of phase 0 is zero, so it never passes
the dead band. The gain update is skipped in
an epoch that is not even, because phases with fewer samples have a
smaller ``S2`` and would have their gains raised (a periodic gap of one
invalid cycle per rotation would otherwise leave a 15% gain error at
4 slots). The offset update depends only on the sign of ``S1`` and runs.

In release 1.1 a gap at the same place in every rotation makes every epoch
uneven. The inner runs then move the offsets alone. Once the controller
has entered the outer phase, every epoch clears the outer sums, so the
outer loop never steps and the phase never ends. The inner loop, offsets
included, is then held as well, until ``N`` clean and even epochs follow
each other, in practice once the gap ends. With the reset ``SCHEDULE``
(``P`` = 4) the offsets move in four epochs at most once the gap has begun.
The release notes list this as a limitation.

In ECO 1 every epoch is even unless ``ph0`` is realigned within it by a
step that is not a multiple of 8 (see ECO 1 lane selection). The controller
is unchanged and keeps the even rule, which then acts only on such an
epoch. A realignment of that kind in every epoch holds the loops in the
outer phase in the same way. A periodic gap makes the epochs longer, and a
gap that breaks every block stops them from closing (see ECO 1 lane
selection).

An outer step uses the sums kept in the controller. It first adds
them into ``G``, then forms the three metrics in turn, each from the one
before, since the metric of ``t`` is that of ``t - 1`` plus
``G - 4 G_(t-1)``.

Only an inner run with the inner loop free and an outer step with the
outer loop free write the shadow set. Any other run leaves it as it is.
Such a run writes all 36 entries, each the active value plus its update
(skews unchanged in an inner run, offsets and gains in an outer step), and
requests a swap if any entry differs from the active set. A run that
changes nothing leaves no swap. One 64-bit adder and comparator serve both
loops.

A run reads one statistics word at a time, in every second cycle at most,
and only in cycles that the update engine of the word's SRAM leaves free.
Statistics reads by software do not delay it, because the controller is
served first. At eight slots every engine updates four phases of each
block, which keeps its SRAM busy for 25 of the block's 32 cycles, so with
the hand-over cycle 6 are left free. The first block of an epoch is written
plainly and leaves 18. A run therefore gets 9 words in the 32 cycles that
follow the hand-over of that block and 3 after each later one. While it
decides offsets and gains it gets only one phase's ``S1`` and ``S2`` a
block, since it asks for a word only once it has taken the one before. An
inner run reads 49 words and keeps ``STATUS.BUSY`` high for 652 cycles, and
an outer step reads 32 and writes 36 entries in 376 cycles. Fewer slots
keep every engine busy for less of each block, and a discarded block is not
stored, so these are the longest runs at any ``EST_SLOTS``. They end far
inside the shortest window, which is 4,096 cycles at eight slots.

Clocks, resets and crossings
----------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.888889 ns (1.125 GHz)
     - 5.0 ns
   * - ``aclk``
     - ``aclk``
     - 1.777778 ns (562.5 MHz)
     - 5.0 ns

The SoC divides ``aclk`` from the same source as ``clk``, and every
``aclk`` rising edge coincides with a ``clk`` rising edge at the pins. The
two clocks are timed together as one family, with no synchronizer and no
exception between them. The AXI slave alone runs on ``aclk``. The register
block, the coefficient bank and all calibration logic run on ``clk``.

A level held for one ``aclk`` cycle is seen on two ``clk`` edges, so every
request from the AXI side is sent as a toggle of a request bit, with the
address and data held stable beside it, and the core side turns each
change into exactly one single-cycle pulse. The answer returns as a toggle
of an acknowledge bit, with the read data and response held beside it.

Each domain has its own asynchronous active-low reset, ``rst_n`` for
``clk`` and ``s_axi_aresetn`` for ``aclk``. Each enters a reset
synchronizer in its own domain, two flops with an asynchronous reset that
assert at once and release on the second rising clock edge after the reset
input rises. Two plain flops on the same clock follow each synchronizer,
so the domain's reset both asserts and releases on clock edges. Only this
synchronous reset drives the synchronous resets of the logic and reaches
the other domain. The output of a synchronizer itself, which asserts at an
arbitrary time, drives nothing but its plain flops and the gates that force
``ddc_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low from the moment
the reset input falls. The synchronizer flops are left out of the scan
chains, and the plain flops are scanned like any other.

A reset that reached live logic of the other domain at an arbitrary time
would break an access in progress. The AXI slave could drop ``s_axi_arready``
after the master has sampled it high but before its own state flop, on a
shorter path, records the access, so the read would never be answered, and
its flops could go metastable. Static timing shows none of this, because
the path from a synchronizer's asynchronous reset pin has no relation to
either clock.

The core reset lasts at least two ``clk`` cycles. The AXI slave takes it
directly into its state register, since the clocks are one family, and also holds it for one more
``aclk`` cycle in a flop of its own, so that it sees every core reset on at
least two ``aclk`` edges, the second after the core's toggles have taken
their reset values, and the view ends no earlier than the core's own
reset. No output of the slave depends on the core reset without a
register between, because a ``clk`` edge that is not an ``aclk`` edge
would leave such a path half an ``aclk`` period against the output delay
of the AXI ports. The AXI reset lasts at least two ``aclk`` cycles, so the
core sees it on at least four ``clk`` edges.

Each side sees the other side's synchronized reset. While either side is in
reset, both sides load their last-seen copies from the live toggles every
cycle, in place of a reset value, so a toggle that changed because its
owner was reset is never taken as a request or an answer. While the AXI
side is in reset, the core also drops any request that it has not yet
answered (a statistics read that waits for the SRAM, for example), so no
late answer can reach an access that the slave accepts after its reset. A
write that the core has already carried out stays done.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Port or state
     - ``rst_n`` low, ``s_axi_aresetn`` high
     - ``s_axi_aresetn`` low, ``rst_n`` high
   * - ``ddc_valid``
     - low at once; after ``rst_n`` rises it follows ``adc_valid`` of input
       cycle 0 from the 16th rising edge of ``clk`` on
     - unaffected
   * - ``ddc_data``
     - keeps running through the lane pipeline, not reset
     - unaffected
   * - coefficients, registers, estimator, statistics mask, controller
     - return to their reset values
     - unaffected, calibration goes on
   * - SRAM contents
     - kept, but every phase's first update in the new epoch is a plain
       write
     - unaffected
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - raised only while the slave sees the core out of reset, which
       happens again from the third ``aclk`` edge after ``rst_n`` rises.
       A ready output that is already high when the core reset arrives
       completes its handshake, and the access ends with SLVERR
     - low from the second ``aclk`` edge after ``s_axi_aresetn`` falls,
       when the synchronous AXI reset asserts, until it releases at the
       fourth ``aclk`` edge after ``s_axi_aresetn`` rises. A ready output
       that is high when ``s_axi_aresetn`` falls stays high until the next
       edge. The access is carried out if its valids are still high at
       that edge, and dropped with no request to the core if they fell
       with the reset (ECO 2)
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - an access accepted before the core reset, and not yet answered,
       completes with SLVERR
     - low at once
   * - access offered while the reset ends
     - a ready output can first rise at the fourth ``aclk`` edge after
       ``rst_n`` rises, and the access is served with the reset values
     - a ready output can first rise at the fifth ``aclk`` edge after
       ``s_axi_aresetn`` rises

Scan
----

The modes are ``func``, with ``scan_en`` at 0, and ``shift``, with
``scan_en`` at 1 and both clocks at 200 MHz. There are 16 scan chains of at
most 750 flops each, stitched by location after the first global placement.
The ``aclk`` flops have a chain of their own, and the other 15 chains hold
the ``clk`` flops, so at most 11,250 ``clk`` flops fit. A chain never
crosses between ``clk`` and ``aclk`` flops and never ends on a
synchronizer's first stage. Each ``scan_out`` bit is its chain's last flop
gated by ``scan_en``, so it is constant in ``func``. The RTL ties
``scan_out`` low and leaves ``scan_in`` unread, and the stitching step adds
the gates and connects the chains.
Every clock gate's test enable is driven by ``scan_en``.

Size
----

The first synthesis of the complete RTL, at the slow corner with registers
kept by name, gave the counts below for each estimator size (run record
First synthesis counts). The eight lanes alone hold about 35,800 cells, so
no size comes near the planned 50,000. ``EST_SLOTS`` = 2 comes nearest, and
its ``clk`` flops fit the 15 chains of 750. Three slots would also fit
(11,116 flops), and four would not (11,855).

.. list-table:: First synthesis by estimator size
   :header-rows: 1

   * - ``EST_SLOTS``
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Cells
     - 59,475
     - 63,426
     - 67,533
     - 71,800
     - 76,198
     - 79,809
     - 83,115
   * - ``clk`` flops
     - 10,365
     - 11,116
     - 11,855
     - 12,610
     - 13,353
     - 14,104
     - 14,839

With 2 slots and no gaps a 2^20-sample window per phase takes 7.46 ms,
twice the time at 4 slots.

The built block has two slots. Its size after synthesis, timing work and
the layout's scan, clock trees and repairs is that of the last whole
sign-off:

.. include:: figures_signoff.rst
   :start-after: .. begin size
   :end-before: .. end size

These are release 1.1's figures. ECO 1 adds three ``clk`` flops, the take
index of the estimator, and its layout figures will be those of its own
sign-off, given apart in the release notes.

RTL freeze
----------

The RTL was first frozen at commit ``bffc143``, which set the estimator
to two slots. It was reopened for two faults that the second review of the
plan found (R2-2, the reset assertion, and R2-3, the gain reference, in the
design review) at commit ``2281ca4``, and at commit ``41ee32c``, which
drives the ready outputs from registers so that the core reset has no
half-period path to them. It was reopened once more at commit ``daacea3``
for the skew metric (R3-1), because the closed-loop runs of a tone at a
third of the sample rate and of three low tones failed with the old one.
It was frozen again at ``daacea3``, and changed once more at commit
``459fcb3``, which stores no window shorter than ``ceil(128 / EST_SLOTS)``
rotations because the bench's run of DR-5 at the shortest window failed
(run record Shortest window for the skew loop). It was reopened for power
in release 1.1, which added fourteen clock gates over rarely loaded flops
and left the function as it was, and frozen again at commit ``b36249c``
(run record Clock gates for the rarely loaded registers). A further RTL
change needs a reason from a report, a review or a failing test, and the
run record that follows it names that reason.

Functional ECO 1 (release 1.2) changes the estimator for the limitation of
release 1.1 that a gap at the same place in every rotation holds the loops
(see Estimator and Loop controller). Release 1.1 (commit ``37e91ad``)
stays buildable and signed off, and its RTL, bench and expected data are
not edited. The change is kept as a patch in ``eco/``, which
``make eco1-src`` applies to a copy of the sources together with the
patches of the bench, the reference model and the expected data. The ECO's
netlist is synthesized from that copy and taken onto release 1.1's routed
database.
