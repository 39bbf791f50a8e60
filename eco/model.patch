--- a/model/ical_model.py
+++ b/model/ical_model.py
@@ -153,18 +153,27 @@
     slots: int
     index: np.ndarray
     good: np.ndarray
+    take: np.ndarray
     phase: np.ndarray
     s1: np.ndarray
     s2: np.ndarray
     r: np.ndarray
 
 
-def taken_lanes(block, slots):
-    position = block % ROTATION_BLOCKS
-    return [(position * slots + j) % LANES for j in range(slots)]
+# The take number of a block is the count of blocks counted before it since
+# reset. Its low three bits are the take index that picks the lanes, so the
+# lanes of a discarded block are taken again by the next one.
+def taken_lanes(take, slots):
+    index = take % ROTATION_BLOCKS
+    return [(index * slots + j) % LANES for j in range(slots)]
 
 
-def block_sums(valid, ph0, out, slots, first_cycle=0):
+def take_numbers(good, taken_before=0):
+    good = np.asarray(good, dtype=np.int64)
+    return taken_before + np.cumsum(good) - good
+
+
+def block_sums(valid, ph0, out, slots, first_cycle=0, taken_before=0):
     if not 2 <= slots <= LANES:
         raise ValueError("EST_SLOTS is 2 to 8")
     valid = np.asarray(valid, dtype=bool)
@@ -207,7 +216,7 @@
     s2 = (x * x).sum(axis=1)
     r = (x * x_next).sum(axis=1)
     phase = (ph0[rows[:, :2]][:, :, None] + np.arange(LANES)) % PHASES
-    return Blocks(slots, index, good, phase, s1, s2, r)
+    return Blocks(slots, index, good, take_numbers(good, taken_before), phase, s1, s2, r)
 
 
 # Statistics memory
@@ -300,6 +309,7 @@
 def store_blocks(memory, blocks, first_block=None, stop_block=None):
     index = blocks.index.tolist()
     good = blocks.good.tolist()
+    take = blocks.take.tolist()
     phase = blocks.phase.tolist()
     s1 = blocks.s1.tolist()
     s2 = blocks.s2.tolist()
@@ -313,7 +323,7 @@
         if not good[i]:
             discards += 1
             continue
-        for lane in taken_lanes(block, blocks.slots):
+        for lane in taken_lanes(take[i], blocks.slots):
             for parity in (0, 1):
                 memory.update(phase[i][parity][lane], s1[i][parity][lane],
                               s2[i][parity][lane], r[i][parity][lane])
@@ -328,6 +338,13 @@
     out: np.ndarray
 
 
+def closing_blocks(blocks, window):
+    # An epoch closes with the counted block that ends its last rotation.
+    epoch_blocks = window_store(window, blocks.slots) * ROTATION_BLOCKS
+    counted = blocks.good & ((blocks.take + 1) % epoch_blocks == 0)
+    return blocks.index[counted].tolist()
+
+
 def gather(valid, ph0, samples, slots, window, coefficients=None, memory=None, generation=0):
     coefficients = coefficients or Coefficients()
     memory = memory if memory is not None else StatisticsMemory()
@@ -335,16 +352,19 @@
 
     # drop the last cycle, whose next neighbours are unknown
     blocks = block_sums(np.asarray(valid)[:-1], np.asarray(ph0)[:-1], out[:-1], slots)
-    epoch_blocks = window_store(window, slots) * ROTATION_BLOCKS
-    epochs = (int(blocks.index[-1]) + 1) // epoch_blocks if len(blocks.index) else 0
+    closes = closing_blocks(blocks, window)
 
     # store and close every complete epoch
-    discards = 0
-    for epoch in range(epochs):
+    first_block = 0
+    for epoch, last_block in enumerate(closes):
         memory.begin_epoch(epoch, generation)
-        discards += store_blocks(memory, blocks, epoch * epoch_blocks, (epoch + 1) * epoch_blocks)
+        store_blocks(memory, blocks, first_block, last_block + 1)
         memory.close()
-    return Gathered(memory, epochs, discards, out)
+        first_block = last_block + 1
+
+    # DISCARDS counts every decided block, in a closed epoch or not
+    discards = int(np.count_nonzero(~blocks.good))
+    return Gathered(memory, len(closes), discards, out)
 
 
 # Loop controller
@@ -522,6 +542,15 @@
     generation_close: int
     coefficients: Coefficients
     discards: int
+    cycles: int
+
+
+@dataclass
+class OpenEpoch:
+    first_block: int
+    generation_start: int
+    taken: int = 0
+    discards: int = 0
 
 
 class EpochCalibrator:
@@ -535,9 +564,11 @@
         self.requested = None
         self.generation = 0
         self.epoch = 0
-        self.cycle = 0
+        self.block = 0
+        self.taken = 0
         self.discards = 0
         self.history = []
+        self.open = None
 
     def software_swap(self, coefficients):
         if not (self.settings.freeze_inner and self.settings.freeze_outer):
@@ -550,9 +581,7 @@
             self.run_epoch()
         return self.history
 
-    def run_epoch(self):
-        cycles = window_store(self.settings.window, self.settings.slots) * ROTATION_CYCLES
-        first = self.cycle
+    def open_epoch(self):
         generation_start = self.generation
 
         # Swaps asked for by the controller at the last close, or by software
@@ -564,29 +593,59 @@
                 self.generation = (self.generation + 1) & 0xFFFF
                 self.controller.swap()
         self.pending = self.requested = None
+        self.memory.begin_epoch(self.epoch, generation_start)
+        self.open = OpenEpoch(self.block, generation_start)
 
-        # correct the epoch with one guard cycle on each side
-        valid, ph0, samples = self.source(first - 2, first + cycles + 2)
+    def take_blocks(self, count):
+        first = self.block * BLOCK_CYCLES
+        stop = first + count * BLOCK_CYCLES
+
+        # correct the blocks with one guard cycle on each side
+        valid, ph0, samples = self.source(first - 2, stop + 2)
         out = correct(ph0, samples, self.active)
         blocks = block_sums(np.asarray(valid)[1:-1], np.asarray(ph0)[1:-1], out[1:-1],
-                            self.settings.slots, first_cycle=first - 1)
+                            self.settings.slots, first_cycle=first - 1, taken_before=self.taken)
 
-        # gather and close the epoch
-        self.memory.begin_epoch(self.epoch, generation_start)
-        discards = store_blocks(self.memory, blocks, first // BLOCK_CYCLES,
-                                (first + cycles) // BLOCK_CYCLES)
-        self.memory.close()
+        # store them in the open epoch
+        discards = store_blocks(self.memory, blocks, self.block, self.block + count)
+        taken = count - discards
+        self.open.taken += taken
+        self.open.discards += discards
+        self.taken += taken
         self.discards += discards
+        self.block += count
+
+    def run_epoch(self, block_limit=None):
+        # Take blocks until the window's last rotation ends. An input that
+        # loses a cycle in every block never gets there, so block_limit bounds
+        # the blocks of one call, which then returns None and leaves the epoch
+        # open.
+        if self.open is None:
+            self.open_epoch()
+        needed = window_store(self.settings.window, self.settings.slots) * ROTATION_BLOCKS
+        spent = 0
+        while self.open.taken < needed:
+            count = needed - self.open.taken
+            if block_limit is not None:
+                if spent >= block_limit:
+                    return None
+                count = min(count, block_limit - spent)
+            self.take_blocks(count)
+            spent += count
+
+        # close the epoch
+        self.memory.close()
+        opened = self.open
+        self.open = None
 
         # run the controller on the closed epoch
         decision = self.controller.process(self.memory, self.epoch, self.generation,
                                            self.active, self.settings)
         self.pending = decision.coefficients
         self.history.append(EpochReport(self.epoch, decision.action, self.pending is not None,
-                                        generation_start, self.generation, self.active.copy(),
-                                        discards))
+                                        opened.generation_start, self.generation, self.active.copy(),
+                                        opened.discards, (self.block - opened.first_block) * BLOCK_CYCLES))
         self.epoch += 1
-        self.cycle += cycles
         return self.history[-1]
 
 
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -10,8 +10,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from ical_model import (  # noqa: E402
-    LANES, PHASES, ROTATION_CYCLES, RING_EPOCHS, Coefficients, XorShift32, gather, lane_terms,
-    pack_adc, pack_ddc, ROUND_SHIFT, OUTPUT_RANGE, window_min,
+    BLOCK_CYCLES, LANES, PHASES, ROTATION_CYCLES, RING_EPOCHS, Coefficients, XorShift32, gather,
+    lane_terms, pack_adc, pack_ddc, ROUND_SHIFT, OUTPUT_RANGE, window_min,
 )
 
 GENERATOR = "model/make_vectors.py"
@@ -132,8 +132,12 @@
     window = window_min(slots)
     epoch_cycles = window * ROTATION_CYCLES
 
+    # Block 0 after reset is discarded, so each run needs one block more than
+    # its windows to close its last epoch.
+    extra = BLOCK_CYCLES + 2
+
     # run the xorshift stream through 17 epochs of the shortest window
-    cycles = RING_EPOCHS_CLOSED * epoch_cycles + 2
+    cycles = RING_EPOCHS_CLOSED * epoch_cycles + extra
     samples = XorShift32(RING_SEED).cycles(cycles)
     ph0 = [(RING_PH0 + 8 * n) % PHASES for n in range(cycles)]
     ring = gather(np.ones(cycles, dtype=bool), ph0, samples, slots, window)
@@ -143,7 +147,7 @@
                 stats_lines(ring.memory, range(RING_EPOCHS)))
 
     # hold every sample at negative full scale for one epoch
-    cycles = epoch_cycles + 2
+    cycles = epoch_cycles + extra
     full = gather(np.ones(cycles, dtype=bool), [(8 * n) % PHASES for n in range(cycles)],
                   np.full((cycles, LANES), -2048), slots, window)
     assert full.epochs == 1
--- a/model/tests/converter.py
+++ b/model/tests/converter.py
@@ -55,13 +55,15 @@
 
 
 class Converter:
-    def __init__(self, signal, offset=None, gain=None, skew=None, ph0_start=0, gaps=()):
+    def __init__(self, signal, offset=None, gain=None, skew=None, ph0_start=0, gaps=(),
+                 gap_period=ROTATION_CYCLES):
         self.signal = signal
         self.offset = np.zeros(PHASES) if offset is None else np.asarray(offset, dtype=float)
         self.gain = np.ones(PHASES) if gain is None else np.asarray(gain, dtype=float)
         self.skew = np.zeros(TRACK_AND_HOLDS) if skew is None else np.asarray(skew, dtype=float)
         self.ph0_start = ph0_start
         self.gaps = list(gaps)
+        self.gap_period = gap_period
 
     def __call__(self, start, stop):
         cycles = np.arange(start, stop)
@@ -75,7 +77,7 @@
         # quantize to 12 bits
         samples = np.clip(np.floor(value + 0.5), -2048, 2047).astype(np.int64)
 
-        # drop the gap cycles of every rotation
-        valid = ~np.isin(cycles % ROTATION_CYCLES, self.gaps)
+        # drop the gap cycles of every period
+        valid = ~np.isin(cycles % self.gap_period, self.gaps)
         ph0 = (self.ph0_start + LANES * cycles) % PHASES
         return valid, ph0, samples
--- a/model/tests/literal.py
+++ b/model/tests/literal.py
@@ -36,6 +36,7 @@
 def literal_blocks(valid, ph0, out, slots):
     blocks = {}
     block = 0
+    taken = 0
     while BLOCK_CYCLES * block + BLOCK_CYCLES < len(out):
         start = BLOCK_CYCLES * block
         span = range(start - 1, start + BLOCK_CYCLES + 1)
@@ -48,8 +49,8 @@
 
         # sum every taken lane by the phase of each sample
         sums = {}
-        position = block % 8
-        for lane in [(position * slots + j) % LANES for j in range(slots)]:
+        index = taken % 8
+        for lane in [(index * slots + j) % LANES for j in range(slots)]:
             for cycle in range(start, start + BLOCK_CYCLES):
                 phase = (ph0[cycle] + lane) % PHASES
                 x = int(out[cycle][lane])
@@ -60,4 +61,5 @@
                 total[2] += x * x_next
         blocks[block] = sums
         block += 1
+        taken += 1
     return blocks
--- a/model/tests/test_closed_loop.py
+++ b/model/tests/test_closed_loop.py
@@ -7,7 +7,10 @@
 import pytest
 
 from converter import Converter, GaussianNoise, Sum, Tones
-from ical_model import Coefficients, EpochCalibrator, LoopController, Settings, record_counts
+from ical_model import (
+    BLOCK_CYCLES, PHASES, STAT_RECORD, Coefficients, EpochCalibrator, LoopController, Settings,
+    StatisticsMemory, gather, record_counts,
+)
 
 SKEW_STEP = 64
 SKEW_OFF = 3 * SKEW_STEP
@@ -38,15 +41,16 @@
         assert max(abs(value) for value in others) <= settings.step_offset, report.epoch
 
 
-def dr5_run(slots, window, seed=7):
+def dr5_run(slots, window, seed=7, gaps=()):
     skew = np.zeros(4)
     skew[2] = SKEW_OFF / 32768
-    converter = Converter(Tones.random(8, 0.02, 0.15, 500, seed=seed), skew=skew)
+    converter = Converter(Tones.random(8, 0.02, 0.15, 500, seed=seed), skew=skew, gaps=gaps)
     settings = Settings(slots=slots, window=window, schedule_p=1, schedule_n=15, step_skew=SKEW_STEP,
                         freeze_inner=True)
     history = EpochCalibrator(converter, settings).run(128)
     steps = [(report.epoch, report.coefficients.skew) for report in history if report.action == "outer"]
     print("skews at each outer step:", steps)
+    print("discarded blocks in the first epochs:", [report.discards for report in history[:8]])
 
     # from the fifth outer step on, every skew stays within one step of its target
     assert [epoch for epoch, _ in steps] == list(range(15, 128, 16))
@@ -70,6 +74,11 @@
     dr5_run(2, 16)
 
 
+def test_skew_held_with_periodic_gap_dr5_two_slots():
+    # the last cycle of block 5 of every 256 breaks blocks 5 and 6
+    dr5_run(2, 64, gaps=[5 * 32 + 31])
+
+
 @pytest.mark.xfail(strict=True, reason="at the shortest window some tone sets still take track-and-hold 1 or 3 "
                    "two steps off; 3 of 36 random sets did so in the scan of the run record")
 def test_skew_dr5_tone_set_two_steps_at_shortest_window():
@@ -113,16 +122,17 @@
 
 
 @functools.lru_cache(maxsize=None)
-def tone_run(frequency, negative, phase=0.3, noise=0.0):
+def tone_run(frequency, negative, phase=0.3, noise=0.0, gaps=(), gap_period=256):
     skew = np.zeros(4)
     skew[2] = SKEW_OFF / 32768
     signal = Tones([frequency], [990], [phase])
     if noise:
         signal = Sum(signal, GaussianNoise(noise, seed=4))
-    converter = Converter(signal, skew=skew)
+    converter = Converter(signal, skew=skew, gaps=gaps, gap_period=gap_period)
     settings = Settings(window=16, schedule_p=1, schedule_n=2, step_skew=SKEW_STEP,
                         freeze_inner=True, skew_negative=negative)
     history = EpochCalibrator(converter, settings).run(60)
+    assert all(report.action != "uneven" for report in history)
 
     # A second-zone tone is seen as its alias, but its timing error follows the
     # true frequency, so its null has the opposite sign.
@@ -186,6 +196,22 @@
     assert walks_away(*tone_run(0.63, True))
 
 
+def test_first_zone_tone_with_moving_gap():
+    # One cycle lost every 293 cycles moves by 5 cycles a block, so it falls
+    # on every cycle of a block, the first and last included. No epoch may
+    # be uneven.
+    gapless, null = tone_run(0.37, False)
+    trace, _ = tone_run(0.37, False, gaps=(100,), gap_period=293)
+    assert converges(gapless, null) and converges(trace, null)
+
+
+@pytest.mark.xfail(strict=True, reason="a gap every 300 cycles falls at the same phase of a tone at 0.37 of the "
+                   "sample rate (888 periods), so the discarded blocks bias the gap sums and track-and-hold 1 "
+                   "settles three to four steps off")
+def test_first_zone_tone_with_gap_locked_to_the_tone():
+    assert converges(*tone_run(0.37, False, gaps=(100,), gap_period=300))
+
+
 # shortest window at four slots
 GAP_WINDOW = 32
 
@@ -197,36 +223,97 @@
     calibrator = EpochCalibrator(converter, settings)
     calibrator.controller = LoopController(even_rule=even_rule)
     history = calibrator.run(8)
-    counts = record_counts(calibrator.memory, 1)
+    counts = [record_counts(calibrator.memory, epoch) for epoch in range(8)]
     gains = [report.coefficients.gain for report in history]
-    print(f"even rule {even_rule}: sample counts {counts}, gains by epoch {gains}")
+    print(f"even rule {even_rule}: discards by epoch {[report.discards for report in history]}, "
+          f"gains by epoch {gains}")
     return history, counts, gains
 
 
-def test_periodic_gap_leaves_gains_sr4():
+def test_periodic_gap_keeps_epochs_even_sr4():
     history, counts, gains = gap_run(True)
-    short = [phase for phase in range(16) if counts[phase] < max(counts)]
-    assert len(short) == 8 and sorted(set(counts)) == [48 * GAP_WINDOW, 64 * GAP_WINDOW]
+    assert counts == [[64 * GAP_WINDOW] * 16] * 8
     assert all(report.action == "inner" for report in history)
 
-    # Epoch 0 also drops block 0, which needs the invalid cycle before input
-    # cycle 0.
-    assert [report.discards for report in history] == [GAP_WINDOW + 1] + [GAP_WINDOW] * 7
-
-    # gains hold, offsets still run
-    assert all(gain == [16384] * 16 for gain in gains)
-    assert any(report.coefficients.offset != [0] * 16 for report in history)
-
-    # without the rule the short phases drift up, away from phase 0
-    _, _, unguarded = gap_run(False)
-    for phase in range(16):
-        trace = np.array([gain[phase] for gain in unguarded])
-        moves = np.diff(trace)
-        if phase in short:
-            assert np.all(moves == 64), phase
-    full = [phase for phase in range(16) if phase not in short]
-    assert all(gain[0] == 16384 for gain in unguarded)
-    assert min(unguarded[-1][phase] for phase in short) - max(unguarded[-1][phase] for phase in full) >= 4 * 64
+    # Every epoch takes 8 WINDOW counted blocks and one more block for each
+    # discard: block 0 after reset and block 3 of every 256 cycles.
+    first = 0
+    for report in history:
+        blocks = report.cycles // BLOCK_CYCLES
+        hit = sum(1 for block in range(first, first + blocks) if block % 8 == 3 or block == 0)
+        assert blocks == 8 * GAP_WINDOW + report.discards and report.discards == hit, report.epoch
+        first += blocks
+    assert sum(report.discards for report in history) == first - 8 * 8 * GAP_WINDOW
+
+    # the gain loop runs, and the even rule never acts
+    assert any(gain != [16384] * 16 for gain in gains)
+    assert all(gain[0] == 16384 for gain in gains)
+    unguarded, _, unguarded_gains = gap_run(False)
+    assert unguarded_gains == gains
+    assert [report.action for report in unguarded] == [report.action for report in history]
+
+
+def test_gap_in_every_block_closes_no_epoch():
+    slots, window = 4, 32
+    every_block = [32 * block + 13 for block in range(8)]
+
+    # the whole stream at once
+    converter = Converter(GaussianNoise(300.0, seed=12), gaps=every_block)
+    cycles = 3 * window * 256 + 2
+    valid, ph0, samples = converter(0, cycles)
+    result = gather(valid, ph0, samples, slots, window, memory=StatisticsMemory())
+    print(f"gather: {result.epochs} epochs closed, {result.discards} blocks discarded")
+    assert result.epochs == 0 and result.discards == (cycles - 1 - 32) // 32 + 1
+    assert all(result.memory.word(0, phase, STAT_RECORD) == 0 for phase in range(PHASES))
+
+    # the closed loop stays in its first epoch and takes every block as a discard
+    calibrator = EpochCalibrator(converter, Settings(slots=slots, window=window))
+    for _ in range(3):
+        assert calibrator.run_epoch(block_limit=8 * window) is None
+    print(f"closed loop: {calibrator.discards} discards in {calibrator.block} blocks, epoch {calibrator.epoch}")
+    assert calibrator.discards == calibrator.block == 3 * 8 * window
+    assert calibrator.epoch == 0 and calibrator.history == [] and calibrator.generation == 0
+    assert calibrator.memory.samples == [0] * PHASES
+
+
+class Stall:
+    # Lose a cycle in every block from cycle first to cycle stop
+    def __init__(self, source, first, stop):
+        self.source = source
+        self.first = first
+        self.stop = stop
+
+    def __call__(self, start, stop):
+        valid, ph0, samples = self.source(start, stop)
+        cycles = np.arange(start, stop)
+        stalled = (cycles >= self.first) & (cycles < self.stop) & (cycles % BLOCK_CYCLES == 13)
+        return valid & ~stalled, ph0, samples
+
+
+def test_stalled_epoch_goes_on_after_the_gaps():
+    slots, window = 4, 32
+    first, stop = 100 * 32, 900 * 32
+    source = Stall(Converter(GaussianNoise(300.0, seed=13)), first, stop)
+    settings = Settings(slots=slots, window=window, freeze_inner=True, freeze_outer=True)
+    calibrator = EpochCalibrator(source, settings)
+
+    # stop in the middle of the stall, then run on
+    assert calibrator.run_epoch(block_limit=500) is None
+    assert calibrator.discards == 1 + 400 and calibrator.epoch == 0
+    reports = [calibrator.run_epoch() for _ in range(2)]
+    print("epochs:", [(report.epoch, report.discards, report.cycles) for report in reports])
+    assert reports[0].discards == 1 + 800 and reports[1].discards == 0
+    assert reports[0].cycles == (8 * window + 801) * 32 and reports[1].cycles == 8 * window * 32
+
+    # the stored epochs match one pass over the same stream
+    valid, ph0, samples = source(0, calibrator.block * 32 + 2)
+    result = gather(valid, ph0, samples, slots, window, memory=StatisticsMemory())
+    assert result.epochs == 2 and result.discards == calibrator.discards
+    for epoch in range(2):
+        assert record_counts(calibrator.memory, epoch) == [16 * slots * window] * PHASES
+        for phase in range(PHASES):
+            for stat in range(4):
+                assert calibrator.memory.word(epoch, phase, stat) == result.memory.word(epoch, phase, stat)
 
 
 def test_software_swap_clears_outer_sums_sr9():
@@ -262,18 +349,16 @@
     assert calibrator.run_epoch().action == "outer"
 
 
-def gain_run(gain_error, epochs, seed):
+def gain_run(gain_error, epochs, seed, gaps=()):
     gain = np.ones(16)
     gain[0] = 1 + gain_error
-    converter = Converter(GaussianNoise(300.0, seed=seed), gain=gain)
+    converter = Converter(GaussianNoise(300.0, seed=seed), gain=gain, gaps=gaps)
     settings = Settings(window=256, schedule_p=15, step_gain=64, freeze_outer=True)
     history = EpochCalibrator(converter, settings).run(epochs)
     return [report.coefficients.gain for report in history]
 
 
-def test_gain_reference_holds_the_level():
-    # sub-ADC 0 reads 8% high: the other 15 are matched to it
-    gains = gain_run(0.08, 50, seed=21)
+def gains_settle_to_reference(gains):
     target = 16384 * 1.08
     print("gains 0, 1 and 15 by epoch:", [(gain[0], gain[1], gain[15]) for gain in gains])
     assert all(gain[0] == 16384 for gain in gains)
@@ -282,6 +367,11 @@
     for gain in gains[40:]:
         assert all(abs(value - target) <= 4 * 64 for value in gain[1:]), gain
 
+
+def test_gain_reference_holds_the_level():
+    # sub-ADC 0 reads 8% high: the other 15 are matched to it
+    gains_settle_to_reference(gain_run(0.08, 50, seed=21))
+
     # matched sub-ADCs: the level stays where it is, with no random walk
     gains = gain_run(0.0, 60, seed=22)
     means = [sum(gain) / 16 for gain in gains]
@@ -290,3 +380,8 @@
     print("largest step count from 1.0 by epoch:", [max(abs(value - 16384) for value in gain) // 64 for gain in gains])
     assert all(abs(mean - 16384) <= 2 * 64 for mean in means)
     assert all(max(abs(value - 16384) for value in gain) <= 5 * 64 for gain in gains)
+
+
+def test_gain_settles_with_periodic_gap():
+    # cycle 100 of every 256 lost, as in the even rule's run
+    gains_settle_to_reference(gain_run(0.08, 50, seed=21, gaps=[100]))
--- a/model/tests/test_estimator.py
+++ b/model/tests/test_estimator.py
@@ -6,8 +6,8 @@
 import pytest
 
 from ical_model import (
-    LANES, Coefficients, StatisticsMemory, XorShift32, block_sums, correct, store_blocks,
-    taken_lanes,
+    LANES, Coefficients, StatisticsMemory, XorShift32, block_sums, closing_blocks, correct,
+    store_blocks, taken_lanes,
 )
 from literal import literal_blocks
 
@@ -108,7 +108,7 @@
             found[block] = None
             continue
         sums = {}
-        for lane in taken_lanes(block, slots):
+        for lane in taken_lanes(int(blocks.take[i]), slots):
             for parity in (0, 1):
                 phase = int(blocks.phase[i, parity, lane])
                 sums[phase] = [int(blocks.s1[i, parity, lane]), int(blocks.s2[i, parity, lane]),
@@ -118,6 +118,90 @@
     assert sum(v is None for v in found.values()) >= 3
 
 
+def test_first_counted_block_takes_lanes_from_zero():
+    slots, window = 2, 64
+    cycles = 256 * (window + 1) + 2
+    valid, ph0, samples = steady_stream(cycles)
+    out = correct(ph0, samples, Coefficients())
+    blocks = block_sums(valid[:-1], ph0[:-1], out[:-1], slots)
+
+    # block 0 is discarded, block 1 takes index 0
+    assert not blocks.good[0] and blocks.good[1:].all()
+    assert blocks.take[:10].tolist() == [0, 0, 1, 2, 3, 4, 5, 6, 7, 8]
+    assert taken_lanes(int(blocks.take[1]), slots) == [0, 1]
+
+    # the first window ends one block after 8 WINDOW blocks of the grid
+    assert closing_blocks(blocks, window) == [8 * window]
+
+    # the first epoch is complete and even
+    memory = StatisticsMemory()
+    memory.begin_epoch(0, 0)
+    assert store_blocks(memory, blocks, 0, 8 * window + 1) == 1
+    print("samples per phase in the first epoch:", memory.samples)
+    assert memory.samples == [16 * slots * window] * 16
+
+
+@pytest.mark.parametrize("slots", [2, 3, 4])
+def test_lanes_after_a_discarded_block(slots):
+    cycles = 32 * 24 + 2
+    valid, ph0, samples = steady_stream(cycles, ph0_start=5)
+
+    # lose a cycle inside block 3, and the last cycle of block 9, which also
+    # breaks block 10
+    valid[3 * 32 + 17] = False
+    valid[9 * 32 + 31] = False
+    out = correct(ph0, samples, Coefficients())
+    blocks = block_sums(valid[:-1], ph0[:-1], out[:-1], slots)
+    discarded = [int(block) for block in blocks.index[~blocks.good]]
+    assert discarded == [0, 3, 9, 10]
+
+    # a discarded block's lanes go to the next block
+    take = blocks.take.tolist()
+    print("take numbers by block:", take)
+    assert take[:13] == [0, 0, 1, 2, 2, 3, 4, 5, 6, 7, 7, 7, 8]
+    for block in (3, 9, 10):
+        assert taken_lanes(take[block], slots) == taken_lanes(take[block + 1], slots)
+    assert taken_lanes(take[4], slots) == [(2 * slots + j) % 8 for j in range(slots)]
+
+    # the eighth counted block, block 11, ends the first rotation
+    rotation_ends = [int(block) for block, number, good in zip(blocks.index, take, blocks.good)
+                     if good and number % 8 == 7]
+    assert rotation_ends == [11, 19]
+
+    # every phase gets 16 EST_SLOTS samples in each rotation of counted blocks
+    for first, stop in ((0, 12), (12, 20)):
+        memory = StatisticsMemory()
+        memory.begin_epoch(0, 0)
+        store_blocks(memory, blocks, first, stop)
+        assert memory.samples == [16 * slots] * 16, (first, stop)
+
+
+@pytest.mark.parametrize("step, even", [(8, True), (3, False), (4, False)])
+def test_ph0_step_and_even_rotation(step, even):
+    # Shift ph0 by step inside block 4, after three counted blocks. A shift of
+    # 8, as from a lost cycle, keeps every lane on its phases.
+    slots = 2
+    cycles = 32 * 14 + 2
+    valid, ph0, samples = steady_stream(cycles, ph0_start=1)
+    for n in range(4 * 32 + 9, cycles):
+        ph0[n] = (ph0[n] + step) % 16
+    out = correct(ph0, samples, Coefficients())
+    blocks = block_sums(valid[:-1], ph0[:-1], out[:-1], slots)
+    discarded = [int(block) for block in blocks.index[~blocks.good]]
+    assert discarded == [0, 4]
+
+    # store one rotation of counted blocks
+    rotation_end = [int(block) for block, take, good in zip(blocks.index, blocks.take, blocks.good)
+                    if good and take == 7][0]
+    assert rotation_end == 9
+    memory = StatisticsMemory()
+    memory.begin_epoch(0, 0)
+    store_blocks(memory, blocks, 0, rotation_end + 1)
+    print(f"ph0 step {step}: samples by phase {memory.samples}")
+    assert sum(memory.samples) == 8 * 16 * 2 * slots
+    assert (memory.samples == [16 * slots] * 16) == even
+
+
 def test_r_takes_lane_zero_of_next_cycle():
     cycles = 32 * 3
     valid = [True] * cycles
--- a/model/tests/test_memory.py
+++ b/model/tests/test_memory.py
@@ -7,7 +7,8 @@
 
 from ical_model import (
     LANES, PHASES, STAT_R, STAT_RECORD, STAT_S1, STAT_S2, WORD_MASK, Coefficients,
-    StatisticsMemory, XorShift32, block_sums, correct, gather, stat_address, taken_lanes, window_min,
+    StatisticsMemory, XorShift32, block_sums, closing_blocks, correct, gather, stat_address, taken_lanes,
+    window_min,
 )
 
 
@@ -66,44 +67,60 @@
     slots = 4
     window = window_min(slots)
     epoch_cycles = window * 256
-    epochs = 19
-    cycles = epochs * epoch_cycles + 2
+    windows = 19
+    cycles = windows * epoch_cycles + 2
     valid = np.ones(cycles, dtype=bool)
     ph0 = (11 + 8 * np.arange(cycles)) % 16
     samples = np.array(XorShift32(0xBADC0DE).cycles(cycles))
 
-    # epoch 6 is wholly invalid, epoch 9 has gaps and a ph0 jump
+    # window 6 is wholly invalid, window 9 has gaps and a ph0 jump
     valid[6 * epoch_cycles:7 * epoch_cycles] = False
     valid[9 * epoch_cycles + 1000:9 * epoch_cycles + 1010] = False
     ph0[9 * epoch_cycles + 2000:] = (ph0[9 * epoch_cycles + 2000:] + 3) % 16
 
-    print("gathering", epochs, "epochs over stale contents")
+    # A window of invalid cycles closes no epoch, and the discarded blocks
+    # push every later close back.
+    print("gathering", windows, "windows over stale contents")
     result = gather(valid, ph0, samples, slots, window, memory=StatisticsMemory(stale_words(3)))
-    assert result.epochs == epochs
+    epochs = result.epochs
+    assert epochs == windows - 2
 
     # add up the blocks again without the memory
     out = correct(ph0, samples, Coefficients())
     blocks = block_sums(valid[:-1], ph0[:-1], out[:-1], slots)
+    assert result.discards == np.count_nonzero(~blocks.good)
     fresh = np.zeros((epochs, PHASES, 4), dtype=object)
-    for i, block in enumerate(blocks.index.tolist()):
-        epoch = block // (8 * window)
+    for i, take in enumerate(blocks.take.tolist()):
+        epoch = take // (8 * window)
         if epoch >= epochs or not blocks.good[i]:
             continue
-        for lane in taken_lanes(block, slots):
+        for lane in taken_lanes(take, slots):
             for parity in (0, 1):
                 phase = int(blocks.phase[i, parity, lane])
                 fresh[epoch, phase] += [int(blocks.s1[i, parity, lane]),
                                         int(blocks.s2[i, parity, lane]),
                                         int(blocks.r[i, parity, lane]), 16]
 
-    # the ring holds epochs 3 to 18 exactly as fresh sums
+    # the ring holds epochs 1 to 16 exactly as fresh sums
     for epoch in range(epochs - 16, epochs):
         for phase in range(PHASES):
             totals = [result.memory.total(epoch, phase, stat) for stat in range(3)]
             assert totals == list(fresh[epoch, phase, :3]), (epoch, phase)
             assert result.memory.word(epoch, phase, STAT_RECORD) == fresh[epoch, phase, 3]
-    assert all(result.memory.word(6, phase, stat) == 0 for phase in range(16) for stat in range(4))
-    assert result.memory.word(9, 0, STAT_RECORD) < 16 * 4 * window
+
+    # the epoch over the invalid window lasts two windows and more
+    closes = closing_blocks(blocks, window)
+    spans = np.diff([-1] + closes).tolist()
+    print("blocks of each epoch:", spans)
+    stalled = next(epoch for epoch, last in enumerate(closes) if last * 32 >= 7 * epoch_cycles)
+    assert spans[stalled] > 2 * 8 * window
+
+    # Gaps keep every epoch even. The first block counted after the ph0 step
+    # has take index 2, and at four slots the lanes repeat every two indices,
+    # so that step leaves its epoch even too.
+    counts = [sorted(set(fresh[epoch, :, 3])) for epoch in range(epochs)]
+    print("sample counts by epoch:", counts)
+    assert counts == [[16 * slots * window]] * epochs
 
 
 def test_full_scale_window_dr8():
--- a/model/tests/test_vectors.py
+++ b/model/tests/test_vectors.py
@@ -118,7 +118,7 @@
         values[(word >> 72 & 0xF, word >> 64 & 0x3)] = word & ((1 << 64) - 1)
     for phase in range(16):
         count = values[(phase, 3)]
-        assert count in (samples, samples - 16)
+        assert count == samples
         assert values[(phase, 0)] == (-count << 15) & ((1 << 64) - 1)
         assert values[(phase, 1)] == count << 30
         assert values[(phase, 2)] == count << 30
