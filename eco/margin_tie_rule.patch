--- a/rtl/vid_regs.sv
+++ b/rtl/vid_regs.sv
@@ -17,6 +17,8 @@
   output logic        enable,
   output logic        scan_start,
   output logic [7:0]  penalty,
+  output logic [7:0]  track_offset,        // max(penalty, margin) ^ 8'h10
+  output logic        track_tie_blocked,   // margin >= penalty
   output logic [15:0] threshold,
   output logic [7:0]  slope,
   input  logic        error_view_length,
@@ -39,6 +41,7 @@
   localparam logic [11:0] MOTION     = 12'd3;
   localparam logic [11:0] VIEW_COUNT = 12'd4;
 
+  logic [7:0]  margin;
   logic        request_sync;
   logic [1:0]  sync_warmup;
   logic        request_was_low;
@@ -117,7 +120,7 @@
         register_read_data[3:0] = {sticky_energy_order, sticky_tag_order, sticky_view_length, pipeline_idle};
       end
       TRACK: begin
-        register_read_data[7:0] = penalty;
+        register_read_data[15:0] = {margin, penalty};
       end
       MOTION: begin
         register_read_data[23:0] = {slope, threshold};
@@ -136,6 +139,9 @@
       enable <= 1'b0;
       scan_start <= 1'b0;
       penalty <= 8'h10;
+      margin <= 8'h00;
+      track_offset <= 8'h00;
+      track_tie_blocked <= 1'b0;
       threshold <= 16'h0100;
       slope <= 8'h40;
     end else begin
@@ -147,6 +153,16 @@
 
       if (register_write && request_address[11:0] == TRACK) begin
         penalty <= request_write_data[7:0];
+        margin <= request_write_data[15:8];
+        // A neighbour must clear both the penalty and the margin, and a tie against the kept
+        // direction counts only while the penalty is larger. Both are formed here, where
+        // TRACK is written, to keep the compare out of the tracker's S1 score path. They are
+        // held so that they reset to 0, because the ECO's patch script cannot add a register
+        // that resets to 1: the offset as its difference from the reset penalty, and the
+        // flag inverted.
+        track_offset <= ((request_write_data[15:8] > request_write_data[7:0]) ?
+                         request_write_data[15:8] : request_write_data[7:0]) ^ 8'h10;
+        track_tie_blocked <= request_write_data[15:8] >= request_write_data[7:0];
       end
 
       if (register_write && request_address[11:0] == MOTION) begin
--- a/rtl/vid_control.sv
+++ b/rtl/vid_control.sv
@@ -22,6 +22,8 @@
   output logic         enable,
   output logic         scan_start,
   output logic [7:0]   penalty,
+  output logic [7:0]   track_offset,
+  output logic         track_tie_blocked,
   output logic [15:0]  threshold,
   output logic [7:0]   slope,
   input  logic         error_view_length,
@@ -105,6 +107,8 @@
     .enable             (enable),
     .scan_start         (scan_start),
     .penalty            (penalty),
+    .track_offset       (track_offset),
+    .track_tie_blocked  (track_tie_blocked),
     .threshold          (threshold),
     .slope              (slope),
     .error_view_length  (error_view_length),
--- a/rtl/shandur_vid.sv
+++ b/rtl/shandur_vid.sv
@@ -41,6 +41,8 @@
   logic         enable;
   logic         scan_start;
   logic [7:0]   penalty;
+  logic [7:0]   track_offset;
+  logic         track_tie_blocked;
   logic [15:0]  threshold;
   logic [7:0]   slope;
   logic         error_view_length;
@@ -73,6 +75,8 @@
     .enable               (enable),
     .scan_start           (scan_start),
     .penalty              (penalty),
+    .track_offset         (track_offset),
+    .track_tie_blocked    (track_tie_blocked),
     .threshold            (threshold),
     .slope                (slope),
     .error_view_length    (error_view_length),
@@ -306,6 +310,8 @@
     .sample_centre_high   (sample_centre_high),
     .window_clear         (window_clear),
     .penalty              (penalty),
+    .track_offset         (track_offset),
+    .track_tie_blocked    (track_tie_blocked),
     .threshold            (threshold),
     .slope                (slope),
     .coef_load            (coef_load),
--- a/rtl/vid_datapath.sv
+++ b/rtl/vid_datapath.sv
@@ -18,6 +18,8 @@
 
   // CONFIGURATION
   input  logic [7:0]   penalty,
+  input  logic [7:0]   track_offset,
+  input  logic         track_tie_blocked,
   input  logic [15:0]  threshold,
   input  logic [7:0]   slope,
 
@@ -39,17 +41,21 @@
   // CONFIGURATION COPY
   // The registers sit with the APB logic in the north channel. A local copy in
   // the band takes the long wires out of the paths that use them.
-  logic [7:0]  penalty_local;
+  logic [7:0]  penalty_local;        // max(penalty, margin)
+  logic        tie_blocked_local;    // margin >= penalty
   logic [15:0] threshold_local;
   logic [7:0]  slope_local;
 
+  // penalty_local now copies the offset and keeps its name, so that the ECO reuses its flops.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       penalty_local <= 8'h10;
+      tie_blocked_local <= 1'b0;
       threshold_local <= 16'h0100;
       slope_local <= 8'h40;
     end else begin
-      penalty_local <= penalty;
+      penalty_local <= track_offset ^ 8'h10;
+      tie_blocked_local <= track_tie_blocked;
       threshold_local <= threshold;
       slope_local <= slope;
     end
@@ -134,7 +140,8 @@
     .clk          (clk),
     .rst_n        (rst_n),
     .scan_en      (scan_en),
-    .penalty      (penalty_local),
+    .offset_local (penalty_local),
+    .tie_allowed  (~tie_blocked_local),
     .valid_s1     (valid_s1),
     .cost_s1      (cost_s1),
     .candidate_s1 (candidate_s1),
--- a/rtl/vid_direction_tracker.sv
+++ b/rtl/vid_direction_tracker.sv
@@ -5,7 +5,8 @@
   input  logic                          clk,
   input  logic                          rst_n,
   input  logic                          scan_en,
-  input  logic [7:0]                    penalty,
+  input  logic [7:0]                    offset_local,   // max(penalty, margin)
+  input  logic                          tie_allowed,    // margin < penalty
 
   // S1
   input  logic                          valid_s1,
@@ -29,7 +30,7 @@
   logic [16:0]                   offset;
   logic [N_DIRECTIONS-1:0][16:0] neighbour_score;
 
-  assign offset = {9'b0, penalty};
+  assign offset = {9'b0, offset_local};
 
   for (genvar q = 0; q < N_DIRECTIONS; q++) begin : g_score
     assign neighbour_score[q] = {1'b0, cost_s1[q]} + offset;
@@ -42,10 +43,10 @@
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
@@ -82,8 +83,8 @@
     end
 
     // resolve
-    assign lower_beats_keep = lower_less | (lower_equal & LOWER_TIE_BEATS_KEEP);
-    assign upper_beats_keep = upper_less | (upper_equal & UPPER_TIE_BEATS_KEEP);
+    assign lower_beats_keep = lower_less | (lower_equal & tie_allowed & LOWER_TIE_BEATS_KEEP);
+    assign upper_beats_keep = upper_less | (upper_equal & tie_allowed & UPPER_TIE_BEATS_KEEP);
     assign lower_beats_upper = pair_less | (pair_equal & LOWER_TIE_BEATS_UPPER);
 
     always_comb begin
