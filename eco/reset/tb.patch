--- a/tb/kerria_icu_tb.sv
+++ b/tb/kerria_icu_tb.sv
@@ -32,8 +32,6 @@
   localparam int REGION_WINDOW = 4;
   localparam int REGION_PT = 5;
 
-  // An access outstanding at a core reset must be answered within this many AXI edges of the assertion
-  localparam int SLVERR_DEADLINE = 4;
   localparam int AXI_TIMEOUT_TICKS = 2000;
   localparam longint WATCHDOG_CYCLES = 400000;
 
@@ -511,19 +509,36 @@
     int bready_mode;
     int rready_mode;
     bit axi_checks_armed;
-    longint axi_block_start;
-    longint axi_block_until;
-    // at the first edge after an AXI reset falls, readies of dropped accesses are still low
-    longint axi_unblocked_edge;
     bit prev_bvalid_held;
     logic [1:0] prev_bresp;
     bit prev_rvalid_held;
     logic [1:0] prev_rresp;
     logic [31:0] prev_rdata;
-    bit axi_reset_seen;
+    bit axi_abandoned [int];
 
-    function automatic bit axi_any_reset();
-      return pin_rst_n !== 1'b1 || pin_s_axi_aresetn !== 1'b1;
+    // Each reset pin has one two-flop synchronizer on s_axi_aclk, and the logic of both clocks is in
+    // reset at every edge before which its output is set. The output changes only at AXI edges, so a
+    // clk edge between two AXI edges and the AXI edge after it see the same value, and a pulse that no
+    // AXI edge samples reaches neither domain.
+    logic [1:0] rst_sync;
+    logic [1:0] aresetn_sync;
+
+    // Synchronizer output as seen at clk edges: bit 0 for the next edge, bit 1 for the last
+    logic [3:0] rst_at_clk;
+    logic [3:0] aresetn_at_clk;
+
+    function automatic void sample_clk_edge(logic core_pin, logic axi_pin, logic axi_edge);
+      if (axi_edge === 1'b1) begin
+        rst_sync = {rst_sync[0], core_pin};
+        aresetn_sync = {aresetn_sync[0], axi_pin};
+      end
+      rst_at_clk = {rst_at_clk[2:0], rst_sync[1]};
+      aresetn_at_clk = {aresetn_at_clk[2:0], aresetn_sync[1]};
+    endfunction
+
+    // Offset 1 is the next clk edge, 0 the last and -1 the one before the last
+    function automatic bit reset_acts(logic [3:0] history, int offset);
+      return history[1 - offset] !== 1'b1;
     endfunction
 
     // Response timing, for accesses that no reset or held READY disturbed
@@ -560,8 +575,8 @@
       axi_pair[id] = pair;
       axi_timed[id] = bready_mode == 0 && rready_mode == 0;
       axi_reset_epoch[id] = reset_epoch;
-      // the registered readies can still take an access at the first edge after rst_n falls: SLVERR, no effect
-      if (pin_rst_n !== 1'b1)
+      // the registered readies can still take an access at an edge where the AXI logic acts on rst_n: SLVERR, no effect
+      if (reset_acts(rst_at_clk, 1))
         axi_slverr_from[id] = edge_no + 1;
     endfunction
 
@@ -573,6 +588,85 @@
       check_latency(id);
     endfunction
 
+    // Low after an AXI edge at which the AXI logic was in reset, otherwise high on an idle channel
+    function automatic void check_readies(longint edge_no, logic ready_s [3], bit outstanding [3]);
+      bit held;
+      string channels;
+      string names [3];
+
+      names = '{"AW", "W", "AR"};
+      held = reset_acts(rst_at_clk, -1) || reset_acts(aresetn_at_clk, -1);
+      channels = "";
+      for (int ch = 0; ch < 3; ch++)
+        if (held ? ready_s[ch] !== 1'b0 : !outstanding[ch] && ready_s[ch] !== 1'b1)
+          channels = {channels, " ", names[ch]};
+      if (channels != "" && held)
+        fail($sformatf("AXI ready%s high at edge %0d, after an edge at which the AXI logic was in reset", channels, edge_no));
+      else if (channels != "")
+        fail($sformatf("AXI ready%s low at edge %0d on an idle channel", channels, edge_no));
+      for (int ch = 0; ch < 3; ch++)
+        if (outstanding[ch] && ready_s[ch] !== 1'b0)
+          fail($sformatf("AXI ready %0d high at edge %0d while its access is outstanding", ch, edge_no));
+    endfunction
+
+    // First sight of a response, and the SLVERR that rst_n owes an access still unanswered at the edge
+    // where the AXI logic acts on it
+    function automatic void track_answer(int id, longint edge_no, logic valid, bit core_reset_now);
+      string kind;
+      kind = "read";
+      if (axi_is_write[id])
+        kind = "write";
+      if (valid === 1'b1 && axi_presented[id] == 0) begin
+        axi_presented[id] = edge_no;
+        if (axi_slverr_from[id] == 0 && edge_no < axi_ready_edge[id] + 4)
+          fail($sformatf("%s %0d answered at AXI edge %0d, before it could have been served (accepted at edge %0d)",
+                         kind, id, edge_no - 1, axi_ready_edge[id]));
+      end
+      if (core_reset_now && axi_presented[id] == 0 && axi_slverr_from[id] == 0)
+        axi_slverr_from[id] = edge_no + 1;
+      if (axi_slverr_from[id] == edge_no && axi_presented[id] != edge_no)
+        fail($sformatf("%s %0d not answered at AXI edge %0d, where the AXI logic acts on rst_n", kind, id, edge_no - 1));
+    endfunction
+
+    // The master gives up the accesses that the slave has taken once it samples s_axi_aresetn low.
+    // They keep their place in the queues, because the slave holds their channels until its own reset.
+    function automatic void abandon_accesses();
+      if (write_order.size() != 0) begin
+        int id;
+        id = write_order[0];
+        if ((axi_aw_ok[id] || axi_w_ok[id]) && !axi_abandoned[id]) begin
+          if (axi_aw_ok[id] && axi_w_ok[id])
+            uncertain_writes.push_back(axi_write_record[id]);
+          axi_abandoned[id] = 1;
+          axi_dropped[id] = 1;
+          if (aw_queue.size() != 0 && aw_queue[0].id == id)
+            void'(aw_queue.pop_front());
+          if (w_queue.size() != 0 && w_queue[0].id == id)
+            void'(w_queue.pop_front());
+        end
+      end
+      foreach (read_order[k]) begin
+        axi_abandoned[read_order[k]] = 1;
+        axi_dropped[read_order[k]] = 1;
+      end
+    endfunction
+
+    // The AXI reset clears what the slave holds. An access that the master had not given up was taken
+    // after s_axi_aresetn rose, and is lost.
+    function automatic void drop_held_accesses(longint edge_no);
+      bit write_held;
+      write_held = write_order.size() != 0 && (axi_aw_ok[write_order[0]] || axi_w_ok[write_order[0]]);
+      if (write_held && !axi_abandoned[write_order[0]])
+        fail($sformatf("write %0d, taken after s_axi_aresetn rose, lost at AXI edge %0d", write_order[0], edge_no));
+      foreach (read_order[k])
+        if (!axi_abandoned[read_order[k]])
+          fail($sformatf("read %0d, taken after s_axi_aresetn rose, lost at AXI edge %0d", read_order[k], edge_no));
+      abandon_accesses();
+      if (write_held)
+        void'(write_order.pop_front());
+      read_order.delete();
+    endfunction
+
     function automatic void axi_step();
       longint edge_no;
       logic awready_s;
@@ -587,8 +681,9 @@
       int rid;
       bit outstanding [3];
       logic ready_s [3];
-      bit blocked;
-      bit allow;
+      bit master_active;
+      bit core_reset_now;
+      bit axi_reset_now;
       int new_write;
       axi_item_t item;
 
@@ -610,30 +705,27 @@
       ready_s[0] = awready_s;
       ready_s[1] = wready_s;
       ready_s[2] = arready_s;
-      blocked = (axi_any_reset() && edge_no >= axi_block_start) || edge_no <= axi_block_until;
+
+      // Resets at this edge. The master samples s_axi_aresetn at AXI edges and drives VALID and the
+      // response readies only after a high sample.
+      core_reset_now = reset_acts(rst_at_clk, 1);
+      axi_reset_now = reset_acts(aresetn_at_clk, 1);
+      master_active = aresetn_sync[0] === 1'b1;
+
+      if (watching) begin
+        watch_readies[edge_no] = {arready_s, wready_s, awready_s};
+        watch_responses[edge_no] = {rvalid_s, bvalid_s};
+      end
 
       if (axi_checks_armed) begin
-        // a response not taken stays, unless the AXI reset drops it
-        if (prev_bvalid_held && !axi_reset_seen && (bvalid_s !== 1'b1 || bresp_s !== prev_bresp))
+        // a response not taken stays, unless the AXI reset has just cleared it
+        if (prev_bvalid_held && !reset_acts(aresetn_at_clk, -1) && (bvalid_s !== 1'b1 || bresp_s !== prev_bresp))
           fail($sformatf("BVALID/BRESP changed before BREADY: bvalid %b bresp %b", bvalid_s, bresp_s));
-        if (prev_rvalid_held && !axi_reset_seen && (rvalid_s !== 1'b1 || rresp_s !== prev_rresp || rdata_s !== prev_rdata))
+        if (prev_rvalid_held && !reset_acts(aresetn_at_clk, -1) && (rvalid_s !== 1'b1 || rresp_s !== prev_rresp || rdata_s !== prev_rdata))
           fail($sformatf("RVALID/RRESP/RDATA changed before RREADY: rvalid %b rresp %b", rvalid_s, rresp_s));
-
-        for (int ch = 0; ch < 3; ch++) begin
-          if (blocked && !axi_any_reset() && edge_no <= axi_block_until && ready_s[ch] !== 1'b0)
-            fail($sformatf("AXI ready %0d high at edge %0d, before the third edge after reset (%0d)", ch, edge_no, axi_block_until));
-          else if (blocked && axi_any_reset() && ready_s[ch] !== 1'b0)
-            fail($sformatf("AXI ready %0d high at edge %0d while a reset is asserted", ch, edge_no));
-          if (outstanding[ch] && ready_s[ch] !== 1'b0)
-            fail($sformatf("AXI ready %0d high while its access is outstanding", ch));
-          if (!blocked && !outstanding[ch] && edge_no == axi_block_until + 1 && ready_s[ch] !== 1'b1)
-            fail($sformatf("AXI ready %0d not high at the third edge after reset (edge %0d)", ch, axi_block_until));
-          else if (!blocked && !outstanding[ch] && edge_no != axi_unblocked_edge && ready_s[ch] !== 1'b1)
-            fail($sformatf("AXI ready %0d low while its channel is idle (edge %0d, reset block from %0d until %0d)", ch, edge_no, axi_block_start, axi_block_until));
-        end
-
-        if (pin_s_axi_aresetn === 1'b0 && edge_no >= axi_block_start && (bvalid_s !== 1'b0 || rvalid_s !== 1'b0))
-          fail("BVALID or RVALID high during the AXI reset");
+        check_readies(edge_no, ready_s, outstanding);
+        if (reset_acts(aresetn_at_clk, -1) && (bvalid_s !== 1'b0 || rvalid_s !== 1'b0))
+          fail($sformatf("BVALID or RVALID high at edge %0d, after an edge at which the AXI logic was in reset", edge_no));
 
         if (bvalid_s === 1'b1 && !(wid >= 0 && axi_aw_ok[wid] && axi_w_ok[wid]))
           fail("BVALID without an accepted write");
@@ -642,33 +734,25 @@
         if ($isunknown(bvalid_s) || $isunknown(rvalid_s))
           fail("BVALID or RVALID unknown");
       end
-      axi_reset_seen = 0;
+      if (!master_active)
+        abandon_accesses();
 
-      // response presentation and the core-reset deadline
-      if (wid >= 0 && axi_aw_ok[wid] && axi_w_ok[wid]) begin
-        if (bvalid_s === 1'b1 && axi_presented[wid] == 0)
-          axi_presented[wid] = edge_no;
-        if (axi_slverr_from[wid] != 0 && axi_presented[wid] == 0 && edge_no > axi_slverr_from[wid] + SLVERR_DEADLINE - 2)
-          fail($sformatf("write %0d outstanding at a core reset not answered", wid));
-      end
-      if (rid >= 0) begin
-        if (rvalid_s === 1'b1 && axi_presented[rid] == 0)
-          axi_presented[rid] = edge_no;
-        if (axi_slverr_from[rid] != 0 && axi_presented[rid] == 0 && edge_no > axi_slverr_from[rid] + SLVERR_DEADLINE - 2)
-          fail($sformatf("read %0d outstanding at a core reset not answered", rid));
-      end
+      // response presentation and the answers that rst_n owes
+      if (wid >= 0 && axi_aw_ok[wid] && axi_w_ok[wid] && !axi_abandoned[wid])
+        track_answer(wid, edge_no, bvalid_s, core_reset_now);
+      if (rid >= 0 && !axi_abandoned[rid])
+        track_answer(rid, edge_no, rvalid_s, core_reset_now);
 
       // master outputs for this edge
-      allow = pin_s_axi_aresetn === 1'b1;
-      pin_s_axi_awvalid = allow && aw_queue.size() != 0 && aw_queue[0].not_before <= edge_no;
-      pin_s_axi_wvalid = allow && w_queue.size() != 0 && w_queue[0].not_before <= edge_no;
-      pin_s_axi_arvalid = allow && ar_queue.size() != 0 && ar_queue[0].not_before <= edge_no;
+      pin_s_axi_awvalid = master_active && aw_queue.size() != 0 && aw_queue[0].not_before <= edge_no;
+      pin_s_axi_wvalid = master_active && w_queue.size() != 0 && w_queue[0].not_before <= edge_no;
+      pin_s_axi_arvalid = master_active && ar_queue.size() != 0 && ar_queue[0].not_before <= edge_no;
       pin_s_axi_awaddr = pin_s_axi_awvalid ? aw_queue[0].addr : 16'(random32());
       pin_s_axi_wdata = pin_s_axi_wvalid ? w_queue[0].data : random32();
       pin_s_axi_wstrb = pin_s_axi_wvalid ? w_queue[0].strb : 4'(random32());
       pin_s_axi_araddr = pin_s_axi_arvalid ? ar_queue[0].addr : 16'(random32());
-      pin_s_axi_bready = bready_mode == 0 ? 1'b1 : bready_mode == 1 ? chance(50) : 1'b0;
-      pin_s_axi_rready = rready_mode == 0 ? 1'b1 : rready_mode == 1 ? chance(50) : 1'b0;
+      pin_s_axi_bready = master_active && (bready_mode == 0 ? 1'b1 : bready_mode == 1 ? chance(50) : 1'b0);
+      pin_s_axi_rready = master_active && (rready_mode == 0 ? 1'b1 : rready_mode == 1 ? chance(50) : 1'b0);
 
       // responses complete at this edge
       prev_bvalid_held = bvalid_s === 1'b1 && !pin_s_axi_bready;
@@ -677,10 +761,16 @@
       prev_rresp = rresp_s;
       prev_rdata = rdata_s;
       if (bvalid_s === 1'b1 && pin_s_axi_bready && wid >= 0 && axi_aw_ok[wid] && axi_w_ok[wid]) begin
-        resolve_write(wid, bresp_s);
+        if (axi_abandoned[wid])
+          fail($sformatf("write %0d answered at AXI edge %0d, after s_axi_aresetn had dropped it", wid, edge_no - 1));
+        else
+          resolve_write(wid, bresp_s);
         void'(write_order.pop_front());
       end
-      if (rvalid_s === 1'b1 && pin_s_axi_rready && rid >= 0) begin
+      if (rvalid_s === 1'b1 && pin_s_axi_rready && rid >= 0 && axi_abandoned[rid]) begin
+        fail($sformatf("read %0d answered at AXI edge %0d, after s_axi_aresetn had dropped it", rid, edge_no - 1));
+        void'(read_order.pop_front());
+      end else if (rvalid_s === 1'b1 && pin_s_axi_rready && rid >= 0) begin
         axi_done[rid] = 1;
         axi_resp[rid] = rresp_s;
         axi_data[rid] = rdata_s;
@@ -716,6 +806,9 @@
         else
           mark_ready(item.id, edge_no, wid >= 0 && axi_aw_ok[wid] && axi_w_ok[wid] && !axi_done[wid], -1);
       end
+
+      if (axi_reset_now)
+        drop_held_accesses(edge_no);
     endfunction
 
     function automatic void new_access(int id, bit is_write);
@@ -724,6 +817,7 @@
       axi_w_ok[id] = 0;
       axi_done[id] = 0;
       axi_dropped[id] = 0;
+      axi_abandoned[id] = 0;
       axi_resp[id] = 2'b01;
       axi_data[id] = '0;
       axi_ready_edge[id] = 0;
@@ -1192,75 +1286,109 @@
       model_load_ready = 0;
     endtask
 
-    // Resets
+    // Resets. These tasks drive the pins, and the model follows the synchronizer samples.
     task automatic core_reset_assert();
       pin_rst_n = 1'b0;
       reset_epoch++;
-      while (expect_queue.size() != 0 && expect_queue[expect_queue.size() - 1].out_cycle > cycle)
-        void'(expect_queue.pop_back());
-      ctrl_load = 0;
-      ctrl_read_lane = 0;
-      model_load_ready = 0;
-      load_state = 0;
-      for (int c = 0; c < 3; c++)
-        counter_model[c] = '0;
-      if (pin_s_axi_aresetn === 1'b1)
-        axi_block_start = aclk_edges + 2;
-      // accesses outstanding now must end in SLVERR unless already presented
+      // a table write in flight may or may not be done
       if (write_order.size() != 0) begin
         int id;
         id = write_order[0];
-        if (axi_aw_ok[id] && axi_w_ok[id] && !axi_done[id]) begin
-          axi_slverr_from[id] = aclk_edges + 2;
-          if (decode(axi_write_record[id].addr) >= REGION_WINDOW)
-            uncertain_writes.push_back(axi_write_record[id]);
-        end
+        if (axi_aw_ok[id] && axi_w_ok[id] && !axi_done[id] && decode(axi_write_record[id].addr) >= REGION_WINDOW)
+          uncertain_writes.push_back(axi_write_record[id]);
       end
-      if (read_order.size() != 0)
-        axi_slverr_from[read_order[0]] = aclk_edges + 2;
     endtask
 
     task automatic core_reset_release();
       pin_rst_n = 1'b1;
-      core_accept_from = cycle + 2;
-      if (pin_s_axi_aresetn === 1'b1)
-        axi_block_until = aclk_edges + 3;
     endtask
 
     task automatic axi_reset_assert();
       pin_s_axi_aresetn = 1'b0;
       reset_epoch++;
-      axi_unblocked_edge = aclk_edges + 1;
-      axi_reset_seen = 1;
-      if (pin_rst_n === 1'b1)
-        axi_block_start = aclk_edges + 2;
-      // accepted accesses are dropped, their writes may or may not reach the core
-      if (write_order.size() != 0) begin
-        int id;
-        id = write_order[0];
-        if (axi_aw_ok[id] || axi_w_ok[id]) begin
-          if (axi_aw_ok[id] && axi_w_ok[id])
-            uncertain_writes.push_back(axi_write_record[id]);
-          axi_dropped[id] = 1;
-          void'(write_order.pop_front());
-          if (aw_queue.size() != 0 && aw_queue[0].id == id)
-            void'(aw_queue.pop_front());
-          if (w_queue.size() != 0 && w_queue[0].id == id)
-            void'(w_queue.pop_front());
-        end
-      end
-      while (read_order.size() != 0)
-        axi_dropped[read_order.pop_front()] = 1;
-      prev_bvalid_held = 0;
-      prev_rvalid_held = 0;
     endtask
 
     task automatic axi_reset_release();
       pin_s_axi_aresetn = 1'b1;
-      if (pin_rst_n === 1'b1)
-        axi_block_until = aclk_edges + 3;
     endtask
 
+    // The core after the last clk edge. A frame sampled at an edge where the core is in reset is not
+    // taken, and where the core acts on the reset, frames still due are lost and the registers cleared.
+    function automatic void core_reset_model();
+      if (reset_acts(rst_at_clk, 1))
+        core_accept_from = cycle + 1;
+      if (!reset_acts(rst_at_clk, 0))
+        return;
+      while (expect_queue.size() != 0 && expect_queue[expect_queue.size() - 1].out_cycle >= cycle)
+        void'(expect_queue.pop_back());
+      ctrl_load = 0;
+      ctrl_read_lane = 0;
+      model_load_ready = 0;
+      load_state = 0;
+      for (int c = 0; c < 3; c++)
+        counter_model[c] = '0;
+    endfunction
+
+    // A reset pulse placed by module code: the pin falls fall_ns after the next clk edge and rises
+    // low_ns later, or with low_ns 0 is handed back to the pin variables low
+    bit pulse_active;
+    bit pulse_start;
+    bit pulse_axi;
+    real pulse_fall_ns;
+    real pulse_low_ns;
+
+    task automatic place_reset_pulse(bit axi_pin, real fall_ns, real low_ns);
+      pulse_axi = axi_pin;
+      pulse_fall_ns = fall_ns;
+      pulse_low_ns = low_ns;
+      pulse_active = 1;
+      pulse_start = 1;
+      reset_epoch++;
+    endtask
+
+    // Port history by clk edge and by AXI edge while a reset case is watched
+    bit watching;
+    logic watch_out_valid [longint];
+    bit watch_out_clear [longint];
+    logic [2:0] watch_readies [longint];
+    logic [1:0] watch_responses [longint];
+
+    function automatic void start_watch();
+      watch_out_valid.delete();
+      watch_out_clear.delete();
+      watch_readies.delete();
+      watch_responses.delete();
+      watching = 1;
+    endfunction
+
+    // Frames come out at clk edges first to last, or out_* are all 0 there
+    function automatic void expect_frames(string label, longint first, longint last, bit flowing);
+      string expected;
+      expected = "out_* all 0";
+      if (flowing)
+        expected = "a frame";
+      for (longint k = first; k <= last; k++)
+        if (!watch_out_valid.exists(k) || (flowing ? watch_out_valid[k] !== 1'b1 : !watch_out_clear[k])) begin
+          fail($sformatf("%s: out_valid %b at clk edge %0d, expected %s", label,
+                         watch_out_valid.exists(k) ? watch_out_valid[k] : 1'bx, k, expected));
+          return;
+        end
+    endfunction
+
+    // The readies in mask ({AR, W, AW}) as sampled at AXI edges first to last
+    function automatic void expect_readies(string label, logic [2:0] mask, longint first, longint last, bit high);
+      string expected;
+      expected = "low";
+      if (high)
+        expected = "high";
+      for (longint e = first; e <= last; e++)
+        if (!watch_readies.exists(e) || (watch_readies[e] & mask) !== (high ? mask : 3'b000)) begin
+          fail($sformatf("%s: readies {AR,W,AW} %b at AXI edge %0d, expected %s under %b", label,
+                         watch_readies.exists(e) ? watch_readies[e] : 3'bxxx, e, expected, mask));
+          return;
+        end
+    endfunction
+
     // Step to a tick at which the next clk edge is not an AXI edge, so that the AXI edge count is settled
     task automatic align_to_axi();
       while (s_axi_aclk !== 1'b1)
@@ -1303,17 +1431,16 @@
       pin_s_axi_awvalid = 1'b0;
       pin_s_axi_wvalid = 1'b0;
       pin_s_axi_arvalid = 1'b0;
-      pin_s_axi_bready = 1'b0;
-      pin_s_axi_rready = 1'b0;
       pin_s_axi_awaddr = '0;
       pin_s_axi_wdata = '0;
       pin_s_axi_wstrb = '0;
       pin_s_axi_araddr = '0;
 
-      // both resets from time 0
+      // Both resets from time 0. Nothing is judged for six AXI cycles, because the synchronizers have
+      // no clear and need two AXI edges, and the logic one more, before the reset takes hold.
       core_reset_assert();
       axi_reset_assert();
-      step(6);
+      step(12);
       xcheck_armed = 1;
       scoreboard_armed = 1;
       axi_checks_armed = 1;
@@ -2102,6 +2229,8 @@
       load_tables(TABLE_WORDS, 7);
       exit_load_mode();
       p = default_profile();
+      run_reset_phases(0, p);
+      run_reset_pulses(0, p);
       reg_write(ADDR_BEYOND, 32'h55);
       reg_write(ADDR_DROP, 32'h66);
 
@@ -2211,6 +2340,407 @@
       frames_expected_min = 500;
     endtask
 
+    bit traffic_on;
+
+    task automatic run_traffic(profile_t p);
+      while (traffic_on)
+        send_frame(random_frame(p));
+    endtask
+
+    function automatic string pin_name(bit axi_pin);
+      if (axi_pin)
+        return "s_axi_aresetn";
+      return "rst_n";
+    endfunction
+
+    function automatic string access_name(bit write_access);
+      if (write_access)
+        return "write";
+      return "read";
+    endfunction
+
+    function automatic string half_name(bit second_half);
+      if (second_half)
+        return "second";
+      return "first";
+    endfunction
+
+    function automatic string edge_name(int offset);
+      if (offset < 0)
+        return $sformatf("%0d", offset);
+      return $sformatf("+%0d", offset);
+    endfunction
+
+    // The pin rises in the first half of an AXI cycle, or in the second with late set. R1 and R2 are the
+    // AXI edges that then sample it high. Under rst_n the first frame taken is the one at the clk edge
+    // after R2, the fifth clk edge after a rise in the first half and the fourth after one in the second.
+    // The readies rise at R3 and take the write and read from the first AXI cycle after the rise at R4.
+    task automatic release_with_access(string label, bit axi_pin, bit late, logic [15:0] addr,
+                                       logic [31:0] data, logic [3:0] strb);
+      int write_id;
+      int read_id;
+      longint release_edge;
+      longint first_frame;
+
+      start_watch();
+      align_to_axi();
+      if (late)
+        step();
+      release_edge = aclk_edges;
+      first_frame = cycle - longint'(late) + 5;
+      if (axi_pin)
+        axi_reset_release();
+      else
+        core_reset_release();
+      write_id = post_write(addr, data, strb, release_edge + 1, release_edge + 1);
+      read_id = post_read(addr, release_edge + 1);
+      while (cycle < first_frame + 10)
+        step();
+      watching = 0;
+
+      label = {label, ", released in the ", half_name(late), " half of an AXI cycle"};
+      if (axi_pin) begin
+        expect_frames(label, first_frame - 4, first_frame + 10, 1);
+      end else begin
+        expect_frames(label, first_frame - 4, first_frame + 8, 0);
+        expect_frames(label, first_frame + 9, first_frame + 10, 1);
+      end
+      wait_access(write_id);
+      wait_access(read_id);
+      if (axi_ready_edge[write_id] != release_edge + 4 || axi_ready_edge[read_id] != release_edge + 4)
+        fail($sformatf("%s: first access after the release accepted at edges %0d/%0d, expected %0d", label,
+                       axi_ready_edge[write_id], axi_ready_edge[read_id], release_edge + 4));
+      check_write_response(write_id);
+      check_read_response(read_id, addr);
+    endtask
+
+    // The pin falls phase clk periods after AXI edge A0 and stays low. A1, A2 and A3 are the AXI edges
+    // after the fall: the synchronizer output rises after A2, the core acts from the clk edge after A2
+    // and the AXI logic from A3. The access is handshaked at A0 + handshake, before the fall or after it.
+    task automatic reset_phase_case(bit axi_pin, real phase, int handshake, bit write_access, bit extra_command,
+                                    bit hold_response, bit release_late);
+      string label;
+      int id;
+      logic [2:0] idle;
+      logic [31:0] ctrl_before;
+      longint edge_a0;
+      longint clk_a2;
+      longint handshake_edge;
+      bit served;
+
+      label = $sformatf("%s falling %0.2f clk periods after AXI edge A0, %s handshaked at A0%s", pin_name(axi_pin), phase,
+                        access_name(write_access), edge_name(handshake));
+      if (hold_response)
+        label = {label, ", response held"};
+      if (extra_command) begin
+        label = {label, ", after one more command"};
+        reg_check(ADDR_STATUS);
+      end
+      step(LATENCY + 4);
+      start_watch();
+      align_to_axi();
+      edge_a0 = aclk_edges + 3;
+      clk_a2 = cycle + 10;
+      handshake_edge = edge_a0 + handshake;
+      ctrl_before = ctrl_value();
+      if (hold_response) begin
+        bready_mode = 2;
+        rready_mode = 2;
+      end
+      if (!write_access)
+        id = post_read(ADDR_CTRL, handshake_edge);
+      else if (axi_pin)
+        id = post_write(ADDR_CTRL, ctrl_before, 4'b0010, handshake_edge, handshake_edge);
+      else
+        id = post_write(ADDR_CONFLICT, 32'h0000_0C00, 4'hF, handshake_edge, handshake_edge);
+      idle = write_access ? 3'b100 : 3'b011;
+
+      // the next clk edge is A0 - 2
+      step();
+      place_reset_pulse(axi_pin, (4.0 + phase) * period_ns, 0.0);
+      while (aclk_edges < edge_a0 + 5)
+        step();
+      watching = 0;
+
+      if (axi_ready_edge[id] != handshake_edge)
+        fail($sformatf("testbench: %s: handshake at AXI edge %0d", label, axi_ready_edge[id]));
+      expect_readies(label, idle, edge_a0 + 1, edge_a0 + 3, 1);
+      expect_readies(label, 3'b111, edge_a0 + 4, edge_a0 + 4, 0);
+      if (axi_pin) begin
+        expect_frames(label, clk_a2 - 5, clk_a2 + 5, 1);
+        if (watch_responses[edge_a0 + 4] !== 2'b00)
+          fail($sformatf("%s: {RVALID, BVALID} %b at AXI edge %0d, expected 00", label, watch_responses[edge_a0 + 4], edge_a0 + 4));
+        if (!axi_dropped[id])
+          fail($sformatf("%s: access completed, expected dropped", label));
+      end else begin
+        expect_frames(label, clk_a2 - 5, clk_a2, 1);
+        expect_frames(label, clk_a2 + 1, clk_a2 + 5, 0);
+        // served when its answer rises before A3, answered SLVERR at A3 otherwise
+        bready_mode = 0;
+        rready_mode = 0;
+        wait_access(id);
+        served = handshake < 0;
+        if (served && !(axi_presented[id] == handshake_edge + 4 && axi_resp[id] === OKAY && (write_access || axi_data[id] === ctrl_before)))
+          fail($sformatf("%s: answered %b (data %h) at AXI edge %0d, expected OKAY (data %h) at %0d", label, axi_resp[id],
+                         axi_data[id], axi_presented[id] - 1, ctrl_before, handshake_edge + 3));
+        else if (!served && !(axi_presented[id] == edge_a0 + 4 && axi_resp[id] === SLVERR))
+          fail($sformatf("%s: answered %b (data %h) at AXI edge %0d, expected SLVERR at A3 (%0d)", label, axi_resp[id],
+                         axi_data[id], axi_presented[id] - 1, edge_a0 + 3));
+      end
+
+      step(4);
+      if (axi_pin)
+        release_with_access(label, 1, release_late, ADDR_CTRL, 32'h0000_0200, 4'b0010);
+      else
+        release_with_access(label, 0, release_late, ADDR_DROP, 32'h0000_0D00 ^ 32'(edge_a0), 4'hF);
+    endtask
+
+    // One half of a write is taken at A1, A2 or A3 after the fall, the other after the release. Under
+    // rst_n the taken half stays and the write is served once it is complete. Under s_axi_aresetn the
+    // master gives the write up at A1, so the slave must drop the half it took.
+    task automatic reset_half_write_case(bit axi_pin, bit w_first, int taken_at, bit first_half);
+      string label;
+      int id;
+      int next_id;
+      longint edge_a1;
+      longint late_edge;
+      longint release_edge;
+      logic [31:0] value;
+
+      label = $sformatf("%s falling in the %s half of an AXI cycle with only the AW of a write taken at A%0d",
+                        pin_name(axi_pin), half_name(!first_half), taken_at);
+      if (w_first)
+        label = $sformatf("%s falling in the %s half of an AXI cycle with only the W of a write taken at A%0d",
+                          pin_name(axi_pin), half_name(!first_half), taken_at);
+      step(LATENCY + 4);
+      align_to_axi();
+      if (first_half)
+        step();
+
+      // the pin falls half a clk period after the next clk edge
+      edge_a1 = aclk_edges + 1 + longint'(first_half);
+      late_edge = edge_a1 + 12;
+      value = 32'h0000_0A00 ^ 32'(cycle);
+      if (w_first)
+        id = post_write(ADDR_DROP, value, 4'hF, late_edge, edge_a1 + taken_at - 1);
+      else
+        id = post_write(ADDR_DROP, value, 4'hF, edge_a1 + taken_at - 1, late_edge);
+      place_reset_pulse(axi_pin, 0.5 * period_ns, 0.0);
+      step(8);
+      if (!(w_first ? axi_w_ok[id] : axi_aw_ok[id]) || (w_first ? axi_aw_ok[id] : axi_w_ok[id]))
+        fail($sformatf("%s: halves taken AW %0d W %0d", label, axi_aw_ok[id], axi_w_ok[id]));
+      align_to_axi();
+      if (axi_pin)
+        axi_reset_release();
+      else
+        core_reset_release();
+      release_edge = aclk_edges;
+
+      if (axi_pin) begin
+        // the next write sends first the half that the dropped one had not, so a leftover half would pair with it
+        if (w_first)
+          next_id = post_write(ADDR_DROP, value ^ 32'h1, 4'hF, release_edge + 1, release_edge + 6);
+        else
+          next_id = post_write(ADDR_DROP, value ^ 32'h1, 4'hF, release_edge + 6, release_edge + 1);
+        wait_access(next_id);
+        check_write_response(next_id);
+        if (!axi_dropped[id])
+          fail($sformatf("%s: the write was not given up", label));
+      end else begin
+        wait_access(id);
+        check_write_response(id);
+        if (axi_ready_edge[id] != late_edge)
+          fail($sformatf("%s: write completed at AXI edge %0d, expected %0d", label, axi_ready_edge[id], late_edge));
+      end
+      reg_check(ADDR_DROP);
+    endtask
+
+    // Falls just after, in the middle of and just before the clk edges of an AXI cycle, with a read or a
+    // write handshaked two or one AXI edges before the one ahead of the fall, at that edge, or at one of
+    // the three after the fall. Each also after one more command, which turns the request toggle the
+    // other way. Responses presented before the core reset acts are held for a while in some cases.
+    task automatic run_reset_phases(bit axi_pin, profile_t p);
+      real phases [6];
+
+      phases = '{0.02, 0.5, 0.98, 1.02, 1.5, 1.98};
+      traffic_on = 1;
+      fork
+        run_traffic(p);
+        begin
+          foreach (phases[k])
+            for (int handshake = -2; handshake <= (axi_pin ? 1 : 3); handshake++)
+              for (int variant = 0; variant < 4; variant++)
+                reset_phase_case(axi_pin, phases[k], handshake, variant[0], variant[1],
+                                 !axi_pin && handshake < 0 && k % 2 == 1, variant[0] ^ handshake[0]);
+          for (int taken_at = 1; taken_at <= (axi_pin ? 1 : 3); taken_at++)
+            for (int variant = 0; variant < 4; variant++)
+              reset_half_write_case(axi_pin, variant[0], taken_at, variant[1]);
+          traffic_on = 0;
+        end
+      join
+      drain();
+      resolve_uncertain();
+      check_counters();
+      reg_check(ADDR_CTRL);
+    endtask
+
+    // A low pulse from fall to rise clk periods after AXI edge A_ref, with a read in flight from A_ref or
+    // not. The AXI edges 2, 4, ... clk periods after A_ref sample it when they fall inside it, A1 the
+    // first of them. A write, and a read when none is in flight, comes in the first AXI cycle after the
+    // pulse. A master that saw s_axi_aresetn low sends it after its first high sample, and the slave must
+    // not take it before R4, the fourth AXI edge to sample the pin high, as after a long reset.
+    task automatic reset_pulse_case(bit axi_pin, real fall, real rise, bit in_flight, bit extra_command);
+      string label;
+      int flight_id;
+      int write_id;
+      int read_id;
+      int samples;
+      logic [31:0] ctrl_before;
+      logic [1:0] resp;
+      longint edge_ref;
+      longint clk_ref;
+      longint edge_a1;
+      longint first_after;
+      longint accept_edge;
+      longint flight_answer;
+      longint answer_edge;
+      longint last_reset_clk;
+
+      samples = 0;
+      for (int k = 1; 2.0 * k < rise; k++)
+        if (2.0 * k > fall)
+          samples++;
+      label = $sformatf("%s low from %0.2f to %0.2f clk periods after an AXI edge, AXI edges inside %0d",
+                        pin_name(axi_pin), fall, rise, samples);
+      if (in_flight)
+        label = {label, ", read in flight"};
+      if (extra_command)
+        label = {label, ", after one more command"};
+      step(LATENCY + 4);
+      start_watch();
+      align_to_axi();
+      edge_ref = aclk_edges + 1;
+      edge_a1 = edge_ref + 1;
+      ctrl_before = ctrl_value();
+      flight_id = -1;
+      if (in_flight)
+        flight_id = post_read(ADDR_CTRL, edge_ref);
+
+      // the next clk edge is A_ref
+      step();
+      clk_ref = cycle + 1;
+      place_reset_pulse(axi_pin, fall * period_ns, (rise - fall) * period_ns);
+      first_after = edge_ref + longint'($ceil(rise / 2.0));
+      if (2.0 * (first_after - edge_ref) - 0.25 < rise)
+        first_after++;
+      accept_edge = first_after;
+      if (samples != 0 && axi_pin && accept_edge < edge_a1 + samples + 3)
+        accept_edge = edge_a1 + samples + 3;
+      else if (samples != 0 && !axi_pin && accept_edge > edge_a1 + 2 && accept_edge < edge_a1 + samples + 3)
+        accept_edge = edge_a1 + samples + 3;
+      write_id = post_write(ADDR_DROP, 32'h0000_0E00 ^ 32'(clk_ref), 4'hF, first_after, first_after);
+      read_id = -1;
+      if (!in_flight)
+        read_id = post_read(ADDR_DROP, first_after);
+      last_reset_clk = clk_ref + 2 * (samples + 2);
+      while (cycle < last_reset_clk + 12 || aclk_edges < edge_a1 + samples + 4)
+        step();
+      watching = 0;
+
+      if (!axi_pin && samples != 0) begin
+        expect_frames(label, clk_ref - 1, clk_ref + 4, 1);
+        expect_frames(label, clk_ref + 5, last_reset_clk + 9, 0);
+        expect_frames(label, last_reset_clk + 10, last_reset_clk + 11, 1);
+      end else begin
+        expect_frames(label, clk_ref - 1, last_reset_clk + 11, 1);
+      end
+      if (samples != 0) begin
+        expect_readies(label, in_flight ? 3'b011 : 3'b111, edge_a1, first_after < edge_a1 + 2 ? first_after : edge_a1 + 2, 1);
+        expect_readies(label, 3'b111, edge_a1 + 3, edge_a1 + samples + 2, 0);
+      end else begin
+        expect_readies(label, in_flight ? 3'b011 : 3'b111, edge_ref + 1, first_after, 1);
+      end
+
+      // the read in flight: cut at A3 or dropped when the pulse is sampled, served as usual otherwise
+      if (in_flight) begin
+        wait_access(flight_id);
+        if (samples != 0 && axi_pin) begin
+          if (!axi_dropped[flight_id])
+            fail($sformatf("%s: read in flight answered %b, expected dropped", label, axi_resp[flight_id]));
+        end else if (samples != 0) begin
+          if (axi_presented[flight_id] != edge_a1 + 3 || axi_resp[flight_id] !== SLVERR)
+            fail($sformatf("%s: read in flight answered %b at AXI edge %0d, expected SLVERR at A3 (%0d)", label,
+                           axi_resp[flight_id], axi_presented[flight_id] - 1, edge_a1 + 2));
+        end else if (axi_presented[flight_id] != edge_ref + 4 || axi_resp[flight_id] !== OKAY || axi_data[flight_id] !== ctrl_before) begin
+          fail($sformatf("%s: read in flight answered %b %h at AXI edge %0d, expected OKAY %h at %0d", label,
+                         axi_resp[flight_id], axi_data[flight_id], axi_presented[flight_id] - 1, ctrl_before, edge_ref + 3));
+        end
+      end
+
+      // the access after the pulse
+      wait_access(write_id);
+      if (read_id >= 0)
+        wait_access(read_id);
+      flight_answer = in_flight && !(samples != 0 && axi_pin) ? axi_presented[flight_id] : 0;
+      if (axi_ready_edge[write_id] != accept_edge || (read_id >= 0 && axi_ready_edge[read_id] != accept_edge)) begin
+        fail($sformatf("%s: access from the first AXI cycle after the pulse accepted at edge %0d%s, expected %0d", label,
+                       axi_ready_edge[write_id], read_id >= 0 ? $sformatf(" (read %0d)", axi_ready_edge[read_id]) : "", accept_edge));
+        if (axi_done[write_id] && axi_resp[write_id] === OKAY)
+          model_write(ADDR_DROP, axi_write_record[write_id].data, 4'hF, resp);
+      end else if (samples != 0 && !axi_pin && accept_edge <= edge_a1 + 2) begin
+        if (axi_resp[write_id] !== SLVERR || (read_id >= 0 && axi_resp[read_id] !== SLVERR) || axi_presented[write_id] != edge_a1 + 3)
+          fail($sformatf("%s: access taken at AXI edge %0d answered %b/%b at edge %0d, expected SLVERR at A3 (%0d)", label,
+                         accept_edge, axi_resp[write_id], read_id >= 0 ? axi_resp[read_id] : SLVERR,
+                         axi_presented[write_id] - 1, edge_a1 + 2));
+      end else begin
+        answer_edge = accept_edge + 3;
+        if (flight_answer + 1 > answer_edge)
+          answer_edge = flight_answer + 1;
+        if (axi_presented[write_id] != answer_edge + 1)
+          fail($sformatf("%s: write from the first AXI cycle after the pulse, accepted at AXI edge %0d, answered at %0d, expected %0d",
+                         label, accept_edge, axi_presented[write_id] - 1, answer_edge));
+        check_write_response(write_id);
+        if (read_id >= 0)
+          check_read_response(read_id, ADDR_DROP);
+      end
+    endtask
+
+    // Pulses inside either half of an AXI cycle, across the clk edge between two AXI edges, across one AXI
+    // edge and across two. The last command before a pulse is a counter write, which frames then count
+    // on from, so that a replay of it would show. Every one is shorter than the specified three AXI
+    // edges. A master that restarts at once can lose an access to an s_axi_aresetn pulse across one
+    // AXI edge only, so those cases run with +axi_reset_one_edge alone.
+    task automatic run_reset_pulses(bit axi_pin, profile_t p);
+      real falls [9];
+      real rises [9];
+      int edges_inside [9];
+
+      falls = '{0.15, 1.15, 0.7, 0.98, 0.02, 1.7, 1.98, 0.98, 1.98};
+      rises = '{0.85, 1.85, 1.3, 1.02, 1.98, 2.3, 2.02, 3.02, 4.02};
+      edges_inside = '{0, 0, 0, 0, 0, 1, 1, 1, 2};
+      foreach (falls[k])
+        for (int variant = 0; variant < 4; variant++) begin
+          if (axi_pin && edges_inside[k] == 1 && !$test$plusargs("axi_reset_one_edge"))
+            continue;
+          if (variant[1])
+            reg_check(ADDR_STATUS);
+          reg_write(ADDR_CTRL, 32'h0000_0200, 4'b0010);
+          reg_write(ADDR_BEYOND, 32'h0001_0000);
+          traffic_on = 1;
+          fork
+            run_traffic(p);
+            begin
+              reset_pulse_case(axi_pin, falls[k], rises[k], variant[0], variant[1]);
+              traffic_on = 0;
+            end
+          join
+          drain();
+          resolve_uncertain();
+          reg_check(ADDR_CTRL);
+          check_counters();
+        end
+    endtask
+
     // AXI reset alone, in mid-traffic and during a table load
     task automatic run_reset_axi();
       profile_t p;
@@ -2225,6 +2755,8 @@
       exit_load_mode();
       p = default_profile();
       p.beyond_percent = 60;
+      run_reset_phases(1, p);
+      run_reset_pulses(1, p);
 
       for (int round = 0; round < 2; round++) begin
         // the last command before the reset is a counter write that frames then move on from
@@ -2317,10 +2849,10 @@
         reg_check(ADDR_DROP);
       end
 
-      // A table read is handed to the core, then an AXI reset pulse of one clk cycle follows. Unless the core
-      // end of the toggle pair is reset too, it finishes the read after the request toggle went back to 0,
-      // runs the read again as a new command and so delays the first access after the reset. The second pass
-      // puts one access ahead, so that its table read is the third command after a reset whatever came before.
+      // A table read is handed to the core, then an AXI reset pulse of one clk cycle spans the clk edge
+      // between two AXI edges. No AXI edge samples it, so neither end of the toggle pair may see it: the
+      // read is answered at its usual edge with its own data, and the read behind it follows normally. The
+      // second pass puts one access ahead, so that the request toggle stands the other way.
       reg_write(ADDR_CTRL, {21'b0, 3'd1, 7'b0, 1'b1}, 4'b0011);
       for (int pass = 0; pass < 2; pass++) begin
         if (pass == 1)
@@ -2336,12 +2868,17 @@
         axi_reset_release();
         release_edge = aclk_edges;
         read_id = post_read(ADDR_CTRL, release_edge + 1);
+        wait_access(id);
         wait_access(read_id);
-        if (axi_ready_edge[read_id] != release_edge + 4)
-          fail($sformatf("first read after a short AXI reset accepted at edge %0d, expected %0d",
-                         axi_ready_edge[read_id], release_edge + 4));
+        check_read_response(id, table_addr(1, 9, 0));
+        if (axi_presented[id] != axi_ready_edge[id] + 5)
+          fail($sformatf("table read across a short AXI reset answered at edge %0d, expected %0d",
+                         axi_presented[id] - 1, axi_ready_edge[id] + 4));
+        if (axi_ready_edge[read_id] != axi_presented[id] + 1)
+          fail($sformatf("read behind a table read across a short AXI reset accepted at edge %0d, expected %0d",
+                         axi_ready_edge[read_id], axi_presented[id] + 1));
         if (axi_presented[read_id] != axi_ready_edge[read_id] + 4)
-          fail($sformatf("first read after a short AXI reset answered at edge %0d, expected %0d",
+          fail($sformatf("read behind a table read across a short AXI reset answered at edge %0d, expected %0d",
                          axi_presented[read_id] - 1, axi_ready_edge[read_id] + 3));
         check_read_response(read_id, ADDR_CTRL);
       end
@@ -2375,7 +2912,12 @@
 
     // Work of every falling clk edge: outputs, AXI master, idle frame pins
     function automatic void falling_edge();
+      core_reset_model();
       check_outputs();
+      if (watching) begin
+        watch_out_valid[cycle] = out_valid;
+        watch_out_clear[cycle] = out_valid === 1'b0 && out_sector === '0 && out_data === '0;
+      end
       if (s_axi_aclk === 1'b0)
         axi_step();
       pin_seg_valid = 1'b0;
@@ -2429,15 +2971,19 @@
       bready_mode = 0;
       rready_mode = 0;
       axi_checks_armed = 0;
-      axi_block_start = 0;
-      axi_block_until = 0;
-      axi_unblocked_edge = 0;
+      rst_sync = '0;
+      aresetn_sync = '0;
+      rst_at_clk = '0;
+      aresetn_at_clk = '0;
+      pulse_active = 0;
+      pulse_start = 0;
+      watching = 0;
+      traffic_on = 0;
       prev_bvalid_held = 0;
       prev_rvalid_held = 0;
       prev_bresp = '0;
       prev_rresp = '0;
       prev_rdata = '0;
-      axi_reset_seen = 0;
       sector_next = 0;
       ctrl_load = 0;
       ctrl_read_lane = 0;
@@ -2456,6 +3002,8 @@
       end
       pin_rst_n = 1'b0;
       pin_s_axi_aresetn = 1'b0;
+      pin_s_axi_bready = 1'b0;
+      pin_s_axi_rready = 1'b0;
       pin_seg_valid = 1'b0;
       pin_seg_sector = '0;
       pin_seg_data = '0;
@@ -2505,8 +3053,10 @@
   end
 
   function automatic void drive_pins();
-    rst_n = bench.pin_rst_n;
-    s_axi_aresetn = bench.pin_s_axi_aresetn;
+    if (!bench.pulse_active) begin
+      rst_n = bench.pin_rst_n;
+      s_axi_aresetn = bench.pin_s_axi_aresetn;
+    end
     seg_valid = bench.pin_seg_valid;
     seg_sector = bench.pin_seg_sector;
     seg_data = bench.pin_seg_data;
@@ -2541,6 +3091,36 @@
     bench.main();
   end
 
+  // Reset pins as the synchronizers sample them; the AXI clock has already risen when this runs
+  always @(posedge clk)
+    bench.sample_clk_edge(rst_n, s_axi_aresetn, s_axi_aclk);
+
+  // Reset pulses timed from a clk edge; drive_pins leaves the reset pins alone meanwhile
+  initial forever begin
+    @(posedge clk);
+    if (bench.pulse_start) begin
+      bench.pulse_start = 0;
+      #(bench.pulse_fall_ns);
+      drive_reset_pin(bench.pulse_axi, 1'b0);
+      if (bench.pulse_low_ns > 0.0) begin
+        #(bench.pulse_low_ns);
+        drive_reset_pin(bench.pulse_axi, 1'b1);
+      end else if (bench.pulse_axi) begin
+        bench.pin_s_axi_aresetn = 1'b0;
+      end else begin
+        bench.pin_rst_n = 1'b0;
+      end
+      bench.pulse_active = 0;
+    end
+  end
+
+  function automatic void drive_reset_pin(bit axi_pin, logic value);
+    if (axi_pin)
+      s_axi_aresetn = value;
+    else
+      rst_n = value;
+  endfunction
+
   always @(posedge clk)
     if (cycle > WATCHDOG_CYCLES) begin
       bench.fail("watchdog: the run did not finish");
