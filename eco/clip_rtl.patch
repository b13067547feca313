diff -ru a/rtl/citrine_search.sv b/rtl/citrine_search.sv
--- a/rtl/citrine_search.sv
+++ b/rtl/citrine_search.sv
@@ -269,6 +269,8 @@
     .size16       (cur_size16),
     .prev_en      (cur_prev_en),
     .age          (cur_age),
+    .held_age     (held_age),
+    .started      (srch_start),
     .blk_x        (cur_blk_x),
     .xr_min       (cur_xr_min),
     .xr_max       (cur_xr_max),
diff -ru a/rtl/search_clip.sv b/rtl/search_clip.sv
--- a/rtl/search_clip.sv
+++ b/rtl/search_clip.sv
@@ -20,6 +20,8 @@
   input  logic        size16,
   input  logic        prev_en,
   input  logic [1:0]  age,
+  input  logic [1:0]  held_age,
+  input  logic        started,
   input  pos_t        blk_x,
   input  pos_t        xr_min,
   input  pos_t        xr_max,
@@ -55,6 +57,23 @@
     snap_coded_late <= snap_coded;
   end
 
+  // Stage 2 judges a row with the search age of the same edge as the
+  // snapshot. The age steps on the edge on which the tracker enters a new
+  // CTU, so it is taken one edge late too. On the first edge of a search the
+  // age of that edge is the one of the waiting command, since the search's
+  // own age is loaded on the start edge (started is high in the cycle after
+  // it).
+  logic [1:0]         age_seen;
+  logic [1:0]         held_age_seen;
+  logic [1:0]         snap_age;
+
+  always_ff @(posedge clk) begin
+    age_seen      <= age;
+    held_age_seen <= held_age;
+  end
+
+  assign snap_age = started ? held_age_seen : age_seen;
+
   // ---------------------------------------------------------------------------
   // Row iterator
   // ---------------------------------------------------------------------------
@@ -121,7 +140,8 @@
   assign row_bot_half = walk_bot[6];
 
   // A previous-CTU part needs age 0. A current part needs the region to be
-  // current at age 0 or previous at age 1.
+  // current at age 0 or previous at age 1. Age and owners are those of the
+  // snapshot's edge.
   always_comb begin
     for (int s = 0; s < 4; s++) begin
       owner_t owner_top;
@@ -129,16 +149,16 @@
       owner_top = snap_owner[{row_top_half, s[0]}];
       owner_bot = snap_owner[{row_bot_half, s[0]}];
       if (s < 2) begin
-        seg_use[s] = (age == 2'd0) & prev_en & (owner_top == OWN_PREV) & (owner_bot == OWN_PREV);
-      end else if (age == 2'd0) begin
+        seg_use[s] = (snap_age == 2'd0) & prev_en & (owner_top == OWN_PREV) & (owner_bot == OWN_PREV);
+      end else if (snap_age == 2'd0) begin
         seg_use[s] = (owner_top == OWN_CUR) & (owner_bot == OWN_CUR);
       end else begin
-        seg_use[s] = (age == 2'd1) & (owner_top == OWN_PREV) & (owner_bot == OWN_PREV);
+        seg_use[s] = (snap_age == 2'd1) & (owner_top == OWN_PREV) & (owner_bot == OWN_PREV);
       end
     end
   end
 
-  assign seg_limited = (age == 2'd0) & ((row_top_half == snap_k[1]) | (row_bot_half == snap_k[1]));
+  assign seg_limited = (snap_age == 2'd0) & ((row_top_half == snap_k[1]) | (row_bot_half == snap_k[1]));
   assign band_first  = (row_top_half == snap_k[1]) ? walk_top[5:3] : 3'd0;
   assign band_last   = (row_bot_half == snap_k[1]) ? walk_bot[5:3] : 3'd7;
 
