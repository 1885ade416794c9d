diff --git a/rtl/icu_arbiter.sv b/rtl/icu_arbiter.sv
--- a/rtl/icu_arbiter.sv
+++ b/rtl/icu_arbiter.sv
@@ -3,6 +3,7 @@
 // lowest lane. A losing lane falls back to its second-best segment if no lane's best claims
 // it, and fallbacks that meet on one segment are settled by the same rule. All index and
 // score comparisons are made in parallel; the pT entry number of the winner is registered.
+// A lane that wins a segment that another lane claimed in the same round is flagged contested.
 module icu_arbiter
     import icu_pkg::*;
 #(
@@ -17,6 +18,7 @@ module icu_arbiter
     input  logic [LANES-1:0][2:0]       row_class,
 
     output lane_result_t [LANES-1:0]    lane_result,
+    output logic [LANES-1:0]            contested,
     output logic [2:0]                  conflict_inc
 );
 
@@ -80,6 +82,23 @@ module icu_arbiter
         end
     end
 
+    // Wins over another claim in the same round
+    logic [LANES-1:0] best_shared;
+    logic [LANES-1:0] second_shared;
+    logic [LANES-1:0] contested_next;
+
+    always_comb begin
+        for (int i = 0; i < LANES; i++) begin
+            best_shared[i] = 1'b0;
+            second_shared[i] = 1'b0;
+            for (int j = 0; j < LANES; j++) begin
+                best_shared[i] = best_shared[i] | (claim[j] & same_best[i][j]);
+                second_shared[i] = second_shared[i] | (fallback[j] & same_second[i][j]);
+            end
+            contested_next[i] = (first_win[i] & best_shared[i]) | (second_win[i] & second_shared[i]);
+        end
+    end
+
     // Lane results and conflict count
     lane_result_t [LANES-1:0] result_next;
     logic [2:0]               conflict_next;
@@ -97,6 +116,7 @@ module icu_arbiter
 
     always_ff @(posedge clk) begin
         lane_result <= result_next;
+        contested <= contested_next;
     end
 
     always_ff @(posedge clk) begin
diff --git a/rtl/icu_output_stage.sv b/rtl/icu_output_stage.sv
--- a/rtl/icu_output_stage.sv
+++ b/rtl/icu_output_stage.sv
@@ -13,6 +13,7 @@ module icu_output_stage
     input  candidate_info_t [CANDIDATES-1:0]  candidate,
     input  logic [LANES-1:0]                  lane_valid,
     input  lane_output_t [LANES-1:0]          lane_output,
+    input  logic [LANES-1:0]                  contested,
     input  logic [LANES-1:0][4:0]             pt_code,
     input  logic [LANES-1:0][2:0]             pt_quality,
 
@@ -41,6 +42,7 @@ module icu_output_stage
                     if (lane_output[j].matched) begin
                         combined[j].matched = 1'b1;
                         combined[j].second_used = lane_output[j].second_used;
+                        combined[j].contested = contested[j];
                         combined[j].segment_index = lane_output[j].index;
                         combined[j].pt_code = pt_code[j];
                         combined[j].quality = pt_quality[j];
diff --git a/rtl/icu_pkg.sv b/rtl/icu_pkg.sv
--- a/rtl/icu_pkg.sv
+++ b/rtl/icu_pkg.sv
@@ -117,7 +117,8 @@ package icu_pkg;
     // Combined candidate, 32 bits
     typedef struct packed {
         logic       valid;
-        logic [3:0] reserved;
+        logic [2:0] reserved;
+        logic       contested;
         logic       matched;
         logic       beyond_lane;
         logic       second_used;
diff --git a/rtl/kerria_icu.sv b/rtl/kerria_icu.sv
--- a/rtl/kerria_icu.sv
+++ b/rtl/kerria_icu.sv
@@ -221,6 +221,8 @@ module kerria_icu
     logic [LANES-1:0][2:0]    row_class_sb;
     lane_result_t [LANES-1:0] lane_result;
     lane_output_t [LANES-1:0] lane_output;
+    logic [LANES-1:0]         contested_ar;
+    logic [LANES-1:0]         contested_prd;
     logic [LANES-1:0]         entry_half;
     logic [LANES-1:0][4:0]    pt_code;
     logic [LANES-1:0][2:0]    pt_quality;
@@ -373,6 +375,7 @@ module kerria_icu
         .second       (second),
         .row_class    (row_class_sb),
         .lane_result  (lane_result),
+        .contested    (contested_ar),
         .conflict_inc (conflict_inc)
     );
 
@@ -402,6 +405,7 @@ module kerria_icu
             lane_output[lane].index <= lane_result[lane].index;
             entry_half[lane] <= lane_result[lane].entry[0];
         end
+        contested_prd <= contested_ar;
     end
 
     // OUT: format and output registers
@@ -415,6 +419,7 @@ module kerria_icu
         .candidate   (candidate[STAGE_PRD]),
         .lane_valid  (lane_valid[STAGE_PRD]),
         .lane_output (lane_output),
+        .contested   (contested_prd),
         .pt_code     (pt_code),
         .pt_quality  (pt_quality),
         .out_valid   (out_valid),
