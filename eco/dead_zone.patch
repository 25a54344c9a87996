diff --git a/rtl/kootenay_srs.sv b/rtl/kootenay_srs.sv
--- a/rtl/kootenay_srs.sv
+++ b/rtl/kootenay_srs.sv
@@ -53,6 +53,7 @@
   logic         control_enable;
   logic [1:0]   timing_gain;
   logic [1:0]   frequency_gain;
+  logic [1:0]   dead_zone;
   logic [10:0]  seq_length;
   logic         commit_pending;
   logic         commit;
@@ -225,6 +226,7 @@
     .enable                  (control_enable),
     .timing_gain             (timing_gain),
     .frequency_gain          (frequency_gain),
+    .dead_zone               (dead_zone),
     .seq_length              (seq_length),
     .commit_pending          (commit_pending),
     .commit                  (commit),
@@ -428,6 +430,7 @@
     .estimator_user_entry    (estimator_user_entry),
     .timing_gain             (timing_gain),
     .frequency_gain          (frequency_gain),
+    .dead_zone               (dead_zone),
     .report_pushed           (report_pushed),
     .rpt_valid               (rpt_valid),
     .rpt_ready               (rpt_ready),
diff --git a/rtl/srs_estimator.sv b/rtl/srs_estimator.sv
--- a/rtl/srs_estimator.sv
+++ b/rtl/srs_estimator.sv
@@ -18,6 +18,7 @@
 
   input  logic [1:0]   timing_gain,
   input  logic [1:0]   frequency_gain,
+  input  logic [1:0]   dead_zone,
 
   output logic         report_pushed,
   output logic         rpt_valid,
@@ -86,6 +87,8 @@
   logic signed [15:0] new_residual;
   logic signed [15:0] new_filtered;
   logic [5:0]         advance;
+  logic [16:0]        slope_magnitude;
+  logic               timing_hold;
   logic [15:0]        report_filtered;
   logic [15:0]        report_residual;
   logic [5:0]         report_advance;
@@ -260,11 +263,17 @@
   assign new_filtered = filtered + (phase_error >>> frequency_gain);
   assign advance = 6'(step) + 6'd31;
 
+  // Inside the dead zone the timing loop holds: no command, and the residual goes back as read.
+  // The test is on the measured slope angle, not on the sum, so that an error left alone is not
+  // added into the residual again in every slot.
+  assign slope_magnitude = slope_angle[15] ? 17'd0 - {1'b1, slope_angle} : {1'b0, slope_angle};
+  assign timing_hold = slope_magnitude < {2'b00, dead_zone, 13'd0};
+
   always_ff @(posedge clk) begin
     if (state == UPDATE) begin
       report_filtered <= new_filtered;
-      report_residual <= new_residual;
-      report_advance <= advance;
+      report_residual <= timing_hold ? residual : new_residual;
+      report_advance <= timing_hold ? 6'd31 : advance;
     end
   end
 
diff --git a/rtl/srs_regs.sv b/rtl/srs_regs.sv
--- a/rtl/srs_regs.sv
+++ b/rtl/srs_regs.sv
@@ -24,6 +24,7 @@
   output logic         enable,
   output logic [1:0]   timing_gain,
   output logic [1:0]   frequency_gain,
+  output logic [1:0]   dead_zone,
   output logic [10:0]  seq_length,
   output logic         commit_pending,
   input  logic         commit,
@@ -93,7 +94,7 @@
   logic [31:0]         write_data_q;
   logic                write_q;
 
-  logic [5:0]          control;
+  logic [7:0]          control;
   logic [15:0]         order_errors;
   logic [15:0]         slots;
   logic [15:0]         reports;
@@ -315,12 +316,12 @@
   // control and configuration
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      control <= 6'h28;
+      control <= 8'h28;
       seq_length <= 11'd816;
       commit_pending <= 1'b0;
     end else begin
       if (control_write)
-        control <= write_data_q[5:0];
+        control <= write_data_q[7:0];
       if (seq_length_write)
         seq_length <= write_data_q[10:0];
       if (commit)
@@ -333,6 +334,7 @@
   assign enable = control[0];
   assign timing_gain = control[3:2];
   assign frequency_gain = control[5:4];
+  assign dead_zone = control[7:6];
 
   // status counters
   always_ff @(posedge clk) begin
@@ -440,7 +442,7 @@
   always_comb begin
     case (address_q[3:0])
       4'h0: register_value = BLOCK_ID;
-      4'h1: register_value = {26'd0, control};
+      4'h1: register_value = {24'd0, control};
       4'h2: register_value = {21'd0, seq_length};
       4'h4: register_value = {27'd0, estimator_busy, slot_in_progress, ue_clear_busy,
                               !slot_in_progress, commit_pending};
