--- a/design.json
+++ b/design.json
@@ -47,7 +47,9 @@
       "+test=reset_apb +seed=2",
       "+test=reset_both +seed=3",
       "+test=apb",
-      "+test=control +seed=4"
+      "+test=control +seed=4",
+      "+test=margin +seed=5",
+      "+test=ties"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/shandur_vid_tb.sv
+++ b/tb/shandur_vid_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [31:0] TRACK_RESET  = 32'h0000_0010;
   localparam logic [31:0] MOTION_RESET = 32'h0040_0100;
   localparam logic [31:0] CONTROL_MASK = 32'h0000_0001;
-  localparam logic [31:0] TRACK_MASK   = 32'h0000_00FF;
+  localparam logic [31:0] TRACK_MASK   = 32'h0000_FFFF;
   localparam logic [31:0] MOTION_MASK  = 32'h00FF_FFFF;
   localparam logic [31:0] COEF_MASK    = 32'h0000_3FFF;
   localparam logic [31:0] ERROR_BITS   = 32'h0000_000E;
@@ -1499,6 +1499,47 @@
       fail("the settings change was not observed on both sides");
   endtask
 
+  // MARGIN AND TIE RULE
+  task automatic run_directed(string name);
+    run_case(name);
+    expect_register(TRACK_ADDRESS, case_config[0] & TRACK_MASK, {"TRACK after ", name});
+  endtask
+
+  task automatic test_margin();
+    int index;
+
+    initial_reset();
+    run_directed("margin");
+    run_directed("margin_zero");
+
+    // margin written in mid-view
+    load_case("remargin_a");
+    load_case("remargin_b", 1'b1);
+    if (second_config[1] != case_config[1] || second_config[0][7:0] != case_config[0][7:0]
+        || second_config[0][15:8] == case_config[0][15:8])
+      stop_now("remargin_b must differ from remargin_a in the margin alone");
+    configure_case(case_config[0], case_config[1]);
+    start_case(WATCH_RETUNE);
+    index = result_count / 3 + int'(pick(result_count / 3));
+    wait_relative(expected_edge(index));
+    @(negedge pclk);
+    retune_old_last = edge_count - case_base + PIPELINE_DEPTH - 3;
+    write_register(TRACK_ADDRESS, second_config[0]);
+    retune_new_after = edge_count - case_base + 3;
+    finish_case();
+    expect_register(TRACK_ADDRESS, second_config[0] & TRACK_MASK, "TRACK after the margin change");
+    $display("NOTE: margin change near result %0d, %0d results checked on the old margin, %0d on the new, %0d of those differ",
+             index, retune_old_checked, retune_new_checked, retune_new_differs);
+    if (retune_old_checked == 0 || retune_new_checked == 0 || retune_new_differs == 0)
+      fail("the margin change was not observed on both sides");
+  endtask
+
+  task automatic test_ties();
+    initial_reset();
+    run_directed("ties");
+    run_directed("ties_kept");
+  endtask
+
   // MAIN
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
@@ -1538,6 +1579,8 @@
       "reset_both": test_reset_both();
       "apb":        test_apb();
       "control":    test_control();
+      "margin":     test_margin();
+      "ties":       test_ties();
       default:      stop_now($sformatf("unknown test '%s'", test_name));
     endcase
 
