--- a/rtl/ical_estimator.v
+++ b/rtl/ical_estimator.v
@@ -66,7 +66,6 @@
         end
     end
 
-    wire [2:0] block_index = position[7:5];
     wire block_first = position[4:0] == 5'd0;
 
     // Block rule
@@ -104,7 +103,26 @@
 
     wire decided = block_first & block_live;
     wire decided_good = run_ok & step_ok;
-    wire decided_rotation = block_index == 3'd0;
+
+    // Rotation position of the counted blocks
+    // The index advances only after a counted block, so the lanes of a
+    // discarded block are taken again by the next one, and a rotation ends
+    // with its eighth counted block.
+    reg [2:0] take_index;
+
+    always @(posedge clock) begin
+        if (reset)
+            take_index <= 3'd0;
+        else if (decided & decided_good)
+            take_index <= take_index + 3'd1;
+    end
+
+    wire decided_rotation = (take_index == 3'd7) & decided_good;
+
+    // Pick the first cycle's lanes before the last step is checked. A block
+    // whose last step fails is discarded together with the next one, so the
+    // next block's lanes do not matter then.
+    wire [2:0] lane_index = block_first ? take_index + {2'b00, run_ok & block_live} : take_index;
 
     // Lane selection
     wire [15:0] lane_sample [0:7];
@@ -150,7 +168,7 @@
             select_good <= decided_good;
             select_rotation <= decided_rotation;
             select_ph0 <= tap_ph0_2;
-            select_block <= block_index;
+            select_block <= lane_index;
         end
     end
 
@@ -285,7 +303,7 @@
             localparam [2:0] SLOT = SLOT_NUMBER[2:0];
 
             // Pick the lane of this slot
-            wire [2:0] lane = block_index * SLOT_STEP + SLOT;
+            wire [2:0] lane = lane_index * SLOT_STEP + SLOT;
 
             reg [15:0] select_sample;
             reg [15:0] select_following;
