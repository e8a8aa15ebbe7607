diff --git a/rtl/keitele_tlc.sv b/rtl/keitele_tlc.sv
index 52cbeaf..e7af40f 100644
--- a/rtl/keitele_tlc.sv
+++ b/rtl/keitele_tlc.sv
@@ -44,6 +44,8 @@ module keitele_tlc #(
   logic [3:0]         shadow_angle_count;
   logic               shadow_bypass;
   logic               shadow_restart;
+  logic               shadow_freeze;
+  logic               active_freeze;
   logic               beat_valid;
   logic               beat_first;
   logic [127:0]       beat_data;
@@ -166,6 +168,7 @@ module keitele_tlc #(
     .shadow_angle_count (shadow_angle_count),
     .shadow_bypass      (shadow_bypass),
     .shadow_restart     (shadow_restart),
+    .shadow_freeze      (shadow_freeze),
     .beat_valid         (beat_valid),
     .beat_first         (beat_first),
     .beat_data          (beat_data)
@@ -184,12 +187,14 @@ module keitele_tlc #(
     .shadow_angle_count (shadow_angle_count),
     .shadow_bypass      (shadow_bypass),
     .shadow_restart     (shadow_restart),
+    .shadow_freeze      (shadow_freeze),
     .bist_mode          (bist_core),
     .flags_clear        (flags_clear),
     .beat_angle_flag    (beat_angle_flag),
     .beat_p_flag        (beat_p_flag),
     .beat_bypass        (beat_bypass),
     .beat_step          (beat_step),
+    .active_freeze      (active_freeze),
     .coef_rd_en         (coef_rd_en),
     .coef_rd_sel        (coef_rd_sel),
     .coef_rd_addr       (coef_rd_addr),
@@ -211,6 +216,7 @@ module keitele_tlc #(
     .beat_reference (beat_data[63:32]),
     .beat_p_flag    (beat_p_flag),
     .beat_bypass    (beat_bypass),
+    .active_freeze  (active_freeze),
     .power_rd_en    (power_rd_en),
     .power_rd_addr  (power_rd_addr),
     .power_wr_ok    (power_wr_ok),
@@ -230,6 +236,7 @@ module keitele_tlc #(
     .beat_reference (beat_data[127:96]),
     .beat_p_flag    (beat_p_flag),
     .beat_bypass    (beat_bypass),
+    .active_freeze  (active_freeze),
     .power_rd_en    (power_rd_en),
     .power_rd_addr  (power_rd_addr),
     .power_wr_ok    (power_wr_ok),
@@ -252,6 +259,7 @@ module keitele_tlc #(
     .beat_angle_flag (beat_angle_flag),
     .beat_p_flag     (beat_p_flag),
     .beat_bypass     (beat_bypass),
+    .active_freeze   (active_freeze),
     .beat_step       (beat_step),
     .coef_rd_en      (coef_rd_en),
     .coef_rd_sel     (coef_rd_sel),
@@ -278,6 +286,7 @@ module keitele_tlc #(
     .beat_angle_flag (beat_angle_flag),
     .beat_p_flag     (beat_p_flag),
     .beat_bypass     (beat_bypass),
+    .active_freeze   (active_freeze),
     .beat_step       (beat_step),
     .coef_rd_en      (coef_rd_en),
     .coef_rd_sel     (coef_rd_sel),
diff --git a/rtl/tlc_input_aligner.sv b/rtl/tlc_input_aligner.sv
index 98937b2..b36acc5 100644
--- a/rtl/tlc_input_aligner.sv
+++ b/rtl/tlc_input_aligner.sv
@@ -24,6 +24,7 @@ module tlc_input_aligner (
   output logic [3:0]   shadow_angle_count,
   output logic         shadow_bypass,
   output logic         shadow_restart,
+  output logic         shadow_freeze,
 
   output logic         beat_valid,
   output logic         beat_first,
@@ -51,6 +52,7 @@ module tlc_input_aligner (
   logic [3:0]   shadow_angle_count_q;
   logic         shadow_bypass_q;
   logic         shadow_restart_q;
+  logic         shadow_freeze_q;
 
   // beat classification
   assign accept = spec_in_valid & ready_q;
@@ -96,11 +98,13 @@ module tlc_input_aligner (
       shadow_angle_count_q <= tlc_pkg::ANGLE_COUNT_RESET;
       shadow_bypass_q <= 1'b0;
       shadow_restart_q <= 1'b0;
+      shadow_freeze_q <= 1'b0;
     end else if (accept_config) begin
       shadow_step_q <= spec_in_data[3:0];
       shadow_angle_count_q <= config_angle_count;
       shadow_bypass_q <= spec_in_data[8];
       shadow_restart_q <= spec_in_data[9];
+      shadow_freeze_q <= spec_in_data[10];
     end else if (chirp_start) begin
       shadow_restart_q <= 1'b0;
     end
@@ -110,6 +114,7 @@ module tlc_input_aligner (
   assign shadow_angle_count = shadow_angle_count_q;
   assign shadow_bypass = shadow_bypass_q;
   assign shadow_restart = shadow_restart_q;
+  assign shadow_freeze = shadow_freeze_q;
 
   // credits and ready
   // ready also waits for the mbist controller to drop BIST_EN, because a read
diff --git a/rtl/tlc_lane.sv b/rtl/tlc_lane.sv
index 5914922..6a88238 100644
--- a/rtl/tlc_lane.sv
+++ b/rtl/tlc_lane.sv
@@ -12,6 +12,7 @@ module tlc_lane #(
   input  logic               beat_angle_flag,
   input  logic               beat_p_flag,
   input  logic               beat_bypass,
+  input  logic               active_freeze,
   input  logic [3:0]         beat_step,
 
   input  logic               coef_rd_en,
@@ -51,7 +52,7 @@ module tlc_lane #(
     end else begin
       valid <= {valid[3:1], beat_valid};
       first <= {first[3:1], beat_first};
-      update <= {update[7:1], beat_valid & ~beat_bypass};
+      update <= {update[7:1], beat_valid & ~beat_bypass & ~active_freeze};
       p_flag <= {p_flag[7:1], beat_p_flag};
       read_select_1 <= coef_rd_sel & {6{coef_rd_en & beat_angle_flag}};
       read_select_2 <= read_select_1;
diff --git a/rtl/tlc_power_update.sv b/rtl/tlc_power_update.sv
index 37a23f2..84c22fb 100644
--- a/rtl/tlc_power_update.sv
+++ b/rtl/tlc_power_update.sv
@@ -10,6 +10,7 @@ module tlc_power_update #(
   input  logic [31:0]        beat_reference,
   input  logic               beat_p_flag,
   input  logic               beat_bypass,
+  input  logic               active_freeze,
 
   input  logic               power_rd_en,
   input  logic [7:0]         power_rd_addr,
@@ -33,7 +34,7 @@ module tlc_power_update #(
       update <= '0;
       p_flag <= '0;
     end else begin
-      update <= {update[2:1], beat_valid & ~beat_bypass};
+      update <= {update[2:1], beat_valid & ~beat_bypass & ~active_freeze};
       p_flag <= {p_flag[1], beat_p_flag};
     end
   end
diff --git a/rtl/tlc_sequencer.sv b/rtl/tlc_sequencer.sv
index 0edcd49..7ca14f5 100644
--- a/rtl/tlc_sequencer.sv
+++ b/rtl/tlc_sequencer.sv
@@ -13,6 +13,7 @@ module tlc_sequencer (
   input  logic [3:0] shadow_angle_count,
   input  logic       shadow_bypass,
   input  logic       shadow_restart,
+  input  logic       shadow_freeze,
 
   input  logic       bist_mode,
   input  logic       flags_clear,
@@ -21,6 +22,7 @@ module tlc_sequencer (
   output logic       beat_p_flag,
   output logic       beat_bypass,
   output logic [3:0] beat_step,
+  output logic       active_freeze,
 
   output logic       coef_rd_en,
   output logic [5:0] coef_rd_sel,
@@ -41,6 +43,7 @@ module tlc_sequencer (
   logic [3:0]                 angle_q;
   logic [3:0]                 active_step_q;
   logic                       active_bypass_q;
+  logic                       active_freeze_q;
   logic [tlc_pkg::ANGLES-1:0] angle_flags_q;
   logic                       p_flag_q;
   logic                       alignment_error_q;
@@ -93,6 +96,7 @@ module tlc_sequencer (
       angle_q <= 4'd0;
       active_step_q <= tlc_pkg::STEP_RESET;
       active_bypass_q <= 1'b0;
+      active_freeze_q <= 1'b0;
     end else begin
       if (flags_clear) begin
         fresh_q <= 1'b1;
@@ -103,6 +107,7 @@ module tlc_sequencer (
         angle_q <= start_angle;
         active_step_q <= shadow_step;
         active_bypass_q <= shadow_bypass;
+        active_freeze_q <= shadow_freeze;
       end
     end
   end
@@ -117,7 +122,7 @@ module tlc_sequencer (
     end else if (flags_reset) begin
       angle_flags_q <= '0;
       p_flag_q <= 1'b0;
-    end else if (chirp_last && !active_bypass_q) begin
+    end else if (chirp_last && !active_bypass_q && !active_freeze_q) begin
       angle_flags_q[angle_q] <= 1'b1;
       p_flag_q <= 1'b1;
     end
@@ -150,6 +155,11 @@ module tlc_sequencer (
   assign beat_p_flag = beat_p_flag_q;
   assign beat_bypass = beat_bypass_q;
   assign beat_step = beat_step_q;
+
+  // The active freeze loads at the edge that accepts a first beat, so in
+  // the cycle after any accepting edge it holds that beat's chirp, as the
+  // beat tag does.
+  assign active_freeze = active_freeze_q;
   assign coef_rd_en = read_enable_q;
   assign coef_rd_sel = read_select_q;
   assign coef_rd_addr = read_address_q;
