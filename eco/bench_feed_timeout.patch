Release 1.1 bench: the feed-order timeout cases (eco/tb/feed_timeout_cases.svh), FEED_HOLD and
FEED_TIMEOUTS in the register checks, the late verdict in the model, and runs chained as +test=A+B.
make eco-source applies it with patch -p1 to copies of tb/ and model/ in build/eco/src.

diff -ruN a/model/sqm_model.sv b/model/sqm_model.sv
--- a/model/sqm_model.sv
+++ b/model/sqm_model.sv
@@ -59,6 +59,7 @@
     int seen;
     int verdict;
     bit ready;
+    bit late;
   endclass
 
   class merger_model;
@@ -170,6 +171,7 @@
       frame.seen = 0;
       frame.verdict = V_PENDING;
       frame.ready = 0;
+      frame.late = 0;
       frame.feed_id = 0;
       frame.seq = 0;
       if (rx_err)
@@ -203,6 +205,11 @@
       frames[id].ready = 1;
     endfunction
 
+    // A descriptor that the late test drops after a timeout: counted as late, the window untouched
+    function void set_late(int id);
+      frames[id].late = 1;
+    endfunction
+
     function void note_output(int id);
       frames[id].seen++;
     endfunction
@@ -316,6 +323,8 @@
       end
       if (!port_enable[frame.port] || !feed_enable[f])
         frame.verdict = V_DISABLED;
+      else if (frame.late)
+        frame.verdict = V_LATE;
       else if (frame.feed_id != feed_id[f])
         frame.verdict = V_MISMATCH;
       else
diff -ruN a/tb/sqm_tb.sv b/tb/sqm_tb.sv
--- a/tb/sqm_tb.sv
+++ b/tb/sqm_tb.sv
@@ -20,12 +20,15 @@
   localparam bit [11:0] REG_FEED_ENABLE = 12'h018;
   localparam bit [11:0] REG_MERGE_HOLD = 12'h01C;
   localparam bit [11:0] REG_FEED_ID = 12'h020;
+  localparam bit [11:0] REG_FEED_HOLD = 12'h030;
   localparam bit [11:0] REG_STAT_SEL = 12'h040;
   localparam bit [11:0] REG_STAT_VALUE = 12'h044;
   localparam bit [11:0] REG_FEED_CNT = 12'h100;
   localparam bit [11:0] REG_MERGE_TIMEOUTS = 12'h200;
+  localparam bit [11:0] REG_FEED_TIMEOUTS = 12'h220;
   localparam bit [11:0] REG_EGRESS_FRAMES = 12'h240;
   localparam bit [31:0] ID_VALUE = 32'h5351_4D01;
+  localparam bit [31:0] FEED_HOLD_RESET = 32'h04D0_01F0;
 
   localparam bit [31:0] CMD_APPLY_CORE = 32'h1;
   localparam bit [31:0] CMD_APPLY_RATE = 32'h2;
@@ -281,6 +284,7 @@
   bit [47:0] out_ts;
   bit [2:0] out_port;
   longint out_sop_cycle;
+  real out_sop_ns;
   longint egress_words = 0;
   int egress_frames_total = 0;
   int egress_frames_since_reset = 0;
@@ -290,6 +294,7 @@
   bit [47:0] last_ts;
   bit [2:0] last_port;
   longint out_cycle [int];
+  real out_ns [int];
   int port_output_count [PORTS];
   int last_output_id = -1;
 
@@ -497,6 +502,7 @@
         fail($sformatf("frame %0d (port %0d ts %h) left the egress twice", id, out_port, out_ts));
       u_model.state.note_output(id);
       out_cycle[id] = out_sop_cycle;
+      out_ns[id] = out_sop_ns;
       port_output_count[out_port]++;
       last_output_id = id;
       if (order_check && order_valid) begin
@@ -520,6 +526,7 @@
         out_ts = egress_ts;
         out_port = egress_port;
         out_sop_cycle = core_cycle;
+        out_sop_ns = $realtime;
       end else begin
         a_word_in_frame: assert (egress_open)
         else $error("egress word without SOP");
@@ -543,8 +550,10 @@
     bit [31:0] crc_table [256];
 
     function new();
-      for (int p = 0; p < PORTS; p++)
+      for (int p = 0; p < PORTS; p++) begin
         expected_timeouts[p] = 0;
+        expected_feed_timeouts[p] = 0;
+      end
       for (int f = 0; f < FEEDS; f++)
         next_number[f] = 0;
       counter_bases_to_zero();
@@ -748,6 +757,8 @@
     bit [7:0] shadow_ports = 8'hFF;
     bit [3:0] shadow_feeds = 4'hF;
     bit [15:0] shadow_hold = 16'd2048;
+    bit [31:0] shadow_feed_hold = FEED_HOLD_RESET;
+    bit [31:0] work_feed_hold = FEED_HOLD_RESET;
     bit [15:0] shadow_id [FEEDS] = '{16'd0, 16'd1, 16'd2, 16'd3};
     bit [7:0] work_ports = 8'hFF;
     bit [3:0] work_feeds = 4'hF;
@@ -758,6 +769,7 @@
       shadow_ports = 8'hFF;
       shadow_feeds = 4'hF;
       shadow_hold = 16'd2048;
+      shadow_feed_hold = FEED_HOLD_RESET;
       for (int f = 0; f < FEEDS; f++)
         shadow_id[f] = 16'(f);
     endfunction
@@ -774,6 +786,7 @@
     function void work_to_defaults();
       work_ports = 8'hFF;
       work_feeds = 4'hF;
+      work_feed_hold = FEED_HOLD_RESET;
       for (int f = 0; f < FEEDS; f++)
         work_id[f] = 16'(f);
     endfunction
@@ -791,6 +804,7 @@
       work_ports = shadow_ports;
       work_feeds = shadow_feeds;
       work_id = shadow_id;
+      work_feed_hold = shadow_feed_hold;
       u_model.state.set_config(work_ports, work_feeds, work_id[0], work_id[1], work_id[2], work_id[3]);
     endtask
 
@@ -808,6 +822,13 @@
       apply_core();
     endtask
 
+    // FEED_HOLD limits in core cycles, FAST and SLOW
+    task set_feed_hold(int fast, int slow);
+      shadow_feed_hold = {4'd0, 12'(slow), 4'd0, 12'(fast)};
+      apb_write(REG_FEED_HOLD, shadow_feed_hold);
+      apply_core();
+    endtask
+
     // Rate change, with traffic stopped
     task set_rates(bit [7:0] rates);
       shadow_rate = rates;
@@ -823,9 +844,11 @@
     // Counters
     bit [31:0] snap_feed [FEEDS][6];
     bit [31:0] snap_timeouts [PORTS];
+    bit [31:0] snap_feed_timeouts [PORTS];
     bit [31:0] snap_egress;
     int checked_upto = 0;
     int expected_timeouts [PORTS];
+    int expected_feed_timeouts [PORTS];
     bit [31:0] base_snap [FEEDS][6];
     bit [31:0] base_model [FEEDS][6];
     int base_slack [FEEDS][6];
@@ -841,6 +864,8 @@
         return;
       for (int p = 0; p < PORTS; p++)
         apb_read(REG_MERGE_TIMEOUTS + 12'(4 * p), snap_timeouts[p]);
+      for (int p = 0; p < PORTS; p++)
+        apb_read(REG_FEED_TIMEOUTS + 12'(4 * p), snap_feed_timeouts[p]);
       apb_read(REG_EGRESS_FRAMES, snap_egress);
     endtask
 
@@ -942,6 +967,10 @@
         if (snap_timeouts[p] != 32'(expected_timeouts[p]))
           fail($sformatf("%s: MERGE_TIMEOUTS[%0d] is %0d, expected %0d", tag, p, snap_timeouts[p],
                          expected_timeouts[p]));
+      for (int p = 0; p < PORTS; p++)
+        if (snap_feed_timeouts[p] != 32'(expected_feed_timeouts[p]))
+          fail($sformatf("%s: FEED_TIMEOUTS[%0d] is %0d, expected %0d", tag, p, snap_feed_timeouts[p],
+                         expected_feed_timeouts[p]));
     endtask
 
     // Directed cases on feed 0: frames and feed 0's counters only
@@ -1027,9 +1056,38 @@
                      egress_frames_total, error_count));
     endtask
 
+    // Bench state back to power-up, for a test that follows another in the same run
+    function void clear_bench();
+      stop_traffic();
+      sent.delete();
+      sent_index.delete();
+      out_cycle.delete();
+      out_ns.delete();
+      checked_upto = 0;
+      last_output_id = -1;
+      ready_mode = READY_ON;
+      ready_percent = 50;
+      shadows_to_defaults();
+      work_to_defaults();
+      counter_bases_to_zero();
+      for (int p = 0; p < PORTS; p++) begin
+        expected_timeouts[p] = 0;
+        expected_feed_timeouts[p] = 0;
+        rx_clock_stop[p] = 1'b0;
+        rx_rate[p] = 1'b0;
+        rx_reset_at[p] = -1.0;
+        rx_release_at[p] = -1.0;
+        rx_reset_countdown[p] = 0;
+        rx_reset_after_eop[p] = -1;
+        fate_floor[p] = FATE_CERTAIN;
+        fate_floor_until[p] = -1.0;
+      end
+    endfunction
+
     // Power-up: every reset low, then released past its minimum
     task init_dut(bit [47:0] base);
       bit [31:0] status;
+      clear_bench();
       ts_base = base;
       u_model.state.reset_all(base - 48'd1_000_000);
       for (int p = 0; p < PORTS; p++)
@@ -1102,8 +1160,10 @@
       u_model.state.core_reset();
       work_to_defaults();
       counter_bases_to_zero();
-      for (int p = 0; p < PORTS; p++)
+      for (int p = 0; p < PORTS; p++) begin
         expected_timeouts[p] = 0;
+        expected_feed_timeouts[p] = 0;
+      end
       core_rst_n = 1'b0;
       #(length_ns);
       core_rst_n = 1'b1;
@@ -2026,6 +2086,7 @@
       apb_expect(REG_PORT_ENABLE, 32'hFF, {tag, ": PORT_ENABLE"});
       apb_expect(REG_FEED_ENABLE, 32'hF, {tag, ": FEED_ENABLE"});
       apb_expect(REG_MERGE_HOLD, 32'd2048, {tag, ": MERGE_HOLD"});
+      apb_expect(REG_FEED_HOLD, FEED_HOLD_RESET, {tag, ": FEED_HOLD"});
       for (int f = 0; f < FEEDS; f++)
         apb_expect(REG_FEED_ID + 12'(4 * f), 32'(f), {tag, ": FEED_ID"});
       apb_expect(REG_STAT_SEL, 32'h0, {tag, ": STAT_SEL"});
@@ -2190,6 +2251,7 @@
         counter_bases_to_zero();
         for (int p = 0; p < PORTS; p++) begin
           expected_timeouts[p] = 0;
+          expected_feed_timeouts[p] = 0;
           rx_rst_n[p] = 1'b0;
           rx_rate[p] = 1'b0;
         end
@@ -2298,6 +2360,7 @@
       counter_bases_to_zero();
       for (int p = 0; p < PORTS; p++) begin
         expected_timeouts[p] = 0;
+        expected_feed_timeouts[p] = 0;
         rx_rst_n[p] = 1'b0;
         rx_rate[p] = 1'b0;
       end
@@ -2401,7 +2464,9 @@
         check_numbers_once("maximum frames on both paths", first_id, f);
 
       // Two 1,028-byte frames fill a FIFO's 128 entries exactly while port 3's older frame, stalled in
-      // reception, holds the merge. The last word of each holds only FCS bytes.
+      // reception, holds the merge. The last word of each holds only FCS bytes. A stall this long
+      // inside a frame looks like a stopped clock to the feed-order timeout, so it is off here.
+      set_feed_hold(0, 0);
       first_id = sent.size();
       t = $realtime + 20.0;
       frame = send_number(3, next_number[3], 256, t);
@@ -2420,6 +2485,7 @@
         if (p != 3 && port_frames_since(first_id, p, 1'b1) != 2)
           fail($sformatf("port %0d delivered %0d of the two frames that fill its FIFO", p,
                          port_frames_since(first_id, p, 1'b1)));
+      set_feed_hold(FEED_HOLD_RESET[11:0], FEED_HOLD_RESET[27:16]);
 
       // Egress held while six ports run at line rate: FIFO-full drops
       first_id = sent.size();
@@ -2442,7 +2508,9 @@
       if (dropped == 0)
         fail("holding the egress caused no FIFO drop");
 
-      // Port 4 stalls inside a frame, so port 0 of the same feed cannot be tested: descriptor-full drops
+      // Port 4 stalls inside a frame, so port 0 of the same feed cannot be tested: descriptor-full drops,
+      // again with the feed-order timeout off
+      set_feed_hold(0, 0);
       first_id = sent.size();
       t = $realtime + 20.0;
       frame = send_number(4, next_number[0], 256, t, FATE_CAPACITY);
@@ -2456,6 +2524,7 @@
       note($sformatf("port 0 descriptor-full drops: %0d", value));
       if (value == 0)
         fail("a stalled partner frame caused no descriptor-full drop on port 0");
+      set_feed_hold(FEED_HOLD_RESET[11:0], FEED_HOLD_RESET[27:16]);
     endtask
 
     // Time order of the merge: a maximum frame against minimum frames, and a stopped PCS clock
@@ -2846,6 +2915,8 @@
       end
     endtask
 
+`include "feed_timeout_cases.svh"
+
   endclass
 
   sqm_bench bench = new;
@@ -2983,18 +3054,36 @@
                  apb_paddr, apb_pready, apb_prdata, presetn);
       end
 
+  // One run may chain several tests, as +test=NAME+NAME
+  string test_names[$];
+  string run_name;
+
+  function real watchdog_ns(string name);
+    case (name)
+      "resets_together", "review_cases", "rx_resets": return 50000.0;
+      "core_reset", "window": return 40000.0 + 40.0 * bench.r1_count;
+      "feed_timeout": return 400000.0;
+      default: return 40000.0;
+    endcase
+  endfunction
+
   initial begin : main
     real limit_ns;
-    void'($value$plusargs("test=%s", test_name));
+    int start;
+    void'($value$plusargs("test=%s", run_name));
+    if (run_name == "")
+      run_name = test_name;
     void'($value$plusargs("r1=%d", bench.r1_count));
-    void'($urandom(32'(phase_seed) * 32'd7919 + 32'(test_name.len())));
-    limit_ns = 40000.0;
-    if (test_name == "resets_together" || test_name == "review_cases" || test_name == "rx_resets")
-      limit_ns = 50000.0;
-    if (test_name == "core_reset")
-      limit_ns = 40000.0 + 40.0 * bench.r1_count;
-    if (test_name == "window")
-      limit_ns = 40000.0 + 40.0 * bench.r1_count;
+    void'($urandom(32'(phase_seed) * 32'd7919 + 32'(run_name.len())));
+    start = 0;
+    for (int i = 0; i <= run_name.len(); i++)
+      if (i == run_name.len() || run_name[i] == "+") begin
+        test_names.push_back(run_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    limit_ns = 0.0;
+    foreach (test_names[i])
+      limit_ns += watchdog_ns(test_names[i]);
     fork
       begin
         #(limit_ns);
@@ -3004,28 +3093,32 @@
       end
     join_none
 
-    case (test_name)
-      "workload": bench.test_workload();
-      "ab_lossless": bench.test_ab_lossless();
-      "sizes_errors": bench.test_sizes_errors();
-      "window": bench.test_window();
-      "core_reset": bench.test_core_reset();
-      "rx_resets": bench.test_rx_resets();
-      "apb_reset": bench.test_apb_reset();
-      "resets_together": bench.test_resets_together();
-      "rate_switch": bench.test_rate_switch();
-      "fifo_limits": bench.test_fifo_limits();
-      "merge_order": bench.test_merge_order();
-      "review_cases": bench.test_review_cases();
-      default: bench.fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_names[i]) begin
+      test_name = test_names[i];
+      case (test_name)
+        "workload": bench.test_workload();
+        "ab_lossless": bench.test_ab_lossless();
+        "sizes_errors": bench.test_sizes_errors();
+        "window": bench.test_window();
+        "core_reset": bench.test_core_reset();
+        "rx_resets": bench.test_rx_resets();
+        "apb_reset": bench.test_apb_reset();
+        "resets_together": bench.test_resets_together();
+        "rate_switch": bench.test_rate_switch();
+        "fifo_limits": bench.test_fifo_limits();
+        "merge_order": bench.test_merge_order();
+        "review_cases": bench.test_review_cases();
+        "feed_timeout": bench.test_feed_timeout();
+        default: bench.fail($sformatf("unknown test %s", test_name));
+      endcase
+      bench.note($sformatf("%0d frames sent, %0d left the egress, %0.1f us simulated", sent.size(),
+                           egress_frames_total, $realtime / 1000.0));
+    end
 
-    bench.note($sformatf("%0d frames sent, %0d left the egress, %0.1f us simulated", sent.size(), egress_frames_total,
-                   $realtime / 1000.0));
     if (error_count == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL (%s: %0d errors)", test_name, error_count);
+      $display("BENCH FAIL (%s: %0d errors)", run_name, error_count);
     $finish;
   end
 
