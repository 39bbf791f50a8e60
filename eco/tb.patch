--- a/tb/ical_tb.sv
+++ b/tb/ical_tb.sv
@@ -10,6 +10,9 @@
   localparam int CHECK_LAG = 600;
   localparam longint NEVER = 64'sd1 <<< 60;
 
+  // expected data of the ECO, in the patched copy of the sources
+  localparam string CASES = "build/ical_eco1/src/tests/cases/";
+
   // rising clk edges after rst_n rises: input cycle 0, and the first edge at which ddc_valid follows it
   localparam int CYCLE_ZERO_EDGE = 5;
   localparam int DDC_VALID_EDGE = 16;
@@ -265,6 +268,12 @@
   real         hold_delay [4];
   int          gap_rotation_cycle = -1;
   int          gap_rotation_cycle_second = -1;
+  int          gap_period = 0;
+  int          gap_offset = 0;
+  int          slip_period = 0;
+  int          slip_offset = 0;
+  logic [3:0]  slip_step = 4'd0;
+  logic [3:0]  ph0_slip = 4'd0;
   bit          valid_held_low = 1'b0;
 
   // lanes vectors
@@ -300,6 +309,10 @@
     ph0 = last_ph0 + 4'd8;
     valid = 1'b1;
 
+    // realign ph0 of the noise input periodically by a step that is not a multiple of 8
+    if (cycle >= 0 && slip_period > 0 && cycle % slip_period == slip_offset)
+      ph0_slip = ph0_slip + slip_step;
+
     case (stim_kind)
       STIM_RANDOM: begin
         for (int s = 0; s < 8; s++)
@@ -349,7 +362,7 @@
       end
       STIM_NOISE: begin
         int group;
-        ph0 = ph0_start + 4'(8 * cycle);
+        ph0 = ph0_start + ph0_slip + 4'(8 * cycle);
         group = int'(((cycle % 8) + 8) % 8);
         for (int s = 0; s < 8; s++) begin
           int  phase;
@@ -384,6 +397,8 @@
     endcase
     if (cycle >= 0 && (cycle % 256 == gap_rotation_cycle || cycle % 256 == gap_rotation_cycle_second))
       valid = 1'b0;
+    if (cycle >= 0 && gap_period > 0 && cycle % gap_period == gap_offset)
+      valid = 1'b0;
     if (valid_held_low)
       valid = 1'b0;
 
@@ -469,6 +484,8 @@
   logic [3:0] est_prev_ph0;
   logic [127:0] est_prev_out;
   int     est_good = 0;
+  int     est_take = 0;
+  longint est_counted = 0;
   longint est_block_s1 [16];
   longint est_block_s2 [16];
   longint est_block_r [16];
@@ -498,6 +515,8 @@
       est_count[p] = 0;
     end
     est_good = 0;
+    est_take = 0;
+    est_counted = 0;
     est_epoch = 0;
     est_discards = 0;
     est_closed = 0;
@@ -519,12 +538,10 @@
 
     // finish the previous cycle now that lane 0 of this one is known
     if (est_prev_cycle >= 0 && est_prev_cycle == cycle - 1) begin
-      int block;
-      block = int'(est_prev_cycle / 32) % 8;
       for (int j = 0; j < est_slots; j++) begin
         int lane, phase;
         longint x, next;
-        lane = (block * est_slots + j) % 8;
+        lane = (est_take * est_slots + j) % 8;
         phase = (int'(est_prev_ph0) + lane) % 16;
         x = out_sample(est_prev_out, lane);
         next = lane < 7 ? out_sample(est_prev_out, lane + 1) : out_sample(out, 0);
@@ -543,13 +560,13 @@
     else
       est_good = 1;
 
-    // block decision
+    // block decision, with the lanes moving on only after a counted block
     if (cycle >= 32 && cycle % 32 == 0) begin
-      longint block;
       int slot;
-      block = cycle / 32 - 1;
+      bit counted;
       slot = est_epoch % 16;
-      if (est_good >= 34) begin
+      counted = est_good >= 34;
+      if (counted) begin
         for (int p = 0; p < 16; p++) begin
           if (est_block_count[p] == 0)
             continue;
@@ -565,11 +582,16 @@
           end
           est_count[p] += est_block_count[p];
         end
+        est_take = (est_take + 1) % 8;
+        est_counted++;
       end else begin
         est_discards++;
       end
       est_clear_block();
-      if ((block + 1) % est_blocks_per_epoch == 0) begin
+
+      // an epoch ends with the last counted block of its last rotation
+      if (counted && est_take == 0 && est_counted >= est_blocks_per_epoch) begin
+        est_counted = 0;
         for (int p = 0; p < 16; p++) begin
           if (!est_mask[p]) begin
             est_ring[slot][p][0] = 0;
@@ -594,6 +616,57 @@
   endfunction
 
   // ------------------------------------------------------------------
+  // block decisions on the input side
+  // ------------------------------------------------------------------
+
+  // The block rule applied to each input cycle as it is captured, well ahead of the estimator model, so that
+  // the tests know at once where every epoch ends.
+  longint track_epoch_blocks = 64'sd1 <<< 30;
+  longint track_prev_cycle = -2000;
+  bit     track_prev_valid = 1'b0;
+  logic [3:0] track_prev_ph0 = 4'd0;
+  int     track_good = 0;
+  int     track_take = 0;
+  longint track_counted = 0;
+  int     track_closes = 0;
+  longint track_close_cycle [64];
+
+  function automatic void track_input(longint cycle, bit valid, logic [3:0] ph0);
+    if (cycle < 0)
+      return;
+    if (cycle == 0) begin
+      track_good = 0;
+      track_take = 0;
+      track_counted = 0;
+      track_closes = 0;
+    end
+
+    // chain of valid cycles advancing by 8
+    if (!valid)
+      track_good = 0;
+    else if (track_prev_cycle == cycle - 1 && track_prev_valid && ph0 == track_prev_ph0 + 4'd8)
+      track_good++;
+    else
+      track_good = 1;
+
+    // decide the block that ended with the last cycle, and end the epoch after its last rotation
+    if (cycle >= 32 && cycle % 32 == 0) begin
+      if (track_good >= 34) begin
+        track_take = (track_take + 1) % 8;
+        track_counted++;
+        if (track_take == 0 && track_counted >= track_epoch_blocks) begin
+          track_close_cycle[track_closes % 64] = cycle;
+          track_closes++;
+          track_counted = 0;
+        end
+      end
+    end
+    track_prev_cycle = cycle;
+    track_prev_valid = valid;
+    track_prev_ph0 = ph0;
+  endfunction
+
+  // ------------------------------------------------------------------
   // output checks, run a fixed lag behind the outputs
   // ------------------------------------------------------------------
 
@@ -754,6 +827,7 @@
     obs_data[now & RING_MASK] = ddc_data;
     obs_valid[now & RING_MASK] = ddc_valid;
     obs_gate[now & RING_MASK] = rst_n && core_run >= DDC_VALID_EDGE;
+    track_input(longint'(hist_n[now & RING_MASK]), hist_valid[now & RING_MASK], hist_ph0[now & RING_MASK]);
     if (scan_out !== 16'd0)
       fail($sformatf("scan_out is %h with scan_en low", scan_out));
     if (throughput_on) begin
@@ -1242,15 +1316,19 @@
   endtask
 
   longint epoch_seen_cycle = 0;
+  longint epoch_old_cycle = -1;
 
   // wait until STATUS.EPOCH leaves the given value
   task automatic wait_epoch_change(input int from_epoch, input int limit_edges, output int epoch, output bit seen);
     logic [31:0] status;
     longint deadline;
+    longint start;
     deadline = edge_total + limit_edges;
     seen = 1'b0;
     epoch = from_epoch;
+    epoch_old_cycle = -1;
     while (edge_total < deadline) begin
+      start = longint'(hist_n[edge_total & RING_MASK]);
       read_status(status);
       if (int'(status[7:4]) != from_epoch) begin
         epoch = int'(status[7:4]);
@@ -1258,6 +1336,9 @@
         seen = 1'b1;
         return;
       end
+
+      // the start of the last read that showed the old epoch
+      epoch_old_cycle = start;
       wait_edges(8);
     end
   endtask
@@ -1328,15 +1409,15 @@
     foreach (stim_lines[i]) stim_lines[i] = {104{1'b1}};
     foreach (expect_lines[i]) expect_lines[i] = {136{1'b1}};
     foreach (coef_lines[i]) coef_lines[i] = 'x;
-    fd = $fopen("tests/cases/lanes.coef.hex", "r");
+    fd = $fopen({CASES, "lanes.coef.hex"}, "r");
     if (fd == 0) begin
-      fail("tests/cases/lanes.coef.hex is missing");
+      fail({CASES, "lanes.coef.hex is missing"});
       return;
     end
     $fclose(fd);
-    $readmemh("tests/cases/lanes.coef.hex", coef_lines);
-    $readmemh("tests/cases/lanes.stim.hex", stim_lines);
-    $readmemh("tests/cases/lanes.expect.hex", expect_lines);
+    $readmemh({CASES, "lanes.coef.hex"}, coef_lines);
+    $readmemh({CASES, "lanes.stim.hex"}, stim_lines);
+    $readmemh({CASES, "lanes.expect.hex"}, expect_lines);
     file_length = 0;
     while (file_length < FILE_LINES && stim_lines[file_length][103:101] == 3'b000)
       file_length++;
@@ -2076,7 +2157,8 @@
     wait_edges(100);
     write_ok(REG_STEP, 32'h0011_2233);
 
-    // phase of lane 0 in even cycles: its SRAM takes the updates of every even block
+    // phase of lane 0 in even cycles: its SRAM takes the updates of every odd block, since the first counted
+    // block after reset is block 1 and takes lanes 0 and 1
     base = edge_total - longint'(hist_n[edge_total & RING_MASK]);
     phase = hist_ph0[base & RING_MASK];
     write_ok(REG_STAT_SELECT, {22'd0, 2'd0, phase, 4'd0});
@@ -2157,7 +2239,7 @@
     checked = 0;
     write_ok(REG_STEP, 32'h0011_2233);
 
-    // a record word in the SRAM that takes the updates of every even block, and the offset of its slowest read
+    // a record word in the SRAM that takes the updates of every odd block, and the offset of its slowest read
     phase = hist_ph0[(edge_total - longint'(hist_n[edge_total & RING_MASK])) & RING_MASK];
     read_stat_word(0, int'(phase), 3, word);
     slowest = 0;
@@ -2451,6 +2533,7 @@
         fail($sformatf("epoch %0d did not close", closed));
         return;
       end
+      check_close_time(epoch, closed);
       closed++;
     end
   endtask
@@ -2472,15 +2555,16 @@
     est_blocks_per_epoch = 8 * window_rotations;
     measure_latency();
 
-    // stop after the cycle that follows the last block of epoch 16, so epoch 17 stores nothing
-    valid_cycle_limit = 17 * 256 * window_rotations;
+    // Stop after the cycle that follows the last block of epoch 16, so epoch 17 stores nothing. Block 0 is
+    // discarded and epoch 0 takes blocks 1 to 8 W, so epoch 16 ends with block 17 x 8 W.
+    valid_cycle_limit = 17 * 256 * window_rotations + 32;
     wait_epochs_closed(17, close_wait_edges);
     write_ok(REG_WINDOW, 32'hFFFF);
     wait_edges(400);
     drain_checks();
     est_blocks_per_epoch = 1 << 30;
     $display("stats_ring: 17 epochs closed, the model closed %0d, reading the ring", est_closed);
-    compare_ring("tests/cases/stats_ring.expect.hex", 0, 16, compared);
+    compare_ring({CASES, "stats_ring.expect.hex"}, 0, 16, compared);
     select_with_reads();
 
     // DR-13: a core reset, then an invalid cycle inside a block and one right after a block
@@ -2495,7 +2579,6 @@
     write_ok(REG_CONTROL, 32'h3);
     write_window(16);
     est_blocks_per_epoch = 8 * window_rotations;
-    dr13_base = edge_total - longint'(hist_n[edge_total & RING_MASK]);
     inject_gap_at_cycle(32 * 42 + 1);
     inject_gap_at_cycle(32 * (est_blocks_per_epoch + 71));
     wait_epochs_closed(2, close_wait_edges);
@@ -2507,122 +2590,217 @@
       fail($sformatf("DISCARDS %0d, expected %0d", data, est_discards));
     compare_ring("", 0, 2, compared);
 
-    // the gap inside block 42 costs its own lanes, the gap right after block 70 of epoch 1 costs both blocks
-    begin
-      logic [63:0] word;
-      int full, lane, expected_count [2];
-      full = 16 * est_slots * window_rotations;
-      for (int p = 0; p < 16; p++) begin
-        lane = (p - int'(hist_ph0[dr13_base & RING_MASK]) + 16) % 8;
-        expected_count[0] = full - 16 * (block_takes_lane(0, lane) + block_takes_lane(42, lane));
-        expected_count[1] = full - 16 * (block_takes_lane(70, lane) + block_takes_lane(71, lane));
-        for (int e = 0; e < 2; e++) begin
-          read_stat_word(e, p, 3, word);
-          if (word[31:0] != expected_count[e])
-            fail($sformatf("DR-13: epoch %0d phase %0d (lane %0d) holds %0d samples, expected %0d", e, p, lane,
-                           word[31:0], expected_count[e]));
-        end
-      end
-      $display("stats_ring: record sample counts of epochs 0 and 1 checked against the discarded blocks");
-    end
+    // The next block takes the lanes of a discarded one, so both epochs hold every phase in full although
+    // they lost block 0 and block 42, and blocks 70 and 71 of epoch 1. Each ends later by its discards.
+    check_full_counts("DR-13", 0, 2);
 
     periodic_gap_run();
+    empty_phases_run();
   endtask
 
-  // One invalid cycle inside block 5 of every rotation. The block counter runs on, so block 5 never counts and
-  // its lanes 2 and 3 keep only what block 1 takes of them. A second gap in block 1 then leaves their four
-  // phases with no samples at all. Both make the epochs uneven while the loops run.
+  // One invalid cycle inside block 5 of every 256 input cycles, then a second in block 1, with the loops
+  // running. The next block takes the lanes of a discarded one, so every epoch stays even and the gain loop
+  // runs. A gap that moves through the blocks follows with the loops frozen, then a gap in every block.
   task automatic periodic_gap_run();
     logic signed [31:0] entries [ENTRIES];
-    logic signed [31:0] lost_offsets [16];
     logic [31:0] status;
-    logic [63:0] word;
-    logic [3:0] ph0_even;
-    bit lost [16];
-    longint base;
-    int epoch, full, lost_words;
-    bit swapped, offsets_moved;
-    $display("stats_ring: one invalid cycle in block 5 of every rotation, loops running");
+    bit swapped, gains_moved;
+    int epoch, compared;
+    $display("stats_ring: one invalid cycle in block 5 of every 256 cycles, loops running");
     assert_core_reset(1'b0);
     controller_model_reset();
     est_blocks_per_epoch = 128;
-    gap_free = 1'b0;
     wait_edges(8);
     release_core_reset();
     wait_edges(2);
     gap_rotation_cycle = 5 * 32 + 13;
     write_window(16);
     est_blocks_per_epoch = 8 * window_rotations;
-    if (est_slots != 2)
-      fail($sformatf("the periodic gap run expects EST_SLOTS 2, INFO reads %0d", est_slots));
-    full = 16 * est_slots * window_rotations;
 
-    // blocks 1 and 5 take lanes 2 and 3, which carry these four phases
-    base = edge_total - longint'(hist_n[edge_total & RING_MASK]);
-    ph0_even = hist_ph0[base & RING_MASK];
-    foreach (lost[p]) lost[p] = 1'b0;
-    for (int lane = 2; lane < 4; lane++) begin
-      lost[(int'(ph0_even) + lane) % 16] = 1'b1;
-      lost[(int'(ph0_even) + lane + 8) % 16] = 1'b1;
-    end
-
-    // one gap a rotation, epochs 0 and 1
+    // one gap in every 256 cycles, epochs 0 and 1
     epoch = 0;
     count_discards(1, 2, epoch);
 
-    // two gaps a rotation, epochs 2 and 3
-    $display("stats_ring: a second invalid cycle, in block 1 of every rotation");
+    // two gaps in every 256 cycles, epochs 2 and 3
+    $display("stats_ring: a second invalid cycle, in block 1 of every 256 cycles");
     gap_rotation_cycle_second = 1 * 32 + 13;
-    count_discards(2, 1, epoch);
-    for (int p = 0; p < 16; p++) lost_offsets[p] = bank_active[p];
-    count_discards(2, 1, epoch);
+    count_discards(2, 2, epoch);
 
     // freeze the loops so that nothing swaps while the records are read
     set_control(3);
-    offsets_moved = 1'b0;
-    for (int p = 0; p < 16; p++) begin
+    gains_moved = 1'b0;
+    for (int p = 1; p < 16; p++)
       if (bank_active[16 + p] != GAIN_ONE)
-        fail($sformatf("gain of phase %0d moved to %0d in uneven epochs", p, bank_active[16 + p]));
-      if (lost[p] && bank_active[p] != lost_offsets[p])
-        fail($sformatf("offset of phase %0d moved from %0d to %0d on an epoch with no samples of it", p,
-                       lost_offsets[p], bank_active[p]));
-      if (!lost[p] && bank_active[p] != 0)
-        offsets_moved = 1'b1;
-    end
-    if (!offsets_moved)
-      fail("no offset moved in four inner epochs with samples on twelve phases");
-
-    // records: half the samples on the four phases in epoch 1, none in epoch 3 and their totals written as 0
-    lost_words = 0;
-    for (int slot = 1; slot < 4; slot += 2)
-      for (int p = 0; p < 16; p++) begin
-        int expected;
-        expected = !lost[p] ? full : slot == 1 ? full / 2 : 0;
-        read_stat_word(slot, p, 3, word);
-        if (word[31:0] != expected)
-          fail($sformatf("slot %0d phase %0d holds %0d samples, expected %0d", slot, p, word[31:0], expected));
-        if (expected != 0)
-          continue;
-        for (int stat = 0; stat < 3; stat++) begin
-          read_stat_word(slot, p, stat, word);
-          lost_words++;
-          if (word !== 64'd0)
-            fail($sformatf("slot %0d phase %0d stat %0d of a phase with no samples reads %h, expected 0", slot, p,
-                           stat, word));
-        end
-      end
-    $display("stats_ring: record counts of epochs 1 and 3 checked, %0d totals of phases without samples read 0",
-             lost_words);
+        gains_moved = 1'b1;
+    if (!gains_moved)
+      fail("no gain moved in four inner epochs with gaps at the same place in every 256 cycles");
+    check_full_counts("stats_ring", 0, 4);
+
+    // a gap that moves 56 cycles earlier in each 256, and every fourth one on the last cycle of a block
+    $display("stats_ring: one invalid cycle in every 200, moving through the blocks, loops frozen");
     gap_rotation_cycle = -1;
     gap_rotation_cycle_second = -1;
+    gap_period = 200;
+    gap_offset = 7;
+    for (int close = 0; close < 2; close++) begin
+      follow_epoch(epoch, epoch, swapped, entries, status);
+      $display("stats_ring: close %0d %s with a moving gap", model_closes - 1, last_action);
+    end
+    check_full_counts("stats_ring", 4, 2);
+
+    // no block counts while a gap falls in every block
+    $display("stats_ring: one invalid cycle in every block, loops running");
+    gap_period = 32;
+    gap_offset = 13;
+    set_control(0);
+    every_block_gap(epoch);
+    gap_period = 0;
+
+    // the open epoch keeps the generation of its start, so the swap made during the gaps leaves it unclean
+    follow_epoch(epoch, epoch, swapped, entries, status);
+    $display("stats_ring: close %0d %s after the gaps in every block ended", model_closes - 1, last_action);
+    if (last_action != "unclean")
+      fail($sformatf("close %0d after a swap with no block counting was %s, expected unclean", model_closes - 1,
+                     last_action));
+    set_control(3);
+    check_full_counts("stats_ring", 6, 1);
+
+    // words of the epochs that began with the loops frozen, against the bench model
     wait_edges(300);
     drain_checks();
+    compare_ring("", 5, 2, compared);
     read_ok(REG_DISCARDS, status);
     if (status !== est_discards)
       fail($sformatf("DISCARDS is %0d, the bench model counts %0d", status, est_discards));
   endtask
 
-  // follow epoch closes with the loops running, and check that DISCARDS rises by the gaps in each rotation
+  // From reset, ph0 of the noise input is realigned by six phases in the middle of every second block. Only
+  // the other blocks count, and the lanes of each serve the same four phases as the last, so the other
+  // twelve phases end the epoch with no samples. Their totals are written as zero and their offsets hold.
+  task automatic empty_phases_run();
+    logic signed [31:0] entries [ENTRIES];
+    logic [31:0] status;
+    logic [63:0] word;
+    bit swapped;
+    int epoch, empty, compared;
+    $display("stats_ring: ph0 realigned by six phases in every second block, loops running");
+    assert_core_reset(1'b0);
+    controller_model_reset();
+    est_blocks_per_epoch = 128;
+    stim_kind = STIM_NOISE;
+    ph0_start = 4'd15;
+    ph0_slip = 4'd0;
+    slip_period = 64;
+    slip_offset = 48;
+    slip_step = 4'd6;
+    phase_steady = 1'b0;
+    wait_edges(8);
+    release_core_reset();
+    wait_edges(2);
+    write_window(16);
+    est_blocks_per_epoch = 8 * window_rotations;
+    epoch = 0;
+    follow_epoch(epoch, epoch, swapped, entries, status);
+    $display("stats_ring: close %0d %s, offset[5] %0d", model_closes - 1, last_action, entries[5]);
+    if (last_action != "inner, offsets only")
+      fail($sformatf("close %0d with four phases served was %s, expected inner, offsets only", model_closes - 1,
+                     last_action));
+    slip_period = 0;
+    set_control(3);
+
+    // At two slots the first counted block starts at ph0 5 and takes lanes 0 and 1, and each further one
+    // moves its lanes by two and ph0 by six. All 8 W blocks serve phases 5, 6, 13 and 14, 16 samples each.
+    if (est_slots != 2)
+      fail($sformatf("the run with ph0 realigned expects EST_SLOTS 2, INFO reads %0d", est_slots));
+    empty = 0;
+    for (int p = 0; p < 16; p++) begin
+      bit served;
+      served = p == 5 || p == 6 || p == 13 || p == 14;
+      read_stat_word(0, p, 3, word);
+      if (word[31:0] != (served ? 128 * window_rotations : 0))
+        fail($sformatf("phase %0d holds %0d samples with ph0 realigned in every second block", p, word[31:0]));
+      if (served)
+        continue;
+      empty++;
+      for (int stat = 0; stat < 3; stat++) begin
+        read_stat_word(0, p, stat, word);
+        if (word !== 64'd0)
+          fail($sformatf("stat %0d of phase %0d, which has no samples, reads %h, expected 0", stat, p, word));
+      end
+      if (entries[p] != 0)
+        fail($sformatf("offset of phase %0d moved to %0d in an epoch with no samples of it", p, entries[p]));
+    end
+    if (entries[5] == 0)
+      fail("the offset of phase 5 did not move, although it is served and reads high");
+    $display("stats_ring: %0d phases without samples, their totals read 0", empty);
+
+    wait_edges(300);
+    drain_checks();
+    compare_ring("", 0, 1, compared);
+    read_ok(REG_DISCARDS, status);
+    if (status !== est_discards)
+      fail($sformatf("DISCARDS is %0d, the bench model counts %0d", status, est_discards));
+  endtask
+
+  // Hold a gap in every block for longer than an epoch. No epoch may close and the controller stays idle,
+  // while DISCARDS counts every block, the statistics still answer and software can swap.
+  task automatic every_block_gap(int epoch);
+    logic [63:0] kept [2][16];
+    logic [63:0] word;
+    logic [31:0] status, first, last;
+    longint first_cycle, last_cycle;
+    int slots [2];
+
+    // records of the last closed epoch and of the open one, which is written only when it closes
+    slots = '{(epoch + 15) % 16, epoch};
+    for (int i = 0; i < 2; i++)
+      for (int p = 0; p < 16; p++)
+        read_stat_word(slots[i], p, 3, kept[i][p]);
+
+    // read DISCARDS mid-block, away from the block decisions
+    wait_block_position(20);
+    first_cycle = longint'(hist_n[edge_total & RING_MASK]);
+    read_ok(REG_DISCARDS, first);
+    for (int k = 0; k < 16; k++) begin
+      wait_edges(16 * window_rotations + 32);
+      read_status(status);
+      if (int'(status[7:4]) != epoch || status[0] !== 1'b0 || int'(status[31:16]) != generation)
+        fail($sformatf("STATUS %h with a gap in every block, expected EPOCH %0d, BUSY 0 and GENERATION %0d", status,
+                       epoch, generation));
+      for (int i = 0; i < 2; i++) begin
+        read_stat_word(slots[i], k, 3, word);
+        if (word !== kept[i][k])
+          fail($sformatf("record of slot %0d phase %0d changed from %h to %h with a gap in every block", slots[i], k,
+                         kept[i][k], word));
+      end
+
+      // swap from software halfway, with both loops frozen for the commands
+      if (k == 7) begin
+        set_control(3);
+        software_copy();
+        write_shadow(16 + 3, 32'h0000_4100);
+        software_swap();
+        wait_switch_resolved();
+        set_control(0);
+        $display("stats_ring: software swap with a gap in every block, GENERATION now %0d", generation);
+      end
+    end
+    wait_block_position(20);
+    last_cycle = longint'(hist_n[edge_total & RING_MASK]);
+    read_ok(REG_DISCARDS, last);
+    if (last - first != (last_cycle - first_cycle) / 32)
+      fail($sformatf("DISCARDS rose by %0d over %0d blocks with a gap in every block", last - first,
+                     (last_cycle - first_cycle) / 32));
+    $display("stats_ring: %0d cycles with a gap in every block, EPOCH held at %0d, DISCARDS went from %0d to %0d",
+             last_cycle - first_cycle, epoch, first, last);
+  endtask
+
+  // wait until the input cycle is at the given position in a block
+  task automatic wait_block_position(int position);
+    do @(negedge clk); while (hist_n[edge_total & RING_MASK] % 32 != position);
+  endtask
+
+  // follow epoch closes with the loops running, and check that DISCARDS rises by the gaps in every 256 cycles
   task automatic count_discards(int per_rotation, int closes, inout int epoch);
     logic signed [31:0] entries [ENTRIES];
     logic [31:0] status;
@@ -2636,17 +2814,17 @@
       follow_epoch(epoch, epoch, swapped, entries, status);
       $display("stats_ring: close %0d %s, offsets %0d %0d %0d %0d, gains %0d %0d", model_closes - 1, last_action,
                entries[0], entries[1], entries[2], entries[3], entries[16], entries[17]);
-      if (last_action != "inner, offsets only")
-        fail($sformatf("close %0d with gaps in every rotation was %s, expected inner, offsets only", model_closes - 1,
-                       last_action));
+      if (last_action != "inner")
+        fail($sformatf("close %0d with gaps at the same place in every 256 cycles was %s, expected inner",
+                       model_closes - 1, last_action));
     end
     wait_rotation_position(40);
     last_cycle = longint'(hist_n[edge_total & RING_MASK]);
     read_ok(REG_DISCARDS, last);
     if (last - first != per_rotation * (last_cycle - first_cycle) / 256)
-      fail($sformatf("DISCARDS rose by %0d over %0d rotations, expected %0d a rotation", last - first,
+      fail($sformatf("DISCARDS rose by %0d over %0d times 256 cycles, expected %0d in every 256", last - first,
                      (last_cycle - first_cycle) / 256, per_rotation));
-    $display("stats_ring: DISCARDS went from %0d to %0d over %0d rotations", first, last,
+    $display("stats_ring: DISCARDS went from %0d to %0d over %0d times 256 cycles", first, last,
              (last_cycle - first_cycle) / 256);
   endtask
 
@@ -2661,15 +2839,6 @@
     end
   endtask
 
-  longint dr13_base = 0;
-
-  function automatic int block_takes_lane(int block, int lane);
-    for (int j = 0; j < est_slots; j++)
-      if (((block % 8) * est_slots + j) % 8 == lane)
-        return 1;
-    return 0;
-  endfunction
-
   // make one input cycle invalid, by its index after the last core reset
   task automatic inject_gap_at_cycle(longint cycle);
     fork
@@ -2700,7 +2869,7 @@
     wait_epochs_closed(1, close_wait_edges);
     wait_edges(200);
     drain_checks();
-    compare_ring("tests/cases/full_scale.expect.hex", 0, 1, compared);
+    compare_ring({CASES, "full_scale.expect.hex"}, 0, 1, compared);
     stim_kind = STIM_RANDOM;
     wait_edges(40);
     measure_latency();
@@ -2733,7 +2902,7 @@
   longint model_sums [4];
   int     model_epoch_generation = 0;
   int     model_closes = 0;
-  bit     gap_free = 1'b1;
+  bit     phase_steady = 1'b1;
   int     runs_checked = 0;
   int     uneven_epochs = 0;
   int     idle_epochs = 0;
@@ -2746,7 +2915,10 @@
   task automatic write_window(int rotations);
     write_ok(REG_WINDOW, 32'(rotations));
     window_rotations = rotations < window_min() ? window_min() : rotations;
-    close_wait_edges = 256 * window_rotations + 2000;
+    track_epoch_blocks = 8 * window_rotations;
+
+    // every discarded block makes its epoch 32 cycles longer, so wait up to twice the length without gaps
+    close_wait_edges = 2 * 256 * window_rotations + 2000;
   endtask
 
   // R3-5: STEP and one DEADBAND register written while a run is busy, each from an old value to a new one
@@ -2945,6 +3117,55 @@
     return 32'(value);
   endfunction
 
+  // Epoch closes seen through STATUS.EPOCH, in input cycles after the cycle that follows the epoch's last
+  // block. The last block reaches the estimator 13 cycles after that cycle, through the output pipeline and
+  // the tap registers, and the records must be written before the next epoch's first block arrives 32 cycles
+  // later. A read that ends before the first bound must not show the new epoch, and one that starts after
+  // the second must not show the old one.
+  localparam int CLOSE_EARLIEST = 13;
+  localparam int CLOSE_LATEST = 45;
+  int closes_timed = 0;
+  int close_new_min = 1 << 30;
+  int close_old_max = -(1 << 30);
+
+  function automatic void check_close_time(int epoch, int close);
+    longint end_cycle;
+    if (epoch != (close + 1) % 16)
+      fail($sformatf("STATUS.EPOCH moved to %0d at close %0d after reset, expected %0d", epoch, close, (close + 1) % 16));
+    if (track_closes <= close) begin
+      fail($sformatf("epoch %0d after reset had closed by input cycle %0d, before its last counted block ended",
+                     close, epoch_seen_cycle));
+      return;
+    end
+    end_cycle = track_close_cycle[close % 64];
+    closes_timed++;
+    if (epoch_seen_cycle - end_cycle < close_new_min)
+      close_new_min = int'(epoch_seen_cycle - end_cycle);
+    if (epoch_old_cycle >= 0 && epoch_old_cycle - end_cycle > close_old_max)
+      close_old_max = int'(epoch_old_cycle - end_cycle);
+    if (epoch_seen_cycle - end_cycle < CLOSE_EARLIEST)
+      fail($sformatf("epoch %0d after reset had closed by input cycle %0d, %0d cycles after its last block ended at %0d",
+                     close, epoch_seen_cycle, epoch_seen_cycle - end_cycle, end_cycle));
+    if (epoch_old_cycle >= 0 && epoch_old_cycle - end_cycle > CLOSE_LATEST)
+      fail($sformatf("epoch %0d after reset was still open at input cycle %0d, %0d cycles after its last block ended at %0d",
+                     close, epoch_old_cycle, epoch_old_cycle - end_cycle, end_cycle));
+  endfunction
+
+  // every phase holds 16 EST_SLOTS samples in each rotation of the given epochs
+  task automatic check_full_counts(string label, int first_slot, int slots);
+    logic [63:0] word;
+    int full;
+    full = 16 * est_slots * window_rotations;
+    for (int e = first_slot; e < first_slot + slots; e++)
+      for (int p = 0; p < 16; p++) begin
+        read_stat_word(e % 16, p, 3, word);
+        if (word[31:0] != full)
+          fail($sformatf("%s: slot %0d phase %0d holds %0d samples, expected %0d", label, e % 16, p, word[31:0], full));
+      end
+    $display("%s: record counts of slots %0d to %0d checked, %0d samples on every phase", label, first_slot % 16,
+             (first_slot + slots - 1) % 16, full);
+  endtask
+
   // follow one epoch close: predict the controller's run from the statistics it read, then compare
   task automatic follow_epoch(input int from_epoch, output int epoch, output bit swapped,
                               output logic signed [31:0] entries [ENTRIES], output logic [31:0] status);
@@ -2969,6 +3190,7 @@
       fail("epoch did not close");
       return;
     end
+    check_close_time(epoch, model_closes);
     switch_new_set = -1;
     switch_low = edge_total - 300;
     switch_high = NEVER;
@@ -2993,8 +3215,8 @@
         even = 1'b0;
     end
     clean = closing_generation == model_epoch_generation;
-    if (gap_free && even != (model_closes > 0))
-      fail($sformatf("epoch %0d after reset is %s with gap-free input", model_closes, even ? "even" : "uneven"));
+    if (phase_steady && !even)
+      fail($sformatf("epoch %0d after reset is uneven, with ph0 advancing by 8 on every cycle", model_closes));
     if (!even)
       uneven_epochs++;
 
@@ -3319,7 +3541,8 @@
       if (close >= 2 && close % 3 != 1) begin
         delay = inner ? inner_delays[(close - 3) / 3] : outer_delays[(close - 2) / 3];
         split_band = inner ? 0 : 2;
-        target = (close + 1) * 256 * window_rotations + delay;
+        // block 0 is discarded, so epoch e ends with block 8 W (e + 1), one block past 256 W (e + 1) cycles
+        target = (close + 1) * 256 * window_rotations + 32 + delay;
         while (hist_n[edge_total & RING_MASK] < target)
           @(negedge clk);
 
@@ -3366,53 +3589,64 @@
     drain_checks();
   endtask
 
-  // Sub-ADC 0 reads 8% high and the other 15 are matched: gain 0 holds and the others climb to it
+  // Sub-ADC 0 reads 8% high and the other 15 are matched: gain 0 holds and the others climb to it. The second
+  // pass loses one input cycle in block 5 of every 256. Every epoch still holds the same samples of every
+  // phase, so the gains must take the same path as without the gap.
   task automatic gain_reference_run();
     logic signed [31:0] entries [ENTRIES];
     logic [31:0] status;
+    logic signed [31:0] path [8];
     int epoch, step;
     real target;
     longint previous;
     bit swapped;
-    $display("loop_offset: sub-ADC 0 8%% high, gain loop running with STEP.GAIN 255");
-    assert_core_reset(1'b0);
-    controller_model_reset();
-    noise_offset_phase = -1;
-    noise_gain_phase = 0;
-    noise_gain = 1.08;
-    wait_edges(8);
-    release_core_reset();
-    wait_edges(4);
-    write_window(16);
-    step = 255;
-    set_loop_registers(32'h0000_010F, 32'h0001_0001 | (step << 8), 32'h2);
-    target = 1.08 * 16384.0;
-    previous = 16384;
-    epoch = 0;
-    for (int e = 0; e < 8; e++) begin
-      follow_epoch(epoch, epoch, swapped, entries, status);
-      $display("loop_offset: gain epoch %0d %-20s gain[0] %0d gain[1] %0d gain[15] %0d", e, last_action, entries[16],
-               entries[17], entries[31]);
-      if (entries[16] != GAIN_ONE)
-        fail($sformatf("gain epoch %0d: gain of the reference sub-ADC 0 moved to %0d", e, entries[16]));
-      for (int p = 2; p < 16; p++)
-        if (entries[16 + p] != entries[17])
-          fail($sformatf("gain epoch %0d: gain of phase %0d is %0d, phase 1 has %0d", e, p, entries[16 + p],
-                         entries[17]));
-
-      // the first epoch holds the discarded first block, so it is uneven and leaves the gains alone
-      if (e == 0 && longint'(entries[17]) != previous)
-        fail($sformatf("gain epoch 0 is uneven, yet the gains moved to %0d", entries[17]));
-      if (e > 0 && real'(previous) < target - 40.0 && longint'(entries[17]) != previous + step)
-        fail($sformatf("gain epoch %0d: gain of phase 1 went from %0d to %0d, expected one step up towards %0.1f", e,
-                       previous, entries[17], target));
-      if (e > 0 && real'(previous) > target + 40.0 && longint'(entries[17]) != previous - step)
-        fail($sformatf("gain epoch %0d: gain of phase 1 went from %0d to %0d, expected one step down towards %0.1f", e,
-                       previous, entries[17], target));
-      previous = longint'(entries[17]);
+    for (int pass = 0; pass < 2; pass++) begin
+      $display("loop_offset: sub-ADC 0 8%% high, gain loop running with STEP.GAIN 255%s",
+               pass == 0 ? "" : ", one invalid cycle in block 5 of every 256 cycles");
+      assert_core_reset(1'b0);
+      controller_model_reset();
+      noise_offset_phase = -1;
+      noise_gain_phase = 0;
+      noise_gain = 1.08;
+      gap_rotation_cycle = pass == 0 ? -1 : 5 * 32 + 13;
+      wait_edges(8);
+      release_core_reset();
+      wait_edges(4);
+      write_window(16);
+      step = 255;
+      set_loop_registers(32'h0000_010F, 32'h0001_0001 | (step << 8), 32'h2);
+      target = 1.08 * 16384.0;
+      previous = 16384;
+      epoch = 0;
+      for (int e = 0; e < 8; e++) begin
+        follow_epoch(epoch, epoch, swapped, entries, status);
+        $display("loop_offset: gain epoch %0d %-20s gain[0] %0d gain[1] %0d gain[15] %0d", e, last_action,
+                 entries[16], entries[17], entries[31]);
+        if (entries[16] != GAIN_ONE)
+          fail($sformatf("gain epoch %0d: gain of the reference sub-ADC 0 moved to %0d", e, entries[16]));
+        for (int p = 2; p < 16; p++)
+          if (entries[16 + p] != entries[17])
+            fail($sformatf("gain epoch %0d: gain of phase %0d is %0d, phase 1 has %0d", e, p, entries[16 + p],
+                           entries[17]));
+
+        // every epoch is even, the first one included, so the gains step from the first close on
+        if (real'(previous) < target - 40.0 && longint'(entries[17]) != previous + step)
+          fail($sformatf("gain epoch %0d: gain of phase 1 went from %0d to %0d, expected one step up towards %0.1f", e,
+                         previous, entries[17], target));
+        if (real'(previous) > target + 40.0 && longint'(entries[17]) != previous - step)
+          fail($sformatf("gain epoch %0d: gain of phase 1 went from %0d to %0d, expected one step down towards %0.1f",
+                         e, previous, entries[17], target));
+        if (pass == 0)
+          path[e] = entries[17];
+        else if (entries[17] != path[e])
+          fail($sformatf("gain epoch %0d with the gap: gain of phase 1 is %0d, without the gap it was %0d", e,
+                         entries[17], path[e]));
+        previous = longint'(entries[17]);
+      end
+      if (real'(previous) < target - step || real'(previous) > target + step)
+        fail($sformatf("gains 1 to 15 ended at %0d, not within one step of %0.1f", previous, target));
     end
-    if (real'(previous) < target - step || real'(previous) > target + step)
-      fail($sformatf("gains 1 to 15 ended at %0d, not within one step of %0.1f", previous, target));
+    gap_rotation_cycle = -1;
   endtask
 
   // SR-4 uneven epochs and the counts of frozen loops, and SR-9 with a software swap while idle
@@ -3433,8 +3667,13 @@
     noise_gain_phase = 10;
     noise_gain = 1.02;
     noise_amplitude = 1000;
-    gap_rotation_cycle = 100;
-    gap_free = 1'b0;
+
+    // A gap no longer makes an epoch uneven, since the next block takes the lanes of a discarded one. A slip of
+    // ph0 by one phase at input cycle 100 of every 256 moves the phases under the lanes instead.
+    slip_period = 256;
+    slip_offset = 100;
+    slip_step = 4'd1;
+    phase_steady = 1'b0;
 
     // hold phase 12 above the offset range, so its offset saturates once set near 2047
     noise_dc_phase = swap_while_idle ? 12 : -1;
@@ -3455,16 +3694,18 @@
               fail($sformatf("gain of phase %0d moved to %0d in uneven epochs", p, bank_active[16 + p]));
           if (bank_active[5] == 0)
             fail("the offset loop did not run in uneven epochs");
-          gap_rotation_cycle = -1;
+          slip_period = 0;
         end
+        6: phase_steady = 1'b1;
         9: begin
           set_deadbands(0, 30000, 0);
           for (int p = 0; p < 16; p++) gains_before[p] = bank_active[16 + p];
         end
         // Discard the first block of epoch 11 while the controller reads the records of
         // epoch 10. The stall it leaves must not change the even verdict of epoch 10.
+        // Epoch 10 has no gap, so it ends 256 W cycles after epoch 9.
         10:
-          inject_gap_at_cycle(epoch_seen_cycle / 256 * 256 + window_rotations * 256 + 16);
+          inject_gap_at_cycle(track_close_cycle[9] + window_rotations * 256 + 16);
         11:
           if (bank_active[16 + noise_gain_phase] >= gains_before[noise_gain_phase])
             fail("the gain of the high-gain phase did not fall in even inner epochs");
@@ -3617,7 +3858,8 @@
     approach_steps = 0;
     label = "";
     failed_sets = "";
-    phase_sets = name inside {"loop_skew_tones", "loop_polarity_third", "loop_polarity_third_noise"};
+    phase_sets = name inside {"loop_skew_tones", "loop_polarity_third", "loop_polarity_third_noise",
+                              "loop_polarity_third_gap"};
 
     // loop settings
     case (name)
@@ -3648,19 +3890,23 @@
         step_size = 64;
         passes = 2;
       end
-      "loop_polarity_third", "loop_polarity_third_noise": begin
+      "loop_polarity_third", "loop_polarity_third_noise", "loop_polarity_third_gap": begin
         // Run the first phase set of each part to outer step 7, two steps into the tight bound.
-        // The other sets and steps 8 to 12 take about 2.9 M cycles, which +full adds.
+        // The other sets and steps 8 to 12 take about 5.2 M cycles, which +full adds.
         schedule = 32'h0201;
         step_size = 64;
         outer_steps = full_depth ? 12 : 7;
-        if (name == "loop_polarity_third") begin
+        if (name == "loop_polarity_third_noise") begin
+          passes = full_depth ? 2 : 1;
+        end else begin
           passes = full_depth ? 4 : 1;
           approach_steps = $rtoi(skew_null(1.0 / 3.0, 3));
-        end else begin
-          passes = full_depth ? 2 : 1;
         end
-        tone_noise = name == "loop_polarity_third" ? 0.0 : 1.0;
+        tone_noise = name == "loop_polarity_third_noise" ? 1.0 : 0.0;
+
+        // the clean tone again, with one invalid cycle in block 5 of every 256 cycles
+        if (name == "loop_polarity_third_gap")
+          gap_rotation_cycle = 5 * 32 + 13;
       end
       default: begin
         set_tone(0, 0.3613, 1500.0, 0.7);
@@ -3689,9 +3935,10 @@
           control = pass == 0 ? 32'h5 : 32'h1;
           outer_steps = pass == 0 ? 1 : 12;
         end
-        "loop_polarity_third": begin
+        "loop_polarity_third", "loop_polarity_third_gap": begin
           set_tone(0, 1.0 / 3.0, 990.0, third_phases[pass]);
-          label = $sformatf("1/3, phase %0.1f", third_phases[pass]);
+          label = $sformatf("1/3, phase %0.1f%s", third_phases[pass],
+                            name == "loop_polarity_third_gap" ? ", one invalid cycle in every 256" : "");
         end
         "loop_polarity_third_noise": begin
           set_tone(0, 1.0 / 3.0, 990.0, noisy_phases[pass]);
@@ -3722,7 +3969,7 @@
       check_approach(label == "" ? name : $sformatf("%s, %s", name, label), approach_steps, skews);
       if (name == "loop_skew_tones")
         check_skews_near_null($sformatf(" with %s", label), 2, 3, skews);
-      if (name == "loop_polarity_third" || name == "loop_polarity_third_noise")
+      if (name inside {"loop_polarity_third", "loop_polarity_third_noise", "loop_polarity_third_gap"})
         check_polarity_convergence(label, skew_null(1.0 / 3.0, 3), outer_steps, skews);
       if (phase_sets) begin
         outcome = "met";
@@ -3738,7 +3985,7 @@
 
     // verdict
     case (name)
-      "loop_skew_tones", "loop_polarity_third", "loop_polarity_third_noise":
+      "loop_skew_tones", "loop_polarity_third", "loop_polarity_third_noise", "loop_polarity_third_gap":
         if (failed_sets == "")
           $display("%s: all %0d phase sets within the bounds", name, passes);
         else
@@ -3859,7 +4106,7 @@
   function automatic longint part_edges(string part);
     case (part)
       "stats_ring": return 700_000;
-      "loop_offset": return 600_000;
+      "loop_offset": return 720_000;
       "loop_schedule", "loop_schedule_swap": return 500_000;
       "loop_polarity", "loop_polarity_negative": return 1_800_000;
       "loop_skew_window": return 1_800_000;
@@ -3868,6 +4115,7 @@
       "loop_busy_write": return 250_000;
       "loop_skew_tones": return 5_000_000;
       "loop_polarity_third", "loop_polarity_third_noise": return full_depth ? 5_000_000 : 450_000;
+      "loop_polarity_third_gap": return full_depth ? 5_700_000 : 520_000;
       "full_scale": return 60_000;
       default: return 40_000;
     endcase
@@ -3887,7 +4135,7 @@
       "loop_skew_deadband": fork test_skew_deadband(); join
       "loop_busy_write": fork test_busy_write(); join
       "loop_skew_noise", "loop_skew_window", "loop_skew_tones", "loop_polarity", "loop_polarity_negative",
-      "loop_polarity_third", "loop_polarity_third_noise":
+      "loop_polarity_third", "loop_polarity_third_noise", "loop_polarity_third_gap":
         fork test_skew(part); join
       default: fail($sformatf("unknown test %s", part));
     endcase
@@ -3930,6 +4178,12 @@
     for (int t = 0; t < 4; t++) hold_delay[t] = 0.0;
     gap_rotation_cycle = -1;
     gap_rotation_cycle_second = -1;
+    gap_period = 0;
+    gap_offset = 0;
+    slip_period = 0;
+    slip_offset = 0;
+    slip_step = 4'd0;
+    ph0_slip = 4'd0;
     valid_held_low = 1'b0;
     file_length = 0;
     file_position = 0;
@@ -3942,7 +4196,8 @@
     est_blocks_per_epoch = 128;
     est_restart();
     est_slots = 4;
-    gap_free = 1'b1;
+    track_epoch_blocks = 64'sd1 <<< 30;
+    phase_steady = 1'b1;
     uneven_epochs = 0;
     idle_epochs = 0;
     last_action = "";
@@ -3976,7 +4231,7 @@
       "loop_schedule":       parts = '{"loop_schedule", "loop_schedule_swap"};
       "loop_skew":           if (full_depth) parts = '{"loop_skew_noise", "loop_skew_tones"};
                              else parts = '{"loop_skew_noise"};
-      "loop_polarity_third": parts = '{"loop_polarity_third", "loop_polarity_third_noise"};
+      "loop_polarity_third": parts = '{"loop_polarity_third", "loop_polarity_third_noise", "loop_polarity_third_gap"};
       default:               parts = '{test_name};
     endcase
 
@@ -4001,6 +4256,9 @@
     $display("FIGURE cycles %0d", edge_total);
     $display("SUMMARY run %s: %0d cycles checked, %0d valid samples, %0d swaps found at the outputs, %0d AXI responses, %0d controller runs checked, %0d rounding ties",
              test_name, checked_cycles, checked_samples, switches_resolved, axi_handshakes, runs_checked, rounding_ties);
+    if (closes_timed > 0)
+      $display("epoch closes: %0d timed, new epoch first read %0d cycles and old epoch last read %0d cycles after the end of the last block",
+               closes_timed, close_new_min, close_old_max);
     if (latency_seen != 11)
       fail("no latency measurement of 11 edges");
     if (axi_violations != 0)
