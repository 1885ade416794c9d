--- a/tb/icu_model_pkg.sv
+++ b/tb/icu_model_pkg.sv
@@ -33,6 +33,7 @@
     pick_t second    [CANDIDATES];
     bit win1         [CANDIDATES];
     bit win2         [CANDIDATES];
+    bit contested    [CANDIDATES];
     logic [191:0] out_data;
     int conflict_inc;
     int beyond_inc;
@@ -169,6 +170,7 @@
       r.second[i] = '{default: 0};
       r.win1[i] = 0;
       r.win2[i] = 0;
+      r.contested[i] = 0;
       claim[i] = 0;
       lose1[i] = 0;
       fallback[i] = 0;
@@ -206,6 +208,17 @@
             r.win2[i] = 0;
     end
 
+    // contested: a rival on the assigned segment in the round that assigned it
+    for (int i = 0; i < CANDIDATES; i++)
+      for (int j = 0; j < CANDIDATES; j++) begin
+        if (j == i)
+          continue;
+        if (r.win1[i] && claim[j] && r.best[j].index == r.best[i].index)
+          r.contested[i] = 1;
+        if (r.win2[i] && fallback[j] && r.second[j].index == r.second[i].index)
+          r.contested[i] = 1;
+      end
+
     // output words
     for (int j = 0; j < CANDIDATES; j++) begin
       logic [31:0] candidate;
@@ -230,6 +243,7 @@
         word[23:19] = chosen.index[4:0];
         word[24] = r.win2[j];
         word[26] = 1'b1;
+        word[27] = r.contested[j];
       end
       if (lose1[j])
         r.conflict_inc++;
--- a/tb/kerria_icu_tb.sv
+++ b/tb/kerria_icu_tb.sv
@@ -8,6 +8,7 @@
 
   localparam int LATENCY = 10;
   localparam int SECTORS = 24;
+  localparam int FLAG_CASES = 18;
 
   localparam logic [15:0] ADDR_CTRL = 16'h0000;
   localparam logic [15:0] ADDR_STATUS = 16'h0004;
@@ -124,6 +125,10 @@
     logic [191:0] data;
     int conflict_inc;
     int beyond_inc;
+    bit stated;
+    string label;
+    logic [191:0] stated_mask;
+    logic [191:0] stated_value;
   } expect_t;
 
   typedef struct {
@@ -342,6 +347,7 @@
     expect_t expect_queue [$];
     int frames_checked;
     int frames_dropped;
+    int contested_words [2];
     int frames_expected_min;
     int max_latency_seen;
     bit scoreboard_armed;
@@ -374,14 +380,81 @@
       r = model_frame(e.seg, e.cand, window_model, pt_model, lanes);
       for (int j = 0; j < CANDIDATES; j++)
         if (e.data[32*j +: 32] !== got[32*j +: 32])
-          $display("  candidate %0d: cand %h expected %h got %h | best v%0d i%0d s%0d q%0d second v%0d i%0d s%0d q%0d win1 %0d win2 %0d",
+          $display("  candidate %0d: cand %h expected %h got %h | best v%0d i%0d s%0d q%0d second v%0d i%0d s%0d q%0d win1 %0d win2 %0d contested %0d",
                    j, e.cand[32*j +: 32], e.data[32*j +: 32], got[32*j +: 32],
                    r.best[j].valid, r.best[j].index, r.best[j].score, r.best[j].quality,
                    r.second[j].valid, r.second[j].index, r.second[j].score, r.second[j].quality,
-                   r.win1[j], r.win2[j]);
+                   r.win1[j], r.win2[j], r.contested[j]);
+    endfunction
+
+    // Outcomes stated by a directed test, one form per output word:
+    // "0" invalid candidate, "B" beyond the lanes, "-" no coincidence,
+    // "Wk" matched with best segment k, "Fk" matched with second-best k, "*" appended when contested
+    bit stated_pending;
+    string stated_label;
+    string stated_forms;
+    int stated_checked;
+    int stated_dropped;
+
+    function automatic void word_form(string form, output logic [31:0] mask, output logic [31:0] value);
+      mask = 32'hFFF8_0000;
+      value = '0;
+      if (form == "0") begin
+        mask = '1;
+        return;
+      end
+      value[31] = 1'b1;
+      if (form == "B" || form == "-") begin
+        mask[17:10] = '1;
+        value[25] = form == "B";
+        return;
+      end
+      if (form.len() < 2 || (form[0] != "W" && form[0] != "F"))
+        fail($sformatf("testbench: unknown word form '%s'", form));
+      value[27] = form[form.len() - 1] == "*";
+      value[26] = 1'b1;
+      value[24] = form[0] == "F";
+      value[23:19] = 5'(form.substr(1, form.len() - 1).atoi());
+    endfunction
+
+    function automatic void parse_forms(string forms, output logic [191:0] mask, output logic [191:0] value);
+      int j;
+      int start;
+      logic [31:0] word_mask;
+      logic [31:0] word_value;
+
+      mask = '0;
+      value = '0;
+      j = 0;
+      start = 0;
+      for (int c = 0; c <= forms.len(); c++)
+        if (c == forms.len() || forms[c] == " ") begin
+          if (c > start && j < CANDIDATES) begin
+            word_form(forms.substr(start, c - 1), word_mask, word_value);
+            mask[32*j +: 32] = word_mask;
+            value[32*j +: 32] = word_value;
+          end
+          if (c > start)
+            j++;
+          start = c + 1;
+        end
+      if (j != CANDIDATES)
+        fail($sformatf("testbench: '%s' gives %0d word forms", forms, j));
+    endfunction
+
+    function automatic void check_stated(expect_t e, logic [191:0] got);
+      stated_checked++;
+      for (int j = 0; j < CANDIDATES; j++)
+        if (((got[32*j +: 32] ^ e.stated_value[32*j +: 32]) & e.stated_mask[32*j +: 32]) != 0)
+          fail($sformatf("%s, frame driven in cycle %0d, word %0d: got %h, stated %h under mask %h (contested %b, stated %b)",
+                         e.label, e.drive_cycle, j, got[32*j +: 32], e.stated_value[32*j +: 32],
+                         e.stated_mask[32*j +: 32], got[32*j + 27], e.stated_value[32*j + 27]));
     endfunction
 
     function automatic void count_processed(expect_t e);
+      for (int j = 0; j < CANDIDATES; j++)
+        if (e.data[32*j + 27])
+          contested_words[e.data[32*j + 24]]++;
       counter_model[BEYOND] = saturating_add(counter_model[BEYOND], e.beyond_inc);
       counter_model[CONFLICT] = saturating_add(counter_model[CONFLICT], e.conflict_inc);
       frames_checked++;
@@ -451,6 +524,8 @@
                          e.drive_cycle, out_sector, out_data, e.sector, e.data));
           describe_frame(e, out_data);
         end
+        if (e.stated)
+          check_stated(e, out_data);
         if (e.maybe) begin
           fate = maybe_fate(e, offset);
           if (fate == 1)
@@ -473,6 +548,8 @@
         if (maybe_entering && e.group == maybe_group)
           maybe_switched = 1;
         note_switch(e, offset, 1);
+        if (e.stated)
+          stated_dropped++;
         count_dropped();
       end else if (have) begin
         fail($sformatf("frame driven in cycle %0d: out_valid %b sector %h data %h, expected data %h",
@@ -875,6 +952,8 @@
       if (pin_rst_n !== 1'b1 || cycle < core_accept_from)
         return;
       if (load_state == 1) begin
+        if (stated_pending)
+          stated_dropped++;
         count_dropped();
         frame_log.push_back('{drive_cycle: cycle, dropped: 1, beyond_inc: 0, conflict_inc: 0});
         return;
@@ -902,6 +981,15 @@
       e.data = r.out_data;
       e.conflict_inc = r.conflict_inc;
       e.beyond_inc = r.beyond_inc;
+      e.stated = stated_pending;
+      if (stated_pending) begin
+        e.label = stated_label;
+        parse_forms(stated_forms, e.stated_mask, e.stated_value);
+        for (int j = 0; j < CANDIDATES; j++)
+          if (((r.out_data[32*j +: 32] ^ e.stated_value[32*j +: 32]) & e.stated_mask[32*j +: 32]) != 0)
+            fail($sformatf("testbench: %s, word %0d: the model gives %h, stated %h under mask %h",
+                           stated_label, j, r.out_data[32*j +: 32], e.stated_value[32*j +: 32], e.stated_mask[32*j +: 32]));
+      end
       expect_queue.push_back(e);
       last_accepted_drive = cycle;
       frame_log.push_back('{drive_cycle: cycle, dropped: 0, beyond_inc: r.beyond_inc, conflict_inc: r.conflict_inc});
@@ -2088,6 +2176,441 @@
       frames_expected_min = 1000;
     endtask
 
+    // Directed windows for the contested flag. They all take eta 1 to 127 and any small bend, so
+    // phi alone decides which windows a segment falls in. A segment at or above a window's centre
+    // scores ((phi - phi_center) >> 3) + eta offset + |bend|. One below it (by 1 to 128) predicts
+    // a bend of -1 at slope_shift 7, so it scores ((phi_center - phi) >> 3) + eta offset + |bend + 1|.
+    // The note above a case lists each lane's matching segments as index: score.
+    int slot [SEGMENTS];
+    int stated_sent;
+    frame_t flag_frame;
+
+    function automatic logic [63:0] flag_window(int phi_center, int phi_half);
+      logic [63:0] w;
+      w = '0;
+      w[11:0] = 12'(phi_center);
+      w[19:12] = 8'(phi_half);
+      w[26:20] = 7'd64;
+      w[32:27] = 6'd63;
+      w[47:41] = 7'd127;
+      w[50:48] = 3'd7;
+      w[54] = 1'b1;
+      return w;
+    endfunction
+
+    task automatic load_flag_tables();
+      write_table_word(0, 16, flag_window(1000, 40));
+      write_table_word(0, 17, flag_window(1032, 20));
+      write_table_word(0, 18, flag_window(1048, 4));
+      write_table_word(0, 19, flag_window(1048, 12));
+      write_table_word(0, 20, flag_window(2000, 40));
+      write_table_word(0, 21, flag_window(2500, 40));
+      write_table_word(0, 22, flag_window(3000, 40));
+      write_table_word(0, 23, flag_window(3500, 40));
+      write_table_word(0, 24, flag_window(980, 10));
+      write_table_word(0, 25, flag_window(1040, 4));
+      for (int w = 0; w < 32; w++)
+        write_table_word(1, w, {random32(), random32()});
+    endtask
+
+    // Segment k of a case goes to index slot[k]
+    function automatic void shuffle_slots(bit identity);
+      for (int k = 0; k < SEGMENTS; k++)
+        slot[k] = k;
+      if (identity)
+        return;
+      for (int k = SEGMENTS - 1; k > 0; k--) begin
+        int m;
+        int held;
+        m = random_range(0, k);
+        held = slot[k];
+        slot[k] = slot[m];
+        slot[m] = held;
+      end
+    endfunction
+
+    // Candidates invalid, segments valid or not but below phi 900, outside every directed window
+    function automatic void clear_flag_frame();
+      flag_frame.sector = 5'(sector_next);
+      sector_next = (sector_next + 1) % SECTORS;
+      for (int j = 0; j < CANDIDATES; j++)
+        flag_frame.cand[32*j +: 32] = make_candidate(random_range(0, 255), 1'b0);
+      for (int k = 0; k < SEGMENTS; k++) begin
+        logic [31:0] s;
+        s = random32();
+        s[11:0] = 12'(random_range(0, 900));
+        s[31] = chance(60);
+        flag_frame.seg[32*k +: 32] = s;
+      end
+    endfunction
+
+    function automatic void put_candidate(int j, int roi);
+      flag_frame.cand[32*j +: 32] = make_candidate(roi, 1'b1);
+    endfunction
+
+    function automatic void put_segment(int k, int phi, int eta_offset, int bend, int quality = 7);
+      logic [31:0] s;
+      s = '0;
+      s[11:0] = 12'(phi);
+      s[18:12] = 7'(64 + eta_offset);
+      s[26:19] = 8'(bend);
+      s[30:27] = 4'(quality);
+      s[31] = 1'b1;
+      flag_frame.seg[32*slot[k] +: 32] = s;
+    endfunction
+
+    // Forms of all words: the given ones, else "B" beyond the lanes or "0"
+    function automatic string forms_with_beyond(string given [CANDIDATES]);
+      string forms;
+      forms = "";
+      for (int j = 0; j < CANDIDATES; j++) begin
+        if (given[j] != "")
+          forms = {forms, " ", given[j]};
+        else if (j >= lanes && flag_frame.cand[32*j + 31])
+          forms = {forms, " B"};
+        else
+          forms = {forms, " 0"};
+      end
+      return forms.substr(1, forms.len() - 1);
+    endfunction
+
+    // The pair of case 1 (lanes low and low + 1 on segment 2, the lower lane falling back to 6)
+    function automatic void put_pair(int low);
+      put_candidate(low, 16);
+      put_candidate(low + 1, 17);
+      put_segment(2, 1032, 2, 3);
+      put_segment(6, 1000, 6, 8);
+    endfunction
+
+    function automatic void build_flag_case(int number, output string label, output string forms);
+      string given [CANDIDATES];
+
+      clear_flag_frame();
+      for (int j = 0; j < CANDIDATES; j++)
+        given[j] = "";
+      case (number)
+        0: begin
+          // lane 0 (3: 9, 11: 14), lane 1 (3: 5, 8: 6), lane 2 (8: 4), lane 3 (8: 4, 12: 20)
+          label = "specification example";
+          put_candidate(0, 16);
+          put_candidate(1, 17);
+          put_candidate(2, 18);
+          put_candidate(3, 19);
+          put_segment(3, 1032, 2, 3);
+          put_segment(8, 1048, 1, 3);
+          put_segment(11, 1000, 6, 8);
+          put_segment(12, 1056, 9, 10);
+          forms = $sformatf("F%0d W%0d* W%0d* F%0d 0 0", slot[11], slot[3], slot[8], slot[12]);
+        end
+        1: begin
+          // lane 0 (2: 9, 6: 14), lane 1 (2: 5)
+          label = "pair, loser falls back";
+          put_pair(0);
+          forms = $sformatf("F%0d W%0d* 0 0 0 0", slot[6], slot[2]);
+        end
+        2: begin
+          label = "pair, loser has no second";
+          put_candidate(0, 16);
+          put_candidate(1, 17);
+          put_segment(2, 1032, 2, 3);
+          forms = $sformatf("- W%0d* 0 0 0 0", slot[2]);
+        end
+        3: begin
+          // lane 0 (2: 9, 9: 13), lane 1 (2: 5), lane 2 (9: 10)
+          label = "pair, loser's second claimed by another lane";
+          put_candidate(0, 16);
+          put_candidate(1, 17);
+          put_candidate(2, 24);
+          put_segment(2, 1032, 2, 3);
+          put_segment(9, 984, 10, 0);
+          forms = $sformatf("- W%0d* W%0d 0 0 0", slot[2], slot[9]);
+        end
+        4: begin
+          // lane 1 (4: 6), lane 3 (4: 6, 5: 14) through different windows
+          label = "tie between windows, lower lane wins";
+          put_candidate(0, 20);
+          put_candidate(1, 17);
+          put_candidate(2, 21);
+          put_candidate(3, 16);
+          put_segment(4, 1020, 1, 3);
+          put_segment(5, 1000, 6, 8);
+          put_segment(14, 2000, 0, 0);
+          put_segment(15, 2510, 0, 0);
+          forms = $sformatf("W%0d W%0d* W%0d F%0d 0 0", slot[14], slot[4], slot[15], slot[5]);
+        end
+        5: begin
+          // lanes 0 and 1 share a window (8: 4, 12: 20); lane 0 holds 12 as its unused second
+          label = "tie in one window, fallback beside a winner's second";
+          put_candidate(0, 19);
+          put_candidate(1, 19);
+          put_candidate(2, 22);
+          put_segment(8, 1048, 1, 3);
+          put_segment(12, 1056, 9, 10);
+          put_segment(16, 3000, 0, 0);
+          forms = $sformatf("W%0d* F%0d W%0d 0 0 0", slot[8], slot[12], slot[16]);
+        end
+        6: begin
+          // lane 0 (0: 9, 1: 14), lane 1 (0: 6, 2: 20), lane 2 (0: 5)
+          label = "three lanes, middle score wins, two free fallbacks";
+          put_candidate(0, 16);
+          put_candidate(1, 19);
+          put_candidate(2, 17);
+          put_candidate(3, 23);
+          put_segment(0, 1040, 2, 2);
+          put_segment(1, 1000, 6, 8);
+          put_segment(2, 1056, 9, 10);
+          put_segment(20, 3500, 0, 0);
+          forms = $sformatf("F%0d F%0d W%0d* W%0d 0 0", slot[1], slot[2], slot[0], slot[20]);
+        end
+        7: begin
+          // lanes 0, 2 and 3 share a window (8: 4, 12: 20)
+          label = "three lanes tied, two fallbacks tied";
+          put_candidate(0, 19);
+          put_candidate(1, 20);
+          put_candidate(2, 19);
+          put_candidate(3, 19);
+          put_segment(8, 1048, 1, 3);
+          put_segment(12, 1056, 9, 10);
+          put_segment(14, 2000, 0, 0);
+          forms = $sformatf("W%0d* W%0d F%0d* - 0 0", slot[8], slot[14], slot[12]);
+        end
+        8: begin
+          // lane 0 (3: 9, 10: 10), lane 1 (3: 5, 10: 9), lane 2 (3: 4), lane 3 (3: 6, 17: 20)
+          label = "four lanes, fallbacks meet on one segment";
+          put_candidate(0, 16);
+          put_candidate(1, 17);
+          put_candidate(2, 25);
+          put_candidate(3, 19);
+          put_segment(3, 1040, 2, 2);
+          put_segment(10, 1024, 4, 3);
+          put_segment(17, 1056, 9, 10);
+          forms = $sformatf("- F%0d* W%0d* F%0d 0 0", slot[10], slot[3], slot[17]);
+        end
+        9: begin
+          label = "no conflict";
+          put_candidate(0, 20);
+          put_candidate(1, 21);
+          put_candidate(2, 22);
+          put_candidate(3, 23);
+          put_segment(14, 2000, 0, 0);
+          put_segment(15, 2510, 0, 0);
+          put_segment(16, 3000, 0, 0);
+          put_segment(20, 3500, 0, 0);
+          put_segment(21, 2020, 3, 1);
+          put_segment(22, 3010, 2, 2);
+          forms = $sformatf("W%0d W%0d W%0d W%0d 0 0", slot[14], slot[15], slot[16], slot[20]);
+        end
+        10: begin
+          // lane 0 (0: q9, 1: q3), lane 1 (2: q9, 1: q3): segment 1 is only a second-best
+          label = "shared second-best, no conflict";
+          put_candidate(0, 16);
+          put_candidate(1, 17);
+          put_segment(0, 1000, 0, 0, 9);
+          put_segment(1, 1032, 0, 0, 3);
+          put_segment(2, 1048, 0, 0, 9);
+          forms = $sformatf("W%0d W%0d 0 0 0 0", slot[0], slot[2]);
+        end
+        11: begin
+          label = "pair with the rival's candidate invalid";
+          put_pair(0);
+          flag_frame.cand[32*1 + 31] = 1'b0;
+          forms = $sformatf("W%0d 0 0 0 0 0", slot[2]);
+        end
+        12: begin
+          label = "pair, candidates beyond the lanes on the same window";
+          put_pair(0);
+          for (int j = lanes; j < CANDIDATES; j++)
+            put_candidate(j, 17);
+          given[0] = $sformatf("F%0d", slot[6]);
+          given[1] = $sformatf("W%0d*", slot[2]);
+          forms = forms_with_beyond(given);
+        end
+        13: begin
+          label = "last lane alone, candidates beyond it on its window";
+          put_candidate(lanes - 1, 17);
+          for (int j = lanes; j < CANDIDATES; j++)
+            put_candidate(j, 17);
+          put_segment(2, 1032, 2, 3);
+          given[lanes - 1] = $sformatf("W%0d", slot[2]);
+          forms = forms_with_beyond(given);
+        end
+        14: begin
+          // lanes 2 and 3 share a window (14: 0, 21: 6)
+          label = "two contests in one frame";
+          put_pair(0);
+          put_candidate(2, 20);
+          put_candidate(3, 20);
+          put_segment(14, 2000, 0, 0);
+          put_segment(21, 2020, 3, 1);
+          forms = $sformatf("F%0d W%0d* W%0d* F%0d 0 0", slot[6], slot[2], slot[14], slot[21]);
+        end
+        15: begin
+          label = "pair on the two highest lanes";
+          put_pair(lanes - 2);
+          for (int j = lanes; j < CANDIDATES; j++)
+            put_candidate(j, 16);
+          given[lanes - 2] = $sformatf("F%0d", slot[6]);
+          given[lanes - 1] = $sformatf("W%0d*", slot[2]);
+          forms = forms_with_beyond(given);
+        end
+        16: begin
+          // lane 0 (3: 6 only), lane 1 (3: 5, 10: 9), lane 2 (3: 4)
+          label = "fallback beside a loser without a second";
+          put_candidate(0, 19);
+          put_candidate(1, 17);
+          put_candidate(2, 25);
+          put_segment(3, 1040, 2, 2);
+          put_segment(10, 1024, 4, 3);
+          forms = $sformatf("- F%0d W%0d* 0 0 0", slot[10], slot[3]);
+        end
+        default: begin
+          // lanes 0 and 2 match nothing
+          label = "winner beside lanes without a match";
+          put_candidate(0, 18);
+          put_candidate(1, 17);
+          put_candidate(2, 18);
+          put_segment(2, 1032, 2, 3);
+          forms = $sformatf("- W%0d - 0 0 0", slot[2]);
+        end
+      endcase
+    endfunction
+
+    task automatic send_flag_case(int number);
+      string label;
+      string forms;
+      build_flag_case(number, label, forms);
+      stated_label = $sformatf("case %0d (%s)", number, label);
+      stated_forms = forms;
+      stated_pending = 1;
+      stated_sent++;
+      send_frame(flag_frame);
+      stated_pending = 0;
+    endtask
+
+    task automatic run_contested();
+      logic [31:0] data;
+      int order [FLAG_CASES];
+      int frames_before;
+
+      frames_before = frames_checked;
+      start_bench();
+      enter_load_mode();
+      load_flag_tables();
+      exit_load_mode();
+
+      // each case alone, segments at their own indices
+      shuffle_slots(1);
+      for (int n = 0; n < FLAG_CASES; n++) begin
+        send_flag_case(n);
+        step(3);
+      end
+      drain();
+      check_counters();
+
+      reg_write(ADDR_CONFLICT, 32'h0);
+      send_flag_case(0);
+      drain();
+      reg_read(ADDR_CONFLICT, data);
+      if (data !== 32'd2)
+        fail($sformatf("specification example: CONFLICT_COUNT %0d, expected 2", data));
+
+      // back to back in random order, segments at random indices
+      for (int round = 0; round < 40; round++) begin
+        shuffle_slots(0);
+        for (int n = 0; n < FLAG_CASES; n++)
+          order[n] = n;
+        for (int n = FLAG_CASES - 1; n > 0; n--) begin
+          int m;
+          int held;
+          m = random_range(0, n);
+          held = order[n];
+          order[n] = order[m];
+          order[m] = held;
+        end
+        for (int n = 0; n < FLAG_CASES; n++) begin
+          send_flag_case(order[n]);
+          if (round % 4 == 3 && chance(20))
+            step();
+        end
+        // lane 1 claimed segment 2 one frame ago and is invalid now
+        send_flag_case(1);
+        send_flag_case(11);
+      end
+
+      // cases 16 and 17 with their segments at every index, since an invalid pick's index is not specified
+      for (int n = 0; n < 2 * SEGMENTS; n++) begin
+        int k;
+        shuffle_slots(0);
+        k = n < SEGMENTS ? 10 : 2;
+        for (int m = 0; m < SEGMENTS; m++)
+          if (slot[m] == n % SEGMENTS) begin
+            slot[m] = slot[k];
+            slot[k] = n % SEGMENTS;
+          end
+        send_flag_case(n < SEGMENTS ? 16 : 17);
+        send_flag_case(n < SEGMENTS ? 17 : 16);
+      end
+      drain();
+      check_counters();
+      frames_expected_min = frames_before + FLAG_CASES + 1 + 40 * (FLAG_CASES + 2) + 4 * SEGMENTS;
+    endtask
+
+    task automatic run_contested_drop();
+      logic [31:0] data;
+      int frames_before;
+
+      frames_before = frames_checked;
+      start_bench();
+      enter_load_mode();
+      load_flag_tables();
+      exit_load_mode();
+      shuffle_slots(0);
+      reg_write(ADDR_DROP, 32'h0);
+
+      for (int n = 0; n < FLAG_CASES; n++)
+        send_flag_case(n);
+      enter_load_mode();
+
+      // dropped in load mode: no output cycle, and their claims reach no later frame
+      send_flag_case(1);
+      send_flag_case(7);
+      send_flag_case(0);
+      send_flag_case(8);
+      exit_load_mode();
+
+      // accepted again, back to back from the response of the LOAD = 0 write
+      send_flag_case(11);
+      send_flag_case(0);
+      send_flag_case(9);
+      send_flag_case(7);
+      send_flag_case(11);
+      drain();
+      reg_read(ADDR_DROP, data);
+      if (data !== 32'd4)
+        fail($sformatf("DROP_COUNT %0d after four frames in load mode, expected 4", data));
+      if (stated_dropped != 4)
+        fail($sformatf("testbench: %0d directed frames dropped, expected 4", stated_dropped));
+      check_counters();
+
+      // LOAD set and cleared under a stream of directed frames
+      for (int round = 0; round < 3; round++) begin
+        shuffle_slots(0);
+        fork
+          for (int n = 0; n < 300; n++)
+            send_flag_case(random_range(0, FLAG_CASES - 1));
+          begin
+            step(60 + 20 * round);
+            enter_load_mode(1);
+            step(8);
+            exit_load_mode(1);
+          end
+        join
+        drain();
+        check_counters();
+      end
+      frames_expected_min = frames_before + 400;
+    endtask
+
     // Core reset alone, in mid-traffic and during a table load
     task automatic run_reset_core();
       profile_t p;
@@ -2356,14 +2879,29 @@
       frames_expected_min = 500;
     endtask
 
-    function automatic void finish_bench();
-      if (finishing)
-        return;
-      finishing = 1;
+    function automatic void check_frame_count();
       if (expect_queue.size() != 0)
         fail($sformatf("%0d expected output frames never checked", expect_queue.size()));
       if (frames_checked < frames_expected_min)
         fail($sformatf("%0d output frames checked, at least %0d expected", frames_checked, frames_expected_min));
+    endfunction
+
+    // A second test in the same run starts the bench again, and so resets the core
+    // and drops any frame still due. The first test's frames are counted before that.
+    function automatic void begin_second_test(string name);
+      check_frame_count();
+      $display("NOTE test %s follows from cycle %0d, %0d frames checked so far", name, cycle, frames_checked);
+    endfunction
+
+    function automatic void finish_bench();
+      if (finishing)
+        return;
+      finishing = 1;
+      check_frame_count();
+      if (stated_checked + stated_dropped != stated_sent)
+        fail($sformatf("%0d directed frames sent, %0d checked and %0d dropped", stated_sent, stated_checked, stated_dropped));
+      $display("NOTE contested words checked: %0d first round, %0d second round; directed frames %0d checked, %0d dropped",
+               contested_words[0], contested_words[1], stated_checked, stated_dropped);
       $display("SUMMARY test %s: %0d cycles, %0d frames checked, %0d dropped, %0d AXI accesses, latency %0d, %0d errors",
                test_name, cycle, frames_checked, frames_dropped, axi_next_id, max_latency_seen, errors);
       if (errors == 0)
@@ -2407,6 +2945,12 @@
       lanes = CANDIDATES - 1;
       frames_checked = 0;
       frames_dropped = 0;
+      contested_words[0] = 0;
+      contested_words[1] = 0;
+      stated_pending = 0;
+      stated_sent = 0;
+      stated_checked = 0;
+      stated_dropped = 0;
       frames_expected_min = 1;
       max_latency_seen = 0;
       scoreboard_armed = 0;
@@ -2470,6 +3014,8 @@
       $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
   
       @(tick);
+      // The contested flag is tested after load_mode and arbitration in the same runs,
+      // because sign-off takes at most twelve bench runs.
       case (test_name)
         "workload": run_workload();
         "r1_stale": run_r1_stale();
@@ -2478,11 +3024,21 @@
         "table_rmw": run_table_rmw();
         "rw_collide": run_rw_collide();
         "beyond_lane": run_beyond_lane();
-        "load_mode": run_load_mode();
+        "load_mode": begin
+          run_load_mode();
+          begin_second_test("contested_drop");
+          run_contested_drop();
+        end
         "counters": run_counters();
         "axi_errors": run_axi_errors();
-        "arbitration": run_arbitration(0);
+        "arbitration": begin
+          run_arbitration(0);
+          begin_second_test("contested");
+          run_contested();
+        end
         "match_edges": run_arbitration(1);
+        "contested": run_contested();
+        "contested_drop": run_contested_drop();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       step(4);
