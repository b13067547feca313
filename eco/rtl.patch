diff -ru a/rtl/citrine_search.sv b/rtl/citrine_search.sv
--- a/rtl/citrine_search.sv
+++ b/rtl/citrine_search.sv
@@ -61,6 +61,7 @@
   logic [3:0]  held_w8;
   logic [3:0]  held_h8;
   logic        held_malformed;
+  logic        held_rate_ref;
   logic [1:0]  held_age;
 
   search_command u_command (
@@ -89,6 +90,7 @@
     .held_w8          (held_w8),
     .held_h8          (held_h8),
     .held_malformed   (held_malformed),
+    .held_rate_ref    (held_rate_ref),
     .held_age         (held_age)
   );
 
@@ -203,6 +205,7 @@
     .held_w8          (held_w8),
     .held_h8          (held_h8),
     .held_malformed   (held_malformed),
+    .held_rate_ref    (held_rate_ref),
     .held_age         (held_age),
     .take             (take),
     .plan_valid       (plan_valid),
diff -ru a/rtl/search_command.sv b/rtl/search_command.sv
--- a/rtl/search_command.sv
+++ b/rtl/search_command.sv
@@ -33,6 +33,7 @@
   output logic [3:0]  held_w8,
   output logic [3:0]  held_h8,
   output logic        held_malformed,
+  output logic        held_rate_ref,
   output logic [1:0]  held_age
 );
 
@@ -48,7 +49,9 @@
   // ---------------------------------------------------------------------------
   // Field check
   // ---------------------------------------------------------------------------
-  assign reserved_set = |cmd_data[95:64];
+  // Bit 64 is the rate reference from release 1.5 (interface specification,
+  // section 4.1); bits 95:65 stay reserved.
+  assign reserved_set = |cmd_data[95:65];
   assign odd_position = cmd_data[8] & (cmd_data[9] | cmd_data[13]);
   assign malformed    = reserved_set | (&cmd_data[19:18]) | odd_position;
 
@@ -105,6 +108,7 @@
     held_w8        <= cmd_data[59:56];
     held_h8        <= cmd_data[63:60];
     held_malformed <= malformed;
+    held_rate_ref  <= cmd_data[64];
   end
 
   // predictor vectors
diff -ru a/rtl/search_sequencer.sv b/rtl/search_sequencer.sv
--- a/rtl/search_sequencer.sv
+++ b/rtl/search_sequencer.sv
@@ -22,6 +22,7 @@
   input  logic [3:0]            held_w8,
   input  logic [3:0]            held_h8,
   input  logic                  held_malformed,
+  input  logic                  held_rate_ref,
   input  logic [1:0]            held_age,
   output logic                  take,
 
@@ -203,8 +204,10 @@
     srch_desc.tag    <= held_tag;
     srch_desc.size16 <= held_size16 & ~held_malformed;
     srch_desc.lambda <= plan_lambda;
-    srch_desc.p0x    <= held_p0x;
-    srch_desc.p0y    <= held_p0y;
+    // The rate term's reference: predictor 0, or predictor 1 where the
+    // command sets bit 64 (interface specification, section 4.4)
+    srch_desc.p0x    <= held_rate_ref ? held_p1x : held_p0x;
+    srch_desc.p0y    <= held_rate_ref ? held_p1y : held_p0y;
   end
 
   // Slots alternate, so the ranker returns searches in command order. Two
