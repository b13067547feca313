--- a/tb/citrine_ibc_tb.sv
+++ b/tb/citrine_ibc_tb.sv
@@ -712,7 +712,8 @@
   // ==========================================================================
   // Result checking
   // ==========================================================================
-  int beats_seen = 0;
+  int        beats_seen = 0;
+  search_job judged_last;
 
   function automatic void take_beat(bit [63:0] beat);
     search_job job;
@@ -750,6 +751,7 @@
 
   function automatic void judge(search_job job);
     ring_set choices [$];
+    judged_last = job;
     if (!job.settled) return;
     cfg_choices(job, choices);
     if (job.command.malformed) begin
@@ -1908,6 +1910,251 @@
   endtask
 
   // ==========================================================================
+  // New CTU overtaking a search
+  // ==========================================================================
+  // The block at (80, 32) and every vector of its window lie in region 1,
+  // current at age 0 before the new CTU and previous at age 1 after it, so
+  // each vector is valid throughout and the outcome is that of the search
+  // without the new CTU.
+  int overtake_searches = 0;
+  int overtake_crossed  = 0;
+  int overtake_wrong    = 0;
+
+  function automatic bit beats_hold(bit [63:0] beats [$], int vx, int vy);
+    foreach (beats[i])
+      if (signed_field(beats[i][21:13]) == vx && signed_field(beats[i][30:22]) == vy) return 1;
+    return 0;
+  endfunction
+
+  // The original must be queued before the call. The rate reference is
+  // predictor 0, which is not rated.
+  task automatic overtake_search(bit size16, int offset, int rate_x, int rate_y, bit own_block);
+    bit [95:0]     data;
+    search_command command;
+    search_outcome outcome;
+    tracker_state  start_track;
+    ring_set       cfg;
+    bit [63:0]     expected [$];
+    bit [63:0]     seen [$];
+    longint        accept;
+    int            taken;
+    int            spent;
+    int            tag;
+    string         missed;
+    string         instead;
+    string         label;
+
+    spent = 0;
+    while ((org_spare.size() < (size16 ? 2 : 1) || ref_items.size() > 0) && spent < 400) begin
+      @(posedge clk);
+      spent++;
+    end
+    wait_cycles(8);
+    start_track = model_track.copy();
+    label = $sformatf("%0dx%0d search, rate reference (%0d,%0d), new-CTU strobe %0d edges after acceptance",
+                      size16 ? 16 : 8, size16 ? 16 : 8, rate_x, rate_y, offset);
+
+    // Both items leave their drivers on the next falling edge, so the strobe
+    // is sampled offset edges after the edge that accepts the command.
+    tag = next_tag;
+    next_tag++;
+    data    = make_command(8'(tag), size16, 80, 32, 0, 0, rate_x, rate_y, 0, 0);
+    command = new(data);
+    taken   = commands_taken;
+    push_command(data);
+    push_strobe(0, 1, offset);
+    spent = 0;
+    while (commands_taken == taken && spent < 100) begin
+      @(negedge clk);
+      spent++;
+    end
+    accept = edge_count;
+    wait_searches();
+    while (ref_items.size() > 0) @(posedge clk);
+    wait_cycles(2);
+    if (last_ctu_edge != accept + offset + 1) begin
+      fail($sformatf("%s: the new CTU took effect %0d edges after acceptance", label,
+                     last_ctu_edge - accept));
+      return;
+    end
+    if (judged_last == null || judged_last.command.tag != 8'(tag)) begin
+      fail($sformatf("%s: no outcome judged", label));
+      return;
+    end
+    overtake_searches++;
+    if (last_ctu_edge <= last_beat_edge) overtake_crossed++;
+
+    // valid at age 0 before the new CTU and at age 1 after it
+    cfg = cfg_history[cfg_history.size() - 1];
+    for (int vy = cfg.vy_min(); vy <= cfg.vy_max(); vy++)
+      for (int vx = cfg.vx_min(); vx <= cfg.vx_max(); vx++)
+        if (!candidate_valid(start_track, 0, command, 80 + vx, 32 + vy) ||
+            !candidate_valid(model_track, 1, command, 80 + vx, 32 + vy))
+          fail($sformatf("%s: vector (%0d,%0d) is not valid throughout", label, vx, vy));
+
+    outcome = run_search(command, cfg, start_track, 0, model_buffer, judged_last.org);
+    outcome_beats(8'(tag), outcome, expected);
+    if (own_block && (outcome.held.size() == 0 || outcome.held[0].vx != 3 ||
+                      outcome.held[0].vy != -5 || outcome.held[0].cost != 24))
+      fail($sformatf("%s: the model does not rank (3,-5) first at cost 24", label));
+    seen = judged_last.beats;
+    if (beats_equal(expected, seen)) return;
+
+    // name the lost vectors and those that took their place
+    overtake_wrong++;
+    missed  = "";
+    instead = "";
+    foreach (outcome.held[i])
+      if (!beats_hold(seen, outcome.held[i].vx, outcome.held[i].vy))
+        missed = {missed, $sformatf(" (%0d,%0d) cost %0d", outcome.held[i].vx,
+                                    outcome.held[i].vy, outcome.held[i].cost)};
+    foreach (seen[i])
+      if (!beats_hold(expected, signed_field(seen[i][21:13]), signed_field(seen[i][30:22])))
+        instead = {instead, $sformatf(" (%0d,%0d) cost %0d", signed_field(seen[i][21:13]),
+                                      signed_field(seen[i][30:22]), seen[i][50:31])};
+    fail($sformatf("%s: missed%s, returned instead%s\n      expected%s\n      seen%s", label,
+                   missed == "" ? " none" : missed, instead == "" ? " none" : instead,
+                   beats_image(expected), beats_image(seen)));
+  endtask
+
+  // Picks rate references until every vector of the window, or a vector of
+  // every row, is among the eight best of one of them, taking each time the
+  // reference that adds the most.
+  task automatic cover_window(bit size16, bit rows, ref int rate_x [$], ref int rate_y [$]);
+    bit [95:0]     data;
+    search_command command;
+    search_outcome outcome;
+    ring_set       cfg;
+    tracker_state  track;
+    org_rows_t     org [4];
+    int            option_x [$];
+    int            option_y [$];
+    int            best_x [$];
+    int            best_y [$];
+    bit            covered [int];
+    int            best;
+    int            best_fresh;
+    int            fresh;
+    int            goal;
+
+    cfg = cfg_history[cfg_history.size() - 1];
+    track          = new();
+    track.owner[1] = OWNER_CUR;
+    track.k        = 2;
+    foreach (org[q]) foreach (org[q][r]) org[q][r] = {8{8'd100}};
+    for (int ry = cfg.vy_min() - 3; ry <= cfg.vy_max() + 3; ry++)
+      for (int rx = cfg.vx_min() - 3; rx <= cfg.vx_max() + 3; rx++) begin
+        data    = make_command(8'd0, size16, 80, 32, 0, 0, rx, ry, 0, 0);
+        command = new(data);
+        outcome = run_search(command, cfg, track, 0, model_buffer, org);
+        if (outcome.held.size() != KEEP) continue;
+        option_x.push_back(rx);
+        option_y.push_back(ry);
+        foreach (outcome.held[i]) begin
+          best_x.push_back(rows ? 0 : outcome.held[i].vx);
+          best_y.push_back(outcome.held[i].vy);
+        end
+      end
+
+    rate_x.delete();
+    rate_y.delete();
+    forever begin
+      best       = -1;
+      best_fresh = 0;
+      foreach (option_x[o]) begin
+        fresh = 0;
+        for (int i = KEEP * o; i < KEEP * (o + 1); i++)
+          if (!covered.exists(512 * best_y[i] + best_x[i])) fresh++;
+        if (fresh > best_fresh) begin
+          best       = o;
+          best_fresh = fresh;
+        end
+      end
+      if (best < 0) break;
+      for (int i = KEEP * best; i < KEEP * (best + 1); i++) covered[512 * best_y[i] + best_x[i]] = 1;
+      rate_x.push_back(option_x[best]);
+      rate_y.push_back(option_y[best]);
+    end
+    goal = (cfg.vy_max() - cfg.vy_min() + 1) * (rows ? 1 : cfg.vx_max() - cfg.vx_min() + 1);
+    if (covered.num() != goal)
+      fail($sformatf("rate references cover %0d of %0d vectors or rows", covered.num(), goal));
+  endtask
+
+  task automatic run_overtake();
+    int offsets [$] = '{0, 1, 2, 3, 4, 5, 6, 8, 20, 38};
+    int row_x [$];
+    int row_y [$];
+    int planned;
+    int wrong_before;
+    string wrong_offsets [4];
+    ring_window(8, -8, 8, -6, 6, 3);
+    wait_ring_idle();
+    planned = 0;
+
+    // four current regions, the original copied from the reference at (83, 27)
+    for (int size16 = 0; size16 < 2; size16++) begin
+      foreach (offsets[i]) begin
+        load_reference(0);
+        wait_quiet();
+        if (size16) push_original16(83, 27, 0, 0);
+        else        push_original(83, 27, 0, 0);
+        wrong_before = overtake_wrong;
+        overtake_search(1'(size16), offsets[i], 0, 0, 1);
+        planned++;
+        if (overtake_wrong > wrong_before)
+          wrong_offsets[size16] = {wrong_offsets[size16], $sformatf(" %0d", offsets[i])};
+      end
+    end
+
+    // Region 1 and the original are flat, so the rate term alone ranks the
+    // vectors. Region 1 is reopened as current before each search, with
+    // region 2 opened after it so that region 1 needs no coded map. Every
+    // row of the window is watched with the strobe on each of the first
+    // edges after acceptance.
+    push_strobe(1, 1);
+    for (int y = 0; y < 64; y++)
+      for (int x = 64; x < 128; x += 8) push_write(x, y, {8{8'd100}});
+    push_strobe(2, 0);
+    wait_quiet();
+    for (int size16 = 0; size16 < 2; size16++) begin
+      cover_window(1'(size16), 1, row_x, row_y);
+      note($sformatf("overtake: %0dx%0d window rows watched by %0d rate references",
+                     size16 ? 16 : 8, size16 ? 16 : 8, row_x.size()));
+      for (int offset = 1; offset <= 7; offset++) begin
+        int count;
+        count        = row_x.size();
+        wrong_before = overtake_wrong;
+        for (int r = 0; r < count; r++) begin
+          push_strobe(1, 1);
+          push_strobe(2, 0);
+          if (size16) push_original16(80, 32, 0, 0);
+          else        push_original(80, 32, 0, 0);
+          overtake_search(1'(size16), offset, row_x[r], row_y[r], 0);
+          planned++;
+        end
+        if (overtake_wrong > wrong_before)
+          wrong_offsets[2 + size16] = {wrong_offsets[2 + size16], $sformatf(" %0d", offset)};
+      end
+    end
+
+    $display("overtake: %0d searches, %0d overtaken by a new CTU, %0d wrong", overtake_searches,
+             overtake_crossed, overtake_wrong);
+    foreach (wrong_offsets[i]) begin
+      string surface;
+      if (i < 2) surface = "textured";
+      else       surface = "flat";
+      if (wrong_offsets[i] != "")
+        $display("overtake: %0dx%0d searches on the %s reference wrong with the strobe these edges after acceptance:%s",
+                 i % 2 ? 16 : 8, i % 2 ? 16 : 8, surface, wrong_offsets[i]);
+    end
+    if (overtake_searches < planned)
+      fail($sformatf("only %0d of %0d searches checked", overtake_searches, planned));
+    if (bounded_searches < overtake_crossed)
+      fail($sformatf("only %0d of %0d overtaken searches met the bounded outcome",
+                     bounded_searches, overtake_crossed));
+  endtask
+
+  // ==========================================================================
   // Main sequence and watchdog
   // ==========================================================================
   initial begin : watchdog
@@ -1944,7 +2191,7 @@
       "coding":       run_coding();
       "search16":     run_search16();
       "strobes":      run_strobes();
-      "newctu":       run_newctu();
+      "newctu":       begin run_newctu(); run_overtake(); end
       "limits":       run_limits();
       "commit":       run_commit();
       "core_reset":   run_core_reset();
@@ -1955,6 +2202,7 @@
       "malformed":    begin run_malformed(); run_rate_ref(); end
       "random":       run_random();
       "rate_ref":     run_rate_ref();
+      "overtake":     run_overtake();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
