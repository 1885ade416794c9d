--- a/rtl/icu_axi_slave.sv
+++ b/rtl/icu_axi_slave.sv
@@ -218,8 +218,9 @@
         read_address <= s_axi_araddr[15:2];
     end
 
-    // Toggle protocol
-    a_single_command : assert property (@(posedge s_axi_aclk) disable iff (axi_reset)
+    // Toggle protocol. The synchronizer's flops power up unknown, so the check waits until the
+    // reset is known.
+    a_single_command : assert property (@(posedge s_axi_aclk) disable iff (axi_reset !== 1'b0)
         !(write_sent && read_sent));
 
 endmodule
--- a/rtl/icu_reset_sync.sv
+++ b/rtl/icu_reset_sync.sv
@@ -1,4 +1,7 @@
-// Reset synchronizer: asynchronous assert, release after two clk edges, bypassed in test mode
+// Reset synchronizer: two flops without asynchronous clear sample the reset pin, so that every
+// user of the output sees it change at one edge of the synchronizer's clock. The output rises at
+// the second edge that samples the pin low and falls at the second that samples it high.
+// Bypassed in test mode.
 module icu_reset_sync (
     input  logic clk,
     input  logic arst_n,
@@ -6,16 +9,12 @@
     output logic reset
 );
 
-    logic [1:0] release_stages;
+    logic [1:0] sync_stages;
 
-    always_ff @(posedge clk or negedge arst_n) begin
-        if (!arst_n) begin
-            release_stages <= 2'b00;
-        end else begin
-            release_stages <= {release_stages[0], 1'b1};
-        end
+    always_ff @(posedge clk) begin
+        sync_stages <= {sync_stages[0], arst_n};
     end
 
-    assign reset = test_mode ? ~arst_n : ~release_stages[1];
+    assign reset = test_mode ? ~arst_n : ~sync_stages[1];
 
 endmodule
--- a/rtl/kerria_icu.sv
+++ b/rtl/kerria_icu.sv
@@ -51,26 +51,16 @@
     // Scan chains are stitched in layout
     assign scan_out = 16'd0;
 
-    // Reset synchronizers, one per reset and domain
+    // Reset synchronizers, one per reset pin, on s_axi_aclk. The clk domain takes their outputs
+    // over timed paths and acts one clk edge before the AXI side, with no s_axi_aclk edge between.
+    // A pulse therefore reaches both domains or neither: with a synchronizer in each domain, the
+    // AXI side could see a reset late, or not at all, and take the core's cleared acknowledge
+    // toggle for an answer.
     logic core_reset;
     logic core_axi_reset;
     logic axi_reset;
     logic axi_core_reset;
 
-    icu_reset_sync u_core_reset_sync (
-        .clk       (clk),
-        .arst_n    (rst_n),
-        .test_mode (test_mode),
-        .reset     (core_reset)
-    );
-
-    icu_reset_sync u_core_axi_reset_sync (
-        .clk       (clk),
-        .arst_n    (s_axi_aresetn),
-        .test_mode (test_mode),
-        .reset     (core_axi_reset)
-    );
-
     icu_reset_sync u_axi_reset_sync (
         .clk       (s_axi_aclk),
         .arst_n    (s_axi_aresetn),
@@ -85,6 +75,9 @@
         .reset     (axi_core_reset)
     );
 
+    assign core_reset = axi_core_reset;
+    assign core_axi_reset = axi_reset;
+
     // Control group
     logic                load_mode;
     logic                load_ready;
