--- a/rtl/ical_axi_slave.v
+++ b/rtl/ical_axi_slave.v
@@ -114,9 +114,16 @@
                 // ends with SLVERR. Gating the ready outputs with the core
                 // reset would leave a clk to output path of half an aclk
                 // period.
+                //
+                // The synchronous AXI reset asserts only at the second edge
+                // after s_axi_aresetn falls, so by this edge the master may
+                // have dropped its valids in reset. The access is taken
+                // only if its valids are still high, and dropped otherwise.
                 WRITE_ACCEPT: begin
                     write_ready <= 1'b0;
-                    if (core_in_reset) begin
+                    if (!(s_axi_awvalid && s_axi_wvalid)) begin
+                        state <= IDLE;
+                    end else if (core_in_reset) begin
                         response_slverr <= 1'b1;
                         write_response_valid <= 1'b1;
                         state <= WRITE_RESPONSE;
@@ -132,7 +139,9 @@
 
                 READ_ACCEPT: begin
                     read_ready <= 1'b0;
-                    if (core_in_reset) begin
+                    if (!s_axi_arvalid) begin
+                        state <= IDLE;
+                    end else if (core_in_reset) begin
                         response_slverr <= 1'b1;
                         read_data <= 32'd0;
                         read_response_valid <= 1'b1;
