--- a/rtl/vid_regs.sv
+++ b/rtl/vid_regs.sv
@@ -17,6 +17,7 @@
   output logic        enable,
   output logic        scan_start,
   output logic [7:0]  penalty,
+  output logic [7:0]  margin,
   output logic [15:0] threshold,
   output logic [7:0]  slope,
   input  logic        error_view_length,
@@ -102,7 +103,7 @@
         register_read_data[3:0] = {sticky_energy_order, sticky_tag_order, sticky_view_length, pipeline_idle};
       end
       TRACK: begin
-        register_read_data[7:0] = penalty;
+        register_read_data[15:0] = {margin, penalty};
       end
       MOTION: begin
         register_read_data[23:0] = {slope, threshold};
@@ -121,6 +122,7 @@
       enable <= 1'b0;
       scan_start <= 1'b0;
       penalty <= 8'h10;
+      margin <= 8'h00;
       threshold <= 16'h0100;
       slope <= 8'h40;
     end else begin
@@ -132,6 +134,7 @@
 
       if (register_write && request_address[11:0] == TRACK) begin
         penalty <= request_write_data[7:0];
+        margin <= request_write_data[15:8];
       end
 
       if (register_write && request_address[11:0] == MOTION) begin
--- a/rtl/vid_control.sv
+++ b/rtl/vid_control.sv
@@ -22,6 +22,7 @@
   output logic         enable,
   output logic         scan_start,
   output logic [7:0]   penalty,
+  output logic [7:0]   margin,
   output logic [15:0]  threshold,
   output logic [7:0]   slope,
   input  logic         error_view_length,
@@ -105,6 +106,7 @@
     .enable             (enable),
     .scan_start         (scan_start),
     .penalty            (penalty),
+    .margin             (margin),
     .threshold          (threshold),
     .slope              (slope),
     .error_view_length  (error_view_length),
--- a/rtl/shandur_vid.sv
+++ b/rtl/shandur_vid.sv
@@ -41,6 +41,7 @@
   logic         enable;
   logic         scan_start;
   logic [7:0]   penalty;
+  logic [7:0]   margin;
   logic [15:0]  threshold;
   logic [7:0]   slope;
   logic         error_view_length;
@@ -73,6 +74,7 @@
     .enable               (enable),
     .scan_start           (scan_start),
     .penalty              (penalty),
+    .margin               (margin),
     .threshold            (threshold),
     .slope                (slope),
     .error_view_length    (error_view_length),
@@ -306,6 +308,7 @@
     .sample_centre_high   (sample_centre_high),
     .window_clear         (window_clear),
     .penalty              (penalty),
+    .margin               (margin),
     .threshold            (threshold),
     .slope                (slope),
     .coef_load            (coef_load),
--- a/rtl/vid_datapath.sv
+++ b/rtl/vid_datapath.sv
@@ -18,6 +18,7 @@
 
   // CONFIGURATION
   input  logic [7:0]   penalty,
+  input  logic [7:0]   margin,
   input  logic [15:0]  threshold,
   input  logic [7:0]   slope,
 
@@ -40,16 +41,19 @@
   // The registers sit with the APB logic in the north channel. A local copy in
   // the band takes the long wires out of the paths that use them.
   logic [7:0]  penalty_local;
+  logic [7:0]  margin_local;
   logic [15:0] threshold_local;
   logic [7:0]  slope_local;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       penalty_local <= 8'h10;
+      margin_local <= 8'h00;
       threshold_local <= 16'h0100;
       slope_local <= 8'h40;
     end else begin
       penalty_local <= penalty;
+      margin_local <= margin;
       threshold_local <= threshold;
       slope_local <= slope;
     end
@@ -135,6 +139,7 @@
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .penalty      (penalty_local),
+    .margin       (margin_local),
     .valid_s1     (valid_s1),
     .cost_s1      (cost_s1),
     .candidate_s1 (candidate_s1),
--- a/rtl/vid_direction_tracker.sv
+++ b/rtl/vid_direction_tracker.sv
@@ -6,6 +6,7 @@
   input  logic                          rst_n,
   input  logic                          scan_en,
   input  logic [7:0]                    penalty,
+  input  logic [7:0]                    margin,
 
   // S1
   input  logic                          valid_s1,
@@ -28,8 +29,12 @@
   // NEIGHBOUR SCORES
   logic [16:0]                   offset;
   logic [N_DIRECTIONS-1:0][16:0] neighbour_score;
+  logic                          tie_allowed;
 
-  assign offset = {9'b0, penalty};
+  // A neighbour must clear both the penalty and the margin, and a tie against
+  // the kept direction counts only while the penalty is the larger of the two.
+  assign offset = {9'b0, (margin > penalty) ? margin : penalty};
+  assign tie_allowed = margin < penalty;
 
   for (genvar q = 0; q < N_DIRECTIONS; q++) begin : g_score
     assign neighbour_score[q] = {1'b0, cost_s1[q]} + offset;
@@ -42,10 +47,10 @@
     localparam bit HAS_LOWER = p > 0;
     localparam bit HAS_UPPER = p < N_DIRECTIONS - 1;
 
-    // tie rule: the lowest index wins
-    localparam bit LOWER_TIE_BEATS_KEEP = 1'b1;
-    localparam bit UPPER_TIE_BEATS_KEEP = 1'b0;
-    localparam bit LOWER_TIE_BEATS_UPPER = 1'b1;
+    // tie rule: nearer straight across wins, then the lower index
+    localparam bit LOWER_TIE_BEATS_KEEP = p > HALF;
+    localparam bit UPPER_TIE_BEATS_KEEP = p < HALF;
+    localparam bit LOWER_TIE_BEATS_UPPER = p >= HALF;
 
     logic lower_less;
     logic lower_equal;
@@ -82,8 +87,8 @@
     end
 
     // resolve
-    assign lower_beats_keep = lower_less | (lower_equal & LOWER_TIE_BEATS_KEEP);
-    assign upper_beats_keep = upper_less | (upper_equal & UPPER_TIE_BEATS_KEEP);
+    assign lower_beats_keep = lower_less | (lower_equal & tie_allowed & LOWER_TIE_BEATS_KEEP);
+    assign upper_beats_keep = upper_less | (upper_equal & tie_allowed & UPPER_TIE_BEATS_KEEP);
     assign lower_beats_upper = pair_less | (pair_equal & LOWER_TIE_BEATS_UPPER);
 
     always_comb begin
