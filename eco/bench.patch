--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "heze_cfu",
   "files": [
-    "rtl/cfu_pkg.sv",
-    "rtl/cfu_sync.sv",
-    "rtl/cfu_reset_sync.sv",
-    "rtl/cfu_clock_gate.sv",
-    "rtl/cfu_sram_2p_256x32.sv",
-    "rtl/cfu_hit_lane.sv",
-    "rtl/cfu_occupancy_map.sv",
-    "rtl/cfu_scanner.sv",
-    "rtl/cfu_cluster_former.sv",
-    "rtl/cfu_centroid_divider.sv",
-    "rtl/cfu_fit_dispatcher.sv",
-    "rtl/cfu_fit_csa_tree.sv",
-    "rtl/cfu_fit_multiplier.sv",
-    "rtl/cfu_fit_divider.sv",
-    "rtl/cfu_fit_engine.sv",
-    "rtl/cfu_record_assembler.sv",
-    "rtl/cfu_record_queue.sv",
-    "rtl/cfu_apb_slave.sv",
-    "rtl/cfu_registers.sv",
-    "rtl/heze_cfu.sv"
+    "build/eco/src/rtl/cfu_pkg.sv",
+    "build/eco/src/rtl/cfu_sync.sv",
+    "build/eco/src/rtl/cfu_reset_sync.sv",
+    "build/eco/src/rtl/cfu_clock_gate.sv",
+    "build/eco/src/rtl/cfu_sram_2p_256x32.sv",
+    "build/eco/src/rtl/cfu_hit_lane.sv",
+    "build/eco/src/rtl/cfu_occupancy_map.sv",
+    "build/eco/src/rtl/cfu_scanner.sv",
+    "build/eco/src/rtl/cfu_cluster_former.sv",
+    "build/eco/src/rtl/cfu_centroid_divider.sv",
+    "build/eco/src/rtl/cfu_fit_dispatcher.sv",
+    "build/eco/src/rtl/cfu_fit_csa_tree.sv",
+    "build/eco/src/rtl/cfu_fit_multiplier.sv",
+    "build/eco/src/rtl/cfu_fit_divider.sv",
+    "build/eco/src/rtl/cfu_fit_engine.sv",
+    "build/eco/src/rtl/cfu_record_assembler.sv",
+    "build/eco/src/rtl/cfu_record_queue.sv",
+    "build/eco/src/rtl/cfu_apb_slave.sv",
+    "build/eco/src/rtl/cfu_registers.sv",
+    "build/eco/src/rtl/heze_cfu.sv"
   ],
   "inc": [],
   "clocks": [
@@ -31,27 +31,28 @@
   "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
   "bench": {
     "top": "heze_cfu_tb",
-    "files": ["tb/heze_cfu_tb_model.sv", "tb/heze_cfu_tb.sv"],
+    "files": ["build/eco/src/tb/heze_cfu_tb_model.sv", "build/eco/src/tb/heze_cfu_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/eco/src/tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=random",
-      "+test=gaps",
-      "+test=settings",
-      "+test=drain",
+      "+test=workload +cases=build/eco/src/tests/cases",
+      "+test=random +cases=build/eco/src/tests/cases",
+      "+test=gaps +cases=build/eco/src/tests/cases",
+      "+test=settings +cases=build/eco/src/tests/cases",
+      "+test=drain +cases=build/eco/src/tests/cases",
       "+test=slots",
       "+test=registers",
       "+test=traffic",
       "+test=reset_core",
       "+test=reset_apb",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=respin +cases=build/eco/src/tests/cases"
     ]
   },
-  "spec": "doc/plan.rst",
-  "model": "model/cfu_model.py",
+  "spec": "build/eco/src/doc/plan.rst",
+  "model": "build/eco/src/model/cfu_model.py",
   "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/heze_cfu_func.sdc"]},
--- a/tb/heze_cfu_tb.sv
+++ b/tb/heze_cfu_tb.sv
@@ -207,6 +207,7 @@
   longint       model_records_sent;
   longint       model_dropped;
   longint       model_exhausted;
+  bit           model_exhausted_seen;  // FIT_STATUS[3]
   longint       closes_accepted;
   longint       trailers_seen;
   longint       records_seen;
@@ -293,6 +294,7 @@
     model_records_sent = 0;
     model_dropped = 0;
     model_exhausted = 0;
+    model_exhausted_seen = 0;
     closes_accepted = 0;
     trailers_seen = 0;
     stall_pending = 0;
@@ -306,6 +308,7 @@
     model_records_sent = 0;
     model_dropped = 0;
     model_exhausted = 0;
+    model_exhausted_seen = 0;
   endfunction
 
   // Effect of a completed register write on the model
@@ -355,6 +358,8 @@
     model_sequence++;
     model_dropped += summary.dropped;
     model_exhausted += summary.exhausted;
+    if (summary.exhausted > 0)
+      model_exhausted_seen = 1;
     closes_accepted++;
     expect_rise[slot] = 1;
     busy_start[slot] = core_cycle;
@@ -1012,14 +1017,18 @@
       expect_register(addresses[i], values[i], $sformatf("%s, register %h", what, addresses[i]));
   endtask
 
+  function automatic logic [31:0] fit_status_of(longint exhausted, bit seen);
+    return {16'(exhausted), 12'h000, seen, 3'b000};
+  endfunction
+
   task automatic check_counters();
     wait_quiet();
     wait_resets_settled();
     expect_registers('{ADDR_LATE_HITS, ADDR_REFUSED, ADDR_RECORDS, ADDR_DROPPED, ADDR_FIT_STATUS, ADDR_STATUS,
                        ADDR_CLUSTER_CFG, ADDR_FIT_CFG, ADDR_CUT_CFG},
                      '{32'(model_late), 32'(model_refused), 32'(model_records_sent), 32'(model_dropped),
-                       {16'(model_exhausted), 16'h0000}, STATUS_IDLE, cluster_cfg_of(model_settings),
-                       fit_cfg_of(model_settings), cut_cfg_of(model_settings)},
+                       fit_status_of(model_exhausted, model_exhausted_seen), STATUS_IDLE,
+                       cluster_cfg_of(model_settings), fit_cfg_of(model_settings), cut_cfg_of(model_settings)},
                      "counters and settings when idle");
   endtask
 
@@ -1720,8 +1729,11 @@
     repeat (30) begin
       read_register(ADDR_FIT_STATUS, data);
       seen_busy |= data;
-      if (data[15:3] !== '0 || (data[2:0] >> fit_engines) !== '0)
+      if (data[15:4] !== '0 || (data[2:0] >> fit_engines) !== '0)
         report_error($sformatf("FIT_STATUS reads %h: reserved or absent engine bits set", data));
+      if (data[3] !== model_exhausted_seen)
+        report_error($sformatf("FIT_STATUS reads %h while a window is fitted, bit 3 should be %0d", data,
+                               model_exhausted_seen));
     end
     if (seen_busy[2:0] == '0)
       report_error("no engine busy flag was seen while a 20-cluster window was fitted");
@@ -2121,6 +2133,63 @@
     read_engine_count();
   endtask
 
+  // GAP RULE AND STICKY BIT
+  // The cases end with FIT_STATUS[3] set. An APB reset alone must keep it, and a core reset in mid-traffic must
+  // clear it. Closes are held after the core reset until the bit has been read, so no new fit can set it first.
+  task automatic run_respin(string names);
+    logic [31:0] earlier;
+    logic [31:0] data;
+    int target;
+
+    run_cases(names);
+    expect_mode = EXPECT_MODEL;
+    check_counters();
+    if (!model_exhausted_seen)
+      report_error("the cases left FIT_STATUS[3] clear, so the resets below show nothing");
+
+    // APB reset alone, block idle
+    read_register(ADDR_FIT_STATUS, earlier);
+    reset_pulse(RESET_APB, RESET_MINIMUM);
+    wait_resets_settled();
+    expect_register(ADDR_FIT_STATUS, earlier, "FIT_STATUS after an APB reset alone");
+    check_counters();
+
+    // Core reset in mid-traffic
+    plan.add_traffic(8, 0, model_settings);
+    target = plan.items.size() / 2;
+    start_commands();
+    while (plan.items.size() > target && executor_finished != executor_requests)
+      @(negedge clk);
+    $display("core reset at %0.1f ns: %0d records expected, trig_busy %b", $realtime, expected.size(), trig_busy);
+    assert_resets(1, 0);
+    #(RESET_MINIMUM);
+    closes_held = 1;
+    release_resets(1, 0);
+    wait_core_up();
+    wait_resets_settled();
+    read_register(ADDR_FIT_STATUS, data);
+    if (data !== 32'h0)
+      report_error($sformatf("FIT_STATUS reads %h after a core reset in mid-traffic, expected 0", data));
+    closes_held = 0;
+    wait_commands();
+    check_counters();
+
+    // One exhausted fit sets the bit again, and CONTROL[0] clears it with the counters
+    write_register(ADDR_CLUSTER_CFG, cluster_cfg_of(RESET_SETTINGS));
+    write_register(ADDR_FIT_CFG, fit_cfg_of(RESET_SETTINGS));
+    write_register(ADDR_CUT_CFG, 32'h0000_0000);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 6; i++)
+      queue_hit(40 + i, 2, 200, 2000 + ((i % 2) ? 300 : -300) + 50 * i);
+    present_close(2);
+    wait_records();
+    check_counters();
+    if (!model_exhausted_seen)
+      report_error("the six-strip zigzag did not exhaust its refits");
+    write_register(ADDR_CONTROL, 32'h0000_0001);
+    check_counters();
+  endtask
+
   // MAIN
   initial begin : main
     realtime watchdog_ns;
@@ -2129,9 +2198,11 @@
     #0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    // The random and settings runs also play the two small cases that need no run of their own
+    // The random and settings runs also play the two small cases that need no run of their own, and the respin
+    // run plays both cases of the production revision
     if (!$value$plusargs("case=%s", case_name))
-      case_name = (test_name == "random") ? "random,replace" : (test_name == "settings") ? "settings,fit" : test_name;
+      case_name = (test_name == "random") ? "random,replace" : (test_name == "settings") ? "settings,fit"
+                : (test_name == "respin") ? "respin_gaps,respin_sticky" : test_name;
     if (!$value$plusargs("cases=%s", case_folder))
       case_folder = "tests/cases";
     if ($value$plusargs("seed=%d", seed))
@@ -2159,6 +2230,7 @@
       "reset_core": run_side_reset(1);
       "reset_apb": run_side_reset(0);
       "reset_both": run_reset_both();
+      "respin": run_respin(case_name);
       default: report_error($sformatf("unknown run %s", test_name));
     endcase
     repeat (50) @(negedge clk);
--- a/tb/heze_cfu_tb_model.sv
+++ b/tb/heze_cfu_tb_model.sv
@@ -210,8 +210,12 @@
 
     for (int strip = 0; strip <= STRIPS; strip++) begin
       bit closes;
+      bit bridged;
+      // A gap is bridged only after a strip above the seed threshold
+      bridged = strip - last_strip == 1
+             || (strip - last_strip <= gap_limit && count > 0 && charge[count - 1] > int'(settings.seed));
       closes = (strip == STRIPS) ? (count > 0)
-             : (occupied[strip] && count > 0 && (strip - last_strip > gap_limit || count == MAX_CLUSTER));
+             : (occupied[strip] && count > 0 && (!bridged || count == MAX_CLUSTER));
       if (closes) begin
         record = cluster_record(count, first_strip, offset, charge, drift_time, settings, slot, kept, exhausted);
         if (kept) begin
