--- a/tb/ical_tb.sv
+++ b/tb/ical_tb.sv
@@ -11,7 +11,7 @@
   localparam longint NEVER = 64'sd1 <<< 60;
 
   // expected data of the ECO, in the patched copy of the sources
-  localparam string CASES = "build/ical_eco1/src/tests/cases/";
+  localparam string CASES = "build/ical_eco2/src/tests/cases/";
 
   // rising clk edges after rst_n rises: input cycle 0, and the first edge at which ddc_valid follows it
   localparam int CYCLE_ZERO_EDGE = 5;
@@ -2366,6 +2366,170 @@
       fail($sformatf("first access after the %s reset answered %0d, expected OKAY", which, response));
   endtask
 
+  // ------------------------------------------------------------------
+  // accesses withdrawn by an AXI reset
+  // ------------------------------------------------------------------
+
+  // Offer an access and take s_axi_aresetn low offset clk periods after the aclk edge at which the slave raises
+  // its ready outputs, dropping the valids at the same moment, as a master in reset must. No edge then sees a
+  // valid with its ready, so nothing is transferred. With core_too, rst_n also falls a quarter period before
+  // that edge, so the slave sees the core reset at the next one. The resets are held for three aclk cycles.
+  task automatic withdrawn_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                  input real offset, input bit core_too = 1'b0);
+    string kind;
+    int responses;
+    kind = $sformatf("%0s of %h", write ? "write" : "read", address);
+    responses = 0;
+
+    // offer the access
+    to_drive();
+    if (write) begin
+      s_axi_awaddr = address;
+      s_axi_wdata = data;
+      s_axi_wstrb = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+    end else begin
+      s_axi_araddr = address;
+      s_axi_arvalid = 1'b1;
+    end
+    if (core_too) begin
+      to_sample();
+      #(period_ns / 4.0);
+      drop_core_reset();
+    end
+
+    // withdraw it after the ready edge
+    @(posedge aclk);
+    #(offset * period_ns);
+    if (write ? !(s_axi_awready && s_axi_wready) : !s_axi_arready)
+      fail($sformatf("withdrawn %0s: the slave did not raise its ready outputs at the first aclk edge", kind));
+    s_axi_aresetn = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    accesses_since_axi_reset = 0;
+
+    // the next edge sees the ready outputs without their valids
+    to_sample();
+    if (write ? !(s_axi_awready && s_axi_wready) : !s_axi_arready)
+      fail($sformatf("withdrawn %0s: the ready outputs fell before the aclk edge after s_axi_aresetn fell", kind));
+
+    // hold the resets for three aclk cycles, then watch until a ready output may rise again
+    for (int edge_number = 1; edge_number <= 7; edge_number++) begin
+      @(posedge aclk);
+      #(offset * period_ns);
+      if (s_axi_bvalid || s_axi_rvalid) begin
+        responses++;
+        fail($sformatf("withdrawn %0s: %0s high %0d aclk edges after s_axi_aresetn fell, for an access that no edge transferred",
+                       kind, s_axi_bvalid ? "BVALID" : "RVALID", edge_number));
+      end
+      if (edge_number == 3) begin
+        s_axi_aresetn = 1'b1;
+        if (core_too)
+          rst_n = 1'b1;
+      end
+    end
+    $display("withdrawn: %0s withdrawn %0.2f clk periods after its ready edge (%0s), responses seen at %0d of 7 aclk edges",
+             kind, offset, core_too ? "core in reset too" : "core running", responses);
+  endtask
+
+  // A swap withdrawn by the AXI reset and then offered again moves GENERATION once
+  task automatic test_withdrawn_swap();
+    logic signed [31:0] entries [ENTRIES];
+    logic [31:0] status;
+    int start_generation;
+    stim_kind = STIM_RANDOM;
+    start_run();
+    read_info();
+    measure_latency();
+    write_ok(REG_CONTROL, 32'h3);
+    random_set(entries, 0);
+    program_shadow(entries);
+    read_status(status);
+    if (status[0] !== 1'b0)
+      fail("withdrawn_swap: STATUS.BUSY is set before the swap");
+    start_generation = int'(status[31:16]);
+
+    withdrawn_access(1'b1, REG_COMMAND, 32'h1, 0.25);
+    read_status(status);
+    if (int'(status[31:16]) != start_generation)
+      fail($sformatf("withdrawn_swap: GENERATION moved from %0d to %0d after a swap that no edge transferred",
+                     start_generation, status[31:16]));
+
+    // offer the same swap again
+    software_swap();
+    wait_switch_resolved();
+    read_status(status);
+    if (int'(status[31:16]) != start_generation + 1)
+      fail($sformatf("withdrawn_swap: GENERATION moved by %0d for the one swap transferred, expected 1",
+                     int'(status[31:16]) - start_generation));
+    $display("withdrawn: GENERATION %0d before the withdrawn swap, %0d after the swap offered again", start_generation,
+             status[31:16]);
+
+    // withdraw a write that meets the core reset at its ready edge; it must get no response
+    withdrawn_access(1'b1, REG_DEADBAND_OFFSET, 32'h0000_5A5A, 1.25, 1'b1);
+    write_ok(REG_DEADBAND_OFFSET, 32'h0000_5A5A);
+    read_expect(REG_DEADBAND_OFFSET, 32'h0000_5A5A, "(written after the withdrawn write and both resets)");
+    wait_edges(300);
+    drain_checks();
+  endtask
+
+  // A shadow write withdrawn by the AXI reset changes no entry
+  task automatic test_withdrawn_shadow();
+    localparam int ENTRY = 21;
+    logic [31:0] value;
+    stim_kind = STIM_RANDOM;
+    start_run();
+    read_info();
+    measure_latency();
+    write_ok(REG_CONTROL, 32'h3);
+    value = 32'h0000_6A5C;
+    if (entry_stored(ENTRY, value) == bank_shadow[ENTRY])
+      fail("withdrawn_shadow: the value of the withdrawn write equals the entry");
+
+    withdrawn_access(1'b1, REG_SHADOW + 12'(4 * ENTRY), value, 1.25);
+    check_bank_readback($sformatf("withdrawn_shadow: after a withdrawn write of %h to SHADOW[%0d]", value, ENTRY));
+
+    // offer the same write again
+    write_shadow(ENTRY, value);
+    read_expect(REG_SHADOW + 12'(4 * ENTRY), bank_shadow[ENTRY], "(written again after the withdrawn write)");
+    wait_edges(300);
+    drain_checks();
+  endtask
+
+  // A STAT_LOW read withdrawn by the AXI reset leaves STAT_HIGH as it was. With adc_valid low no block counts, so
+  // the SRAMs are free and keep the power-up words of the SRAM model, none with zero in bits 63 to 32.
+  task automatic test_withdrawn_stat();
+    logic [31:0] select, high_first, high_withdrawn, high, low;
+    stim_kind = STIM_RANDOM;
+    valid_held_low = 1'b1;
+    start_run();
+    read_info();
+    measure_latency();
+    select = {22'd0, 2'd1, 4'd5, 4'd3};
+    write_ok(REG_STAT_SELECT, select);
+    read_ok(REG_STAT_HIGH, high_first);
+
+    withdrawn_access(1'b0, REG_STAT_LOW, 32'h0, 0.75);
+    read_ok(REG_STAT_HIGH, high_withdrawn);
+    if (high_withdrawn !== high_first)
+      fail($sformatf("withdrawn_stat: STAT_HIGH reads %h after a STAT_LOW read that no edge transferred, expected %h as before",
+                     high_withdrawn, high_first));
+
+    // offer the same read again; the word it captures must differ, or the check above proves nothing
+    read_ok(REG_STAT_LOW, low);
+    read_ok(REG_STAT_HIGH, high);
+    if (high === high_first)
+      fail($sformatf("withdrawn_stat: the word of STAT_SELECT %h holds %h in bits 63 to 32, as STAT_HIGH did before",
+                     select, high));
+    $display("withdrawn: STAT_HIGH %h before the withdrawn STAT_LOW read, %h after it, %h after the read offered again",
+             high_first, high_withdrawn, high);
+    valid_held_low = 1'b0;
+    wait_edges(300);
+    drain_checks();
+  endtask
+
   // statistics words: the DUT against the model and an expect file
   task automatic compare_ring(string file_name, int first_slot, int slot_count, output int compared);
     logic [79:0] lines [1024];
@@ -4128,6 +4292,9 @@
       "swap":       fork test_swap(); join
       "registers":  fork test_registers(); join
       "resets":     fork test_resets(); join
+      "withdrawn_swap": fork test_withdrawn_swap(); join
+      "withdrawn_shadow": fork test_withdrawn_shadow(); join
+      "withdrawn_stat": fork test_withdrawn_stat(); join
       "stats_ring": fork test_stats_ring(); join
       "full_scale": fork test_full_scale(); join
       "loop_offset": fork test_loop_offset(); join
@@ -4228,6 +4395,7 @@
     // of release 1.0, whose further outer steps and phase sets are too long for the signed-off list
     case (test_name)
       "loop_offset":         parts = '{"loop_offset", "loop_skew_deadband", "loop_busy_write"};
+      "resets":              parts = '{"resets", "withdrawn_swap", "withdrawn_shadow", "withdrawn_stat"};
       "loop_schedule":       parts = '{"loop_schedule", "loop_schedule_swap"};
       "loop_skew":           if (full_depth) parts = '{"loop_skew_noise", "loop_skew_tones"};
                              else parts = '{"loop_skew_noise"};
