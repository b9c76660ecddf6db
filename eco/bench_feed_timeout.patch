Release 1.1 bench: the feed-order timeout cases (eco/tb/feed_timeout_cases.svh), FEED_HOLD and
FEED_TIMEOUTS in the register checks, the late verdict in the model, and runs chained as +test=A+B.
It also adds cases for rules that release 1.0's bench left unchecked: MERGE_HOLD counting
consecutive cycles and at its smallest value, a counter read that waits for the previous
acknowledge to fall, the bank fill after a feed enable, the gap count's carry between its halves,
and merge timeouts at MERGE_HOLD 16,400 (ports 3 and 6, the second with FEED_HOLD 0), whose
count passes bit 14.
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
@@ -1641,6 +1701,10 @@
       step(3, h + 6);
       step(3, h + 3, 2);
 
+      // Feed 3: three jumps of 625 words, so that the gap count carries from its low half into its high half
+      for (int i = 1; i <= 3; i++)
+        step(3, h + 6 + 32'(40000 * i));
+
       for (int f = 0; f < FEEDS; f++) begin
         last_number[f] = step_seq[f][$];
         run_steps(f, $realtime + 20.0 + 5.3 * f, 40.0);
@@ -1727,6 +1791,21 @@
       end
       check_feed0("behind H across a block boundary", 700);
       expect_case("behind H across a block boundary", first_id, leaving, 5, 5, 0, 0);
+
+      // Feed 2 disabled and enabled again between two runs of the same numbers. The fill clears every
+      // bank word, so the second run passes as the first did.
+      for (int round = 0; round < 2; round++) begin
+        bit [31:0] words [8] = '{32'd2, 32'd20, 32'd64, 32'd100, 32'd128, 32'd160, 32'd191, 32'd250};
+        configure(8'hFF, 4'hB, shadow_id[0], shadow_id[1], shadow_id[2], shadow_id[3]);
+        configure(8'hFF, 4'hF, shadow_id[0], shadow_id[1], shadow_id[2], shadow_id[3]);
+        wait_status_clear(32'hF00, "fill after a feed enable");
+        first_id = sent.size();
+        foreach (words[i])
+          step(2, 32'h0040_0000 + words[i] * 64 + 32'd5);
+        run_steps(2, $realtime + 20.0, 40.0);
+        checkpoint($sformatf("the same numbers after a feed enable, round %0d", round), 300);
+        check_numbers_once("the same numbers after a feed enable", first_id, 2);
+      end
     endtask
 
     // Core reset alone: in mid-traffic, in each cycle of a frame's way across, under an in-order run
@@ -2026,6 +2105,7 @@
       apb_expect(REG_PORT_ENABLE, 32'hFF, {tag, ": PORT_ENABLE"});
       apb_expect(REG_FEED_ENABLE, 32'hF, {tag, ": FEED_ENABLE"});
       apb_expect(REG_MERGE_HOLD, 32'd2048, {tag, ": MERGE_HOLD"});
+      apb_expect(REG_FEED_HOLD, FEED_HOLD_RESET, {tag, ": FEED_HOLD"});
       for (int f = 0; f < FEEDS; f++)
         apb_expect(REG_FEED_ID + 12'(4 * f), 32'(f), {tag, ": FEED_ID"});
       apb_expect(REG_STAT_SEL, 32'h0, {tag, ": STAT_SEL"});
@@ -2151,9 +2231,53 @@
           fail($sformatf("port 2 bytes_ok read after a withdrawn frames_ok read is %0d, model %0d..%0d", value,
                          u_model.state.port_low[2][1], u_model.state.port_high[2][1]));
       end
+
+      // Port 7's rx clock stops four edges into a read, after its partition copied the counter and before
+      // it saw the request fall. The next read has to wait for the clock, since the first one's
+      // acknowledge is still up.
+      rx_clock_stop[7] = 1'b1;
+      #50.0;
+      apb_write(REG_STAT_SEL, 32'h0000_0070);
+      #200.0;
+      rx_edges(7, 4);
+      wait_status_clear(32'h8, "counter read of port 7 across four rx edges");
+      u_model.state.port_ranges();
+      apb_read(REG_STAT_VALUE, value);
+      if (longint'(value) < u_model.state.port_low[7][0] || longint'(value) > u_model.state.port_high[7][0])
+        fail($sformatf("port 7 frames_ok read across four rx edges is %0d, model %0d..%0d", value,
+                       u_model.state.port_low[7][0], u_model.state.port_high[7][0]));
+      apb_write(REG_STAT_SEL, 32'h0000_0071);
+      #300.0;
+      apb_read(REG_STATUS, status);
+      if (!status[3])
+        fail("a counter read of port 7 finished while its rx clock was stopped");
+      rx_clock_stop[7] = 1'b0;
+      wait_status_clear(32'h8, "counter read of port 7 after its clock returned");
+      apb_read(REG_STAT_VALUE, value);
+      if (longint'(value) < u_model.state.port_low[7][1] || longint'(value) > u_model.state.port_high[7][1])
+        fail($sformatf("port 7 bytes_ok read after its clock returned is %0d, model %0d..%0d", value,
+                       u_model.state.port_low[7][1], u_model.state.port_high[7][1]));
       checkpoint("withdrawn counter reads", 300);
     endtask
 
+    // Count rising edges of port p's selected rx clock, then stop it high
+    task rx_edges(int p, int count);
+      bit last;
+      bit now;
+      int seen;
+      rx_clock_stop[p] = 1'b0;
+      last = rx_rate[p] ? rx_slow_clk[p] : rx_fast_clk[p];
+      seen = 0;
+      while (seen < count) begin
+        #0.05;
+        now = rx_rate[p] ? rx_slow_clk[p] : rx_fast_clk[p];
+        if (now && !last)
+          seen++;
+        last = now;
+      end
+      rx_clock_stop[p] = 1'b1;
+    endtask
+
     // Every reset together at its minimum length, from a random state
     task test_resets_together();
       real t;
@@ -2190,6 +2314,7 @@
         counter_bases_to_zero();
         for (int p = 0; p < PORTS; p++) begin
           expected_timeouts[p] = 0;
+          expected_feed_timeouts[p] = 0;
           rx_rst_n[p] = 1'b0;
           rx_rate[p] = 1'b0;
         end
@@ -2298,6 +2423,7 @@
       counter_bases_to_zero();
       for (int p = 0; p < PORTS; p++) begin
         expected_timeouts[p] = 0;
+        expected_feed_timeouts[p] = 0;
         rx_rst_n[p] = 1'b0;
         rx_rate[p] = 1'b0;
       end
@@ -2401,7 +2527,9 @@
         check_numbers_once("maximum frames on both paths", first_id, f);
 
       // Two 1,028-byte frames fill a FIFO's 128 entries exactly while port 3's older frame, stalled in
-      // reception, holds the merge. The last word of each holds only FCS bytes.
+      // reception, holds the merge. The last word of each holds only FCS bytes. A stall this long
+      // inside a frame looks like a stopped clock to the feed-order timeout, so it is off here.
+      set_feed_hold(0, 0);
       first_id = sent.size();
       t = $realtime + 20.0;
       frame = send_number(3, next_number[3], 256, t);
@@ -2420,6 +2548,7 @@
         if (p != 3 && port_frames_since(first_id, p, 1'b1) != 2)
           fail($sformatf("port %0d delivered %0d of the two frames that fill its FIFO", p,
                          port_frames_since(first_id, p, 1'b1)));
+      set_feed_hold(FEED_HOLD_RESET[11:0], FEED_HOLD_RESET[27:16]);
 
       // Egress held while six ports run at line rate: FIFO-full drops
       first_id = sent.size();
@@ -2442,7 +2571,9 @@
       if (dropped == 0)
         fail("holding the egress caused no FIFO drop");
 
-      // Port 4 stalls inside a frame, so port 0 of the same feed cannot be tested: descriptor-full drops
+      // Port 4 stalls inside a frame, so port 0 of the same feed cannot be tested: descriptor-full drops,
+      // again with the feed-order timeout off
+      set_feed_hold(0, 0);
       first_id = sent.size();
       t = $realtime + 20.0;
       frame = send_number(4, next_number[0], 256, t, FATE_CAPACITY);
@@ -2456,6 +2587,7 @@
       note($sformatf("port 0 descriptor-full drops: %0d", value));
       if (value == 0)
         fail("a stalled partner frame caused no descriptor-full drop on port 0");
+      set_feed_hold(FEED_HOLD_RESET[11:0], FEED_HOLD_RESET[27:16]);
     endtask
 
     // Time order of the merge: a maximum frame against minimum frames, and a stopped PCS clock
@@ -2464,6 +2596,7 @@
       real end_ns;
       real wait_ns;
       tx_frame frame;
+      tx_frame path_b;
       bit [31:0] value;
       int count;
       int big_ports [3] = '{0, 1, 3};
@@ -2532,11 +2665,13 @@
       set_rates(8'h00);
       checkpoint("maximum against minimum frames", 300, 8'h5F, 16'h8181);
 
-      // Port 3 clock stopped: the merge leaves it out after MERGE_HOLD cycles
-      for (int round = 0; round < 2; round++) begin
+      // Port 3 clock stopped: the merge leaves it out after MERGE_HOLD cycles. The third round's
+      // 16,400 takes the count past bit 14 before the timeout.
+      for (int round = 0; round < 3; round++) begin
         real stopped;
         if (round)
-          configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3), 16'd300);
+          configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3),
+                    round == 1 ? 16'd300 : 16'd16400);
         t = $realtime + 20.0;
         for (int f = 0; f < 3; f++) begin
           feed_stream(f, 2'b11, work_id[f], next_number[f], 1, round ? 4 : 8, 64, 200, t + 2.3 * f, 0.15, 1.3,
@@ -2547,14 +2682,75 @@
         rx_clock_stop[3] = 1'b1;
         stopped = $realtime;
         expected_timeouts[3]++;
-        #(round ? 900.0 : 2800.0);
+        #(round == 2 ? 18500.0 : round ? 900.0 : 2800.0);
         rx_clock_stop[3] = 1'b0;
         quiesce(300);
         note($sformatf("port 3 clock stopped for %0.0f ns", $realtime - stopped));
         frame = send_number(3, next_number[3], 64, $realtime + 10.0);
         next_number[3]++;
-        checkpoint($sformatf("stopped clock, MERGE_HOLD %0d", round ? 300 : 2048), 300);
+        checkpoint($sformatf("stopped clock, MERGE_HOLD %0d", round == 2 ? 16400 : round ? 300 : 2048), 300);
+      end
+
+      // Port 6 clock stopped with the feed-order timeout off (FEED_HOLD 0), so that only the merge
+      // leaves it out, after 16,400 cycles, while port 2 carries feed 2's numbers alone
+      begin
+        real stopped;
+        set_feed_hold(0, 0);
+        t = $realtime + 20.0;
+        for (int f = 0; f < 3; f++) begin
+          feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 4, 64, 200, t + 2.3 * f, 0.15, 1.3,
+                      FATE_CERTAIN, end_ns);
+          next_number[f] += 4;
+        end
+        #300.0;
+        rx_clock_stop[6] = 1'b1;
+        stopped = $realtime;
+        expected_timeouts[6]++;
+        #18500.0;
+        rx_clock_stop[6] = 1'b0;
+        quiesce(300);
+        note($sformatf("port 6 clock stopped for %0.0f ns", $realtime - stopped));
+        checkpoint("port 6 stopped, MERGE_HOLD 16400, FEED_HOLD 0", 300);
+        set_feed_hold(496, 1232);
       end
+
+      // Port 6 stopped holds a passed head of feed 0 for about 600 cycles, port 1's rx reset ends and
+      // its unbounded key takes the merge's oldest place for a few cycles, and port 6 holds it again
+      // for 600. MERGE_HOLD counts consecutive cycles, so at 1,000 port 6 is never left out.
+      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3), 16'd1000);
+      rx_clock_stop[6] = 1'b1;
+      #50.0;
+      frame = send_number(0, next_number[0], 64, $realtime + 20.0);
+      path_b = send_number(4, next_number[0], 64, $realtime + 22.0);
+      next_number[0]++;
+      while (frame.eop_ns < 0.0)
+        #1.0;
+      #(frame.eop_ns + 625.0 * core_period - $realtime);
+      rx_reset_now(1, 24.0);
+      #(600.0 * core_period);
+      rx_clock_stop[6] = 1'b0;
+      quiesce(300);
+      frame = send_number(2, next_number[2], 64, $realtime + 10.0);
+      frame = send_number(6, next_number[2], 64, $realtime + 12.0);
+      next_number[2]++;
+      checkpoint("port 6 holding the merge twice, MERGE_HOLD 1000", 300);
+
+      // MERGE_HOLD 1: port 6 stopped is left out only once a passed head waits on it, and that counts
+      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3), 16'd1);
+      rx_clock_stop[6] = 1'b1;
+      #500.0;
+      frame = send_number(0, next_number[0], 64, $realtime + 20.0);
+      path_b = send_number(4, next_number[0], 64, $realtime + 22.0);
+      next_number[0]++;
+      expected_timeouts[6]++;
+      quiesce(300);
+      rx_clock_stop[6] = 1'b0;
+      #200.0;
+      frame = send_number(2, next_number[2], 64, $realtime + 10.0);
+      frame = send_number(6, next_number[2], 64, $realtime + 12.0);
+      next_number[2]++;
+      checkpoint("port 6 stopped, MERGE_HOLD 1", 300);
+      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));
     endtask
 
     // Cases of the second review: copies in order behind a full verdict queue, drops behind a waiting
@@ -2846,6 +3042,8 @@
       end
     endtask
 
+`include "feed_timeout_cases.svh"
+
   endclass
 
   sqm_bench bench = new;
@@ -2983,18 +3181,37 @@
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
+      "merge_order": return 100000.0;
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
@@ -3004,28 +3221,32 @@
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
 
