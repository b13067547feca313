diff -ruN a/model/citrine_model_pkg.sv b/model/citrine_model_pkg.sv
--- a/model/citrine_model_pkg.sv
+++ b/model/citrine_model_pkg.sv
@@ -48,6 +48,7 @@
     int        pred_y [2];
     int        width8;
     int        height8;
+    bit        rate_ref;
     bit        malformed;
 
     function new(bit [95:0] data);
@@ -64,7 +65,8 @@
       pred_y[1]  = signed_field(data[55:47]);
       width8     = int'(data[59:56]);
       height8    = int'(data[63:60]);
-      malformed  = (data[95:64] != 0) || (pred_count == 3) ||
+      rate_ref   = data[64];
+      malformed  = (data[95:65] != 0) || (pred_count == 3) ||
                    (size16 && (data[9] || data[13]));
     endfunction
 
@@ -80,7 +82,8 @@
   function automatic bit [95:0] make_command(bit [7:0] tag, bit size16, int bx, int by,
                                              bit prev_en, int pred_count,
                                              int p0x, int p0y, int p1x, int p1y,
-                                             int width8 = 15, int height8 = 15);
+                                             int width8 = 15, int height8 = 15,
+                                             bit rate_ref = 0);
     bit [95:0] data;
     data        = '0;
     data[7:0]   = tag;
@@ -95,6 +98,7 @@
     data[55:47] = 9'(p1y);
     data[59:56] = 4'(width8);
     data[63:60] = 4'(height8);
+    data[64]    = rate_ref;
     return data;
   endfunction
 
@@ -403,6 +407,8 @@
   endfunction
 
   // cost of one candidate, total for 16x16, stage-1 part in stage1
+  // The rate term counts from predictor 1 where the command sets bit 64,
+  // whatever the predictor count and enable.
   function automatic void rate_candidate(reference_buffer buffer, org_rows_t org [4],
                                          search_command command, int lambda, candidate c);
     int xr;
@@ -410,7 +416,7 @@
     int term;
     xr   = command.bx + c.vx;
     yr   = command.by + c.vy;
-    term = rate(lambda, c.vx, c.vy, command.pred_x[0], command.pred_y[0]);
+    term = rate(lambda, c.vx, c.vy, command.pred_x[command.rate_ref], command.pred_y[command.rate_ref]);
     c.stage1 = satd8(buffer, org[0], xr, yr) + term;
     c.cost   = c.stage1;
     if (command.size16)
diff -ruN a/tb/citrine_ibc_tb.sv b/tb/citrine_ibc_tb.sv
--- a/tb/citrine_ibc_tb.sv
+++ b/tb/citrine_ibc_tb.sv
@@ -179,6 +179,8 @@
   int rated_total      = 0;
   int commands_in_ring_reset = 0;
   int commands_across_ctu    = 0;
+  int rate_ref_searches      = 0;
+  int rate_ref_ranked        = 0;
 
   // ==========================================================================
   // Messages
@@ -437,6 +439,12 @@
   longint   ring_edges_at_fall = 0;
   realtime  ring_edge_ns       = 0;
   bit       reset_since_fall   = 0;
+  bit       cmd_ready_seen     = 0;
+  longint   cmd_first_after    = -1;
+  bit [95:0] cmd_first_data    = '0;
+  realtime  ring_end_taken_ns  = 0;
+  longint   ring_cmd_first     = -1;
+  bit [95:0] ring_cmd_data     = '0;
 
   function automatic void mark_disturbed();
     if (trace && jobs.size() > 0) $display("TRACE edge %0d tracker or data change", edge_count);
@@ -571,6 +579,7 @@
     // resets and readies
     if (rst_active) begin
       core_reset_seen = 1;
+      cmd_ready_seen  = 0;
       core_reset_acts();
       ready_checks++;
       if (ref_wr_ready !== 1'b0 || org_ready !== 1'b0 || cmd_ready !== 1'b0)
@@ -635,6 +644,22 @@
       end
     end
 
+    // first command edges after each reset
+    if (core_reset_seen && !rst_active && !cmd_ready_seen && cmd_ready === 1'b1) begin
+      cmd_ready_seen = 1;
+      if (cmd_valid) begin
+        cmd_first_after = edge_count;
+        cmd_first_data  = cmd_data;
+      end
+    end
+    if (ring_reset_end_ns > ring_end_taken_ns) begin
+      ring_end_taken_ns = ring_reset_end_ns;
+      if (!rst_active && cmd_valid && cmd_ready === 1'b1) begin
+        ring_cmd_first = edge_count;
+        ring_cmd_data  = cmd_data;
+      end
+    end
+
     if (core_reset_seen && !rst_active) begin
       // strobe that takes effect on this edge
       if (strobe_pending) begin
@@ -725,6 +750,7 @@
 
   function automatic void judge(search_job job);
     ring_set choices [$];
+    if (!job.settled) return;
     cfg_choices(job, choices);
     if (job.command.malformed) begin
       exact_searches++;
@@ -746,6 +772,25 @@
     return 1;
   endfunction
 
+  // Counts the searches with bit 64 whose ranked vectors would differ with
+  // bit 64 clear, which shows that the run can see the rate reference.
+  function automatic void compare_rate_ref(search_job job, ring_set cfg, int age,
+                                           search_outcome outcome);
+    search_command plain;
+    search_outcome other;
+    bit            same;
+    plain = new(job.command.raw & ~(96'd1 << 64));
+    other = run_search(plain, cfg, job.track_settle, age, job.buffer_settle, job.org);
+    same  = other.held.size() == outcome.held.size();
+    foreach (outcome.held[i])
+      if (same && (outcome.held[i].vx != other.held[i].vx || outcome.held[i].vy != other.held[i].vy))
+        same = 0;
+    rate_ref_searches++;
+    if (!same) rate_ref_ranked++;
+    if (trace) $display("TRACE tag %0d ranked %s with bit 64 clear", job.command.tag,
+                        same ? "the same" : "differently");
+  endfunction
+
   function automatic void judge_exact(search_job job, ring_set choices [$]);
     bit [63:0]     expected [$];
     bit [63:0]     first_expected [$];
@@ -765,6 +810,7 @@
           exact_checks += expected.size();
           rated_total  += outcome.rated;
           job.rated     = outcome.rated;
+          if (job.command.rate_ref) compare_rate_ref(job, choices[c], age > 2 ? 2 : age, outcome);
           return;
         end
       end
@@ -1112,18 +1158,19 @@
 
   task automatic search8(int bx, int by, bit prev_en, int pred_count, int p0x, int p0y,
                          int p1x, int p1y, int src_x, int src_y, int ctu, int noise = 3,
-                         int width8 = 15, int height8 = 15, int org_gap = 0, int cmd_gap = 0);
+                         int width8 = 15, int height8 = 15, int org_gap = 0, int cmd_gap = 0,
+                         bit rate_ref = 0);
     push_command(make_command(8'(next_tag), 1'b0, bx, by, prev_en, pred_count, p0x, p0y,
-                              p1x, p1y, width8, height8), cmd_gap);
+                              p1x, p1y, width8, height8, rate_ref), cmd_gap);
     push_original(src_x, src_y, ctu, noise, org_gap);
     next_tag++;
   endtask
 
   task automatic search16(int bx, int by, bit prev_en, int pred_count, int p0x, int p0y,
                           int p1x, int p1y, int src_x, int src_y, int ctu, int noise = 3,
-                          int org_gap = 0, int cmd_gap = 0);
+                          int org_gap = 0, int cmd_gap = 0, bit rate_ref = 0);
     push_command(make_command(8'(next_tag), 1'b1, bx, by, prev_en, pred_count, p0x, p0y,
-                              p1x, p1y), cmd_gap);
+                              p1x, p1y, 15, 15, rate_ref), cmd_gap);
     push_original16(src_x, src_y, ctu, noise, org_gap);
     next_tag++;
   endtask
@@ -1233,7 +1280,13 @@
     search16(32, 64, 0, 2, 23, 8, 24, 8, 56, 72, 0, 0);
     search16(48, 64, 0, 2, 7, 8, 8, 8, 56, 72, 0, 0);
     wait_quiet();
-    if (exact_searches < 13) fail($sformatf("only %0d exact searches", exact_searches));
+
+    // With bit 64 the rate counts from predictor 1, which then leads both stages
+    search16(48, 64, 0, 2, 7, 8, 8, 8, 56, 72, 0, 0, 0, 0, 1);
+    search16(32, 64, 0, 2, 23, 8, 24, 8, 56, 72, 0, 0, 0, 0, 1);
+    wait_quiet();
+    if (exact_searches < 15) fail($sformatf("only %0d exact searches", exact_searches));
+    if (rate_ref_searches < 2) fail($sformatf("only %0d searches with bit 64", rate_ref_searches));
   endtask
 
   task automatic recode_block(int x, int y, int ctu);
@@ -1553,16 +1606,20 @@
     search8(32, 24, 0, 2, -8, -8, 8, 0, 28, 20, 0);
     wait_quiet();
 
-    // an access in the first cycle after the reset
+    // An access in the first cycle after the reset. The strobes behind the
+    // write open the regions again before cmd_ready rises, so the command
+    // with bit 64 has valid candidates in region 0.
     ref_first_after = -1;
     org_first_after = -1;
+    cmd_first_after = -1;
     fork
       core_reset(6);
       begin
         wait_cycles(3);
         push_write(8, 8, model_buffer.word(8, 8));
+        for (int q = 0; q < 4; q++) push_strobe(q, q == 0);
         push_original(8, 8, 6, 0);
-        push_command(make_command(8'(next_tag), 1'b0, 16, 16, 0, 1, -8, -8, 0, 0));
+        push_command(make_command(8'(next_tag), 1'b0, 16, 16, 0, 1, -8, -8, 0, 0, 15, 15, 1'b1));
         next_tag++;
       end
     join
@@ -1570,6 +1627,8 @@
     if (ref_first_after < 0 || org_first_after < 0)
       fail($sformatf("first cycle after reset: write edge %0d, original edge %0d",
                      ref_first_after, org_first_after));
+    if (cmd_first_after < 0 || !cmd_first_data[64])
+      fail("no command with bit 64 taken on the first edge of cmd_ready after the core reset");
     if (exact_searches < 8) fail($sformatf("only %0d exact searches", exact_searches));
   endtask
 
@@ -1606,7 +1665,27 @@
     push_ring(0, 0, 5, 0);
     wait_quiet();
     if (commands_in_ring_reset == 0) fail("no command accepted during the ring reset");
-    if (exact_searches < 26) fail($sformatf("only %0d exact searches", exact_searches));
+
+    // A command with bit 64 on the first clk edge after the ring reset ends.
+    // The reset ends on the third ring_clk edge after ring_rst_n rises, and
+    // the command is offered from the falling clk edge just before it.
+    ring_cmd_first = -1;
+    push_original(36, 36, 0, 2);
+    wait_cycles(20);
+    fork
+      ring_reset(4);
+      begin
+        @(posedge ring_rst_n);
+        repeat (2) @(posedge ring_clk);
+        #(10.0 - period_ns / 2.0 + 0.001);
+        push_command(make_command(8'(next_tag), 1'b0, 40, 40, 0, 2, -8, -8, 8, 0, 15, 15, 1'b1));
+        next_tag++;
+      end
+    join
+    wait_quiet();
+    if (ring_cmd_first < 0 || !ring_cmd_data[64])
+      fail("no command with bit 64 taken on the first clk edge after the ring reset");
+    if (exact_searches < 27) fail($sformatf("only %0d exact searches", exact_searches));
   endtask
 
   task automatic run_backpressure();
@@ -1662,6 +1741,17 @@
     push_command(data);
     search16(48, 48, 0, 2, -16, 0, 0, -16, 44, 44, 0);
     wait_quiet();
+
+    // bit 64 alone is the rate reference, bit 65 makes a command malformed
+    search8(32, 40, 0, 2, -8, -8, 8, 0, 30, 36, 0, 3, 15, 15, 0, 0, 1);
+    data = make_command(8'hA7, 1'b0, 32, 32, 0, 2, -8, -8, 8, 0, 15, 15, 1'b1);
+    data[65] = 1'b1;
+    push_command(data);
+    data = make_command(8'hA8, 1'b0, 32, 32, 0, 2, -8, -8, 8, 0);
+    data[65] = 1'b1;
+    push_command(data);
+    search8(40, 40, 0, 1, -8, -8, 8, 0, 36, 36, 0, 3, 15, 15, 0, 0, 1);
+    wait_quiet();
     push_ring(0, 0, 7, 0);
 
     // strobe protocol error
@@ -1690,7 +1780,7 @@
     push_ring(0, 0, 12, 0);
     push_ring(0, 0, 7, 0);
     wait_quiet();
-    if (exact_searches < 11 || status_checks < 6)
+    if (exact_searches < 15 || status_checks < 6)
       fail($sformatf("exact %0d searches, %0d status reads", exact_searches, status_checks));
   endtask
 
@@ -1740,6 +1830,83 @@
       fail($sformatf("exact %0d bounded %0d searches", exact_searches, bounded_searches));
   endtask
 
+  // Bit 64 of the command selects predictor 1 as the rate reference. The block
+  // at (64, 48) and its original lie inside the flat tile at (64, 48), so the
+  // 81 candidates with vx and vy from 0 to 8 have an SATD of 0 and the rate
+  // alone ranks them. Predictors 0 and 1 lie on different sides of it.
+  task automatic run_rate_ref();
+    int searches;
+    int ranked;
+    bit [95:0] data;
+    ring_window(255, -8, 8, -8, 8, 3);
+    load_reference(0);
+    wait_quiet();
+    searches = 0;
+    ranked   = 0;
+
+    // every predictor count, each command also without bit 64
+    for (int count = 0; count < 3; count++) begin
+      search8(64, 48, 0, count, 0, 0, 8, 8, 64, 48, 0, 0, 15, 15, 0, 0, 1);
+      search8(64, 48, 0, count, 0, 0, 8, 8, 64, 48, 0, 0);
+      search8(64, 48, 0, count, 8, 1, -1, 7, 64, 48, 0, 0, 15, 15, 0, 0, 1);
+      search8(64, 48, 0, count, 1, 8, 7, -2, 64, 48, 0, 0, 15, 15, 0, 0, 1);
+      searches += 4;
+      ranked   += 3;
+    end
+    wait_quiet();
+
+    // predictor enable off
+    ring_window(255, -8, 8, -8, 8, 2);
+    wait_quiet();
+    search8(64, 48, 0, 2, 0, 0, 8, 8, 64, 48, 0, 0, 15, 15, 0, 0, 1);
+    search8(64, 48, 0, 0, 8, 8, 0, 0, 64, 48, 0, 0, 15, 15, 0, 0, 1);
+    searches += 2;
+    ranked   += 2;
+    wait_quiet();
+
+    // predictors alone, both in the flat area
+    ring_window(255, -8, 8, -8, 8, 1);
+    wait_quiet();
+    search8(64, 48, 0, 2, 0, 0, 8, 8, 64, 48, 0, 0, 15, 15, 0, 0, 1);
+    search8(64, 48, 0, 1, 0, 0, 8, 8, 64, 48, 0, 0, 15, 15, 0, 0, 1);
+    searches += 2;
+    ranked   += 1;
+    wait_quiet();
+
+    // 16x16 on the flat tile, stage 1 on the top-left quadrant
+    ring_window(255, -8, 8, -8, 8, 3);
+    wait_quiet();
+    search16(64, 48, 0, 2, 0, 0, 8, 8, 64, 48, 0, 0, 0, 0, 1);
+    search16(64, 48, 0, 0, 8, 8, 0, 0, 64, 48, 0, 0, 0, 0, 1);
+    search16(64, 48, 0, 2, 0, 0, 8, 8, 64, 48, 0, 0);
+    searches += 3;
+    ranked   += 2;
+    wait_quiet();
+
+    // reserved bits 95:65 with and without bit 64
+    data = make_command(8'hB1, 1'b0, 64, 48, 0, 2, 0, 0, 8, 8, 15, 15, 1'b1);
+    data[65] = 1'b1;
+    push_command(data);
+    data = make_command(8'hB2, 1'b0, 64, 48, 0, 2, 0, 0, 8, 8);
+    data[65] = 1'b1;
+    push_command(data);
+    data = make_command(8'hB3, 1'b0, 64, 48, 0, 2, 0, 0, 8, 8, 15, 15, 1'b1);
+    data[80] = 1'b1;
+    push_command(data);
+    push_command(make_command(8'hB4, 1'b0, 64, 48, 0, 3, 0, 0, 8, 8, 15, 15, 1'b1));
+    push_command(make_command(8'hB5, 1'b1, 72, 48, 0, 2, 0, 0, 8, 8, 15, 15, 1'b1));
+    search8(64, 48, 0, 2, 0, 0, 8, 8, 64, 48, 0, 0, 15, 15, 0, 0, 1);
+    searches += 6;
+    ranked   += 1;
+    wait_quiet();
+
+    $display("rate_ref: %0d of %0d searches with bit 64 rank differently with bit 64 clear",
+             rate_ref_ranked, rate_ref_searches);
+    if (exact_searches < searches) fail($sformatf("only %0d of %0d searches exact", exact_searches, searches));
+    if (rate_ref_ranked < ranked)
+      fail($sformatf("only %0d searches with bit 64 depend on it, %0d expected", rate_ref_ranked, ranked));
+  endtask
+
   // ==========================================================================
   // Main sequence and watchdog
   // ==========================================================================
@@ -1783,8 +1950,11 @@
       "core_reset":   run_core_reset();
       "ring_reset":   run_ring_reset();
       "backpressure": run_backpressure();
-      "malformed":    run_malformed();
+      // The sign-off bench takes twelve runs at most, so the rate
+      // reference cases also run after the malformed commands.
+      "malformed":    begin run_malformed(); run_rate_ref(); end
       "random":       run_random();
+      "rate_ref":     run_rate_ref();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
diff -ruN a/tb/unit/search_tb.sv b/tb/unit/search_tb.sv
--- a/tb/unit/search_tb.sv
+++ b/tb/unit/search_tb.sv
@@ -110,6 +110,7 @@
     int w8;
     int h8;
     int reserved;
+    int rate_ref;
     int survivors;
     int exact;
     int age;
@@ -138,7 +139,8 @@
     d[55:47] = 9'(c.p1y);
     d[59:56] = 4'(c.w8);
     d[63:60] = 4'(c.h8);
-    d[95:64] = 32'(c.reserved);
+    d[64]    = 1'(c.rate_ref);
+    d[95:65] = 31'(c.reserved);
     return d;
   endfunction
 
@@ -290,6 +292,18 @@
   bit       slot_busy[2] = '{0, 0};
   ring_cfg_t cfg_used[$];
 
+  // The rate reference is predictor 1 where the command sets bit 64, whatever
+  // its predictor count and the predictor enable.
+  task automatic check_reference(input command_t c);
+    int ref_x;
+    int ref_y;
+    ref_x = (c.rate_ref != 0) ? c.p1x : c.p0x;
+    ref_y = (c.rate_ref != 0) ? c.p1y : c.p0y;
+    if (srch_desc.p0x != 9'(ref_x) || srch_desc.p0y != 9'(ref_y))
+      fail($sformatf("tag %0d: rate reference (%0d,%0d), expected (%0d,%0d)", c.tag,
+                     $signed(srch_desc.p0x), $signed(srch_desc.p0y), ref_x, ref_y));
+  endtask
+
   always @(posedge clk) begin
     stage1_done <= 1'b0;
     if (rst) begin
@@ -309,6 +323,7 @@
         ranker_search             <= ranker_search + 1;
         if (srch_desc.slot != 1'(ranker_search % 2)) fail("slots do not alternate");
         if (srch_desc.tag != 8'(commands[ranker_search].tag)) fail("srch_desc tag differs from the command");
+        if (!malformed_of(commands[ranker_search])) check_reference(commands[ranker_search]);
       end
       for (int s = 0; s < 2; s++) begin
         if (free_timer[s] == 1) slot_busy[s] = 1'b0;
@@ -965,6 +980,94 @@
       join
       wait_idle(8000);
       check_all();
+    end else if (test == "rate_ref") begin
+      // Bit 64 alternates between neighbouring commands, so that the waiting
+      // command and the running one differ in it.
+      ready_mode = 1;
+      set_window(-4, 3, -2, 1);
+      for (int i = 0; i < 12; i++) begin
+        commands.push_back(make(80 + i, (i % 4) == 2, 16 + 16 * (i % 4), 16 + 16 * (i % 3)));
+        commands[i].npred = i % 3;
+        commands[i].rate_ref = (i + 1) % 2;
+        commands[i].p1x = 5 + i;
+        commands[i].p1y = -3 - i;
+        commands[i].exact = 1;
+      end
+
+      // reserved bits 95:65 with and without bit 64
+      commands.push_back(make(92, 0, 24, 24));
+      commands[12].rate_ref = 1;
+      commands[12].reserved = 1;
+      commands.push_back(make(93, 0, 24, 24));
+      commands[13].reserved = 1;
+      commands.push_back(make(94, 0, 24, 24));
+      commands[14].rate_ref = 1;
+      commands[14].reserved = 32'h4000_0000;
+      commands.push_back(make(95, 0, 24, 24));
+      commands[15].rate_ref = 1;
+      commands[15].npred = 3;
+      commands.push_back(make(96, 1, 24, 32));
+      commands[16].rate_ref = 1;
+      commands.push_back(make(97, 0, 40, 24));
+      commands[17].rate_ref = 1;
+      commands[17].p1x = 3;
+      commands[17].p1y = 1;
+      for (int i = 12; i < 18; i++) commands[i].exact = 1;
+      run_commands(0);
+      wait_idle(40000);
+
+      // predictor enable off
+      cfg.enables = 8'h02;
+      for (int i = 18; i < 22; i++) begin
+        commands.push_back(make(i + 80, i == 20, 32, 48));
+        commands[i].npred = i % 3;
+        commands[i].rate_ref = (i % 2) == 0;
+        commands[i].p1x = -6;
+        commands[i].p1y = 2;
+        commands[i].exact = 1;
+      end
+      fork
+        for (int i = 18; i < 22; i++) send_command(commands[i]);
+        for (int i = 18; i < 22; i++) begin
+          first_serial.push_back(org_serial);
+          repeat (commands[i].size16 ? 4 : 1) send_original();
+        end
+      join
+      wait_idle(40000);
+      check_all();
+      cfg.enables = 8'h03;
+
+      // core reset, then a command with bit 64 offered from the first cycle
+      @(negedge clk);
+      rst = 1'b1;
+      cfg_valid = 1'b0;
+      repeat (3) @(negedge clk);
+      got.delete();
+      got_cycle.delete();
+      commands.delete();
+      first_serial.delete();
+      cfg_used.delete();
+      rst = 1'b0;
+      commands.push_back(make(98, 0, 24, 40));
+      commands[0].rate_ref = 1;
+      commands[0].p1x = 7;
+      commands[0].p1y = -5;
+      commands[0].exact = 1;
+      cmd_data  = encode(commands[0]);
+      cmd_valid = 1'b1;
+      repeat (4) begin
+        @(negedge clk);
+        if (cmd_ready) fail("cmd_ready high before cfg_valid after reset");
+      end
+      cfg_valid = 1'b1;
+      while (!cmd_ready) @(negedge clk);
+      @(negedge clk);
+      cmd_valid = 1'b0;
+      if (cmd_sent != 23) fail($sformatf("%0d commands taken, 23 expected", cmd_sent));
+      first_serial.push_back(org_serial);
+      send_original();
+      wait_idle(8000);
+      check_all();
     end else begin
       fail($sformatf("unknown test %s", test));
     end
