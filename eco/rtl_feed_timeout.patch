Release 1.1 RTL: the feed-order timeout (FEED_HOLD), the late test and their registers.
make eco-source applies it with patch -p1 to a copy of rtl/ in build/eco/src.

diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -24,6 +24,9 @@
   output logic [3:0]            feed_enable,
   output logic [3:0][15:0]      feed_id,
   output logic [15:0]           merge_hold,
+  output logic [11:0]           feed_hold_fast,
+  output logic [11:0]           feed_hold_slow,
+  output logic [7:0]            port_slow,
 
   output logic [3:0]            stat_sel,
   output logic [7:0]            stat_req,
@@ -32,6 +35,7 @@
 
   input  logic [3:0][5:0][31:0] feed_counters,
   input  logic [7:0][31:0]      merge_timeouts,
+  input  logic [7:0][15:0]      feed_timeouts,
   input  logic [31:0]           egress_frames,
   input  logic [3:0]            fill_busy
 );
@@ -40,6 +44,8 @@
   localparam logic [7:0] PORT_ENABLE_RESET = 8'hFF;
   localparam logic [3:0] FEED_ENABLE_RESET = 4'hF;
   localparam logic [15:0] MERGE_HOLD_RESET = 16'd2048;
+  localparam logic [11:0] FEED_HOLD_FAST_RESET = 12'd496;
+  localparam logic [11:0] FEED_HOLD_SLOW_RESET = 12'd1232;
   localparam logic [63:0] FEED_ID_RESET = {16'd3, 16'd2, 16'd1, 16'd0};
 
   // Register addresses
@@ -54,6 +60,7 @@
   localparam logic [11:0] ADDRESS_FEED_ID_1 = 12'h024;
   localparam logic [11:0] ADDRESS_FEED_ID_2 = 12'h028;
   localparam logic [11:0] ADDRESS_FEED_ID_3 = 12'h02C;
+  localparam logic [11:0] ADDRESS_FEED_HOLD = 12'h030;
   localparam logic [11:0] ADDRESS_STAT_SEL = 12'h040;
   localparam logic [11:0] ADDRESS_STAT_VALUE = 12'h044;
   localparam logic [11:0] ADDRESS_EGRESS_FRAMES = 12'h240;
@@ -181,6 +188,8 @@
   logic [7:0]       port_enable_shadow;
   logic [3:0]       feed_enable_shadow;
   logic [15:0]      merge_hold_shadow;
+  logic [11:0]      feed_hold_fast_shadow;
+  logic [11:0]      feed_hold_slow_shadow;
   logic [3:0][15:0] feed_id_shadow;
   logic [6:0]       counter_select;
 
@@ -199,12 +208,18 @@
       port_enable_shadow <= PORT_ENABLE_RESET;
       feed_enable_shadow <= FEED_ENABLE_RESET;
       merge_hold_shadow <= MERGE_HOLD_RESET;
+      feed_hold_fast_shadow <= FEED_HOLD_FAST_RESET;
+      feed_hold_slow_shadow <= FEED_HOLD_SLOW_RESET;
       feed_id_shadow <= FEED_ID_RESET;
     end else if (write_access && !apply_busy) begin
       case (register_address)
         ADDRESS_PORT_ENABLE: port_enable_shadow <= write_data_q[7:0];
         ADDRESS_FEED_ENABLE: feed_enable_shadow <= write_data_q[3:0];
         ADDRESS_MERGE_HOLD: merge_hold_shadow <= write_data_q[15:0];
+        ADDRESS_FEED_HOLD: begin
+          feed_hold_fast_shadow <= write_data_q[11:0];
+          feed_hold_slow_shadow <= write_data_q[27:16];
+        end
         ADDRESS_FEED_ID_0: feed_id_shadow[0] <= write_data_q[15:0];
         ADDRESS_FEED_ID_1: feed_id_shadow[1] <= write_data_q[15:0];
         ADDRESS_FEED_ID_2: feed_id_shadow[2] <= write_data_q[15:0];
@@ -269,6 +284,7 @@
   // Read decode
   logic [5:0][31:0]      snapshot_feed [4];
   logic [7:0][31:0]      snapshot_timeouts;
+  logic [7:0][15:0]      snapshot_feed_timeouts;
   logic [31:0]           snapshot_egress;
   logic [31:0]           read_value;
   logic                  read_mapped;
@@ -295,15 +311,19 @@
       ADDRESS_FEED_ID_1: read_value = {16'd0, feed_id_shadow[1]};
       ADDRESS_FEED_ID_2: read_value = {16'd0, feed_id_shadow[2]};
       ADDRESS_FEED_ID_3: read_value = {16'd0, feed_id_shadow[3]};
+      ADDRESS_FEED_HOLD: read_value = {4'd0, feed_hold_slow_shadow, 4'd0, feed_hold_fast_shadow};
       ADDRESS_STAT_SEL: read_value = {25'd0, counter_select};
       ADDRESS_STAT_VALUE: read_value = counter_value;
       ADDRESS_EGRESS_FRAMES: read_value = snapshot_readable ? snapshot_egress : 32'd0;
       default: begin
-        // FEED_CNT at 0x100 to 0x17F (six counters in each 32-byte group), MERGE_TIMEOUTS at 0x200 to 0x21F
+        // FEED_CNT at 0x100 to 0x17F (six counters in each 32-byte group), MERGE_TIMEOUTS at 0x200 to 0x21F,
+        // FEED_TIMEOUTS at 0x220 to 0x23F
         if (register_address[11:7] == 5'b00010 && counter_index < 3'd6) begin
           read_value = snapshot_readable ? snapshot_feed[feed_index][counter_index] : 32'd0;
         end else if (register_address[11:5] == 7'b0010000) begin
           read_value = snapshot_readable ? snapshot_timeouts[port_index] : 32'd0;
+        end else if (register_address[11:5] == 7'b0010001) begin
+          read_value = snapshot_readable ? {16'd0, snapshot_feed_timeouts[port_index]} : 32'd0;
         end else begin
           read_mapped = 1'b0;
         end
@@ -361,18 +381,31 @@
       port_enable <= PORT_ENABLE_RESET;
       feed_enable <= FEED_ENABLE_RESET;
       merge_hold <= MERGE_HOLD_RESET;
+      feed_hold_fast <= FEED_HOLD_FAST_RESET;
+      feed_hold_slow <= FEED_HOLD_SLOW_RESET;
       feed_id <= FEED_ID_RESET;
     end else if (apply_request_sync && !apply_ack) begin
       apply_ack <= 1'b1;
       port_enable <= port_enable_shadow;
       feed_enable <= feed_enable_shadow;
       merge_hold <= merge_hold_shadow;
+      feed_hold_fast <= feed_hold_fast_shadow;
+      feed_hold_slow <= feed_hold_slow_shadow;
       feed_id <= feed_id_shadow;
     end else if (!apply_request_sync) begin
       apply_ack <= 1'b0;
     end
   end
 
+  // Rate of each port for the feed-order timeout
+  // RATE_SEL changes only with traffic stopped on the port, so a plain synchronizer serves.
+  bit_sync #(.WIDTH(8)) u_rate_sync (
+    .clk(core_clk),
+    .rst(core_rst),
+    .d(rate_select),
+    .q(port_slow)
+  );
+
   // Counter snapshot
   logic snapshot_capture;
 
@@ -396,6 +429,7 @@
       snapshot_feed[2] <= feed_counters[2];
       snapshot_feed[3] <= feed_counters[3];
       snapshot_timeouts <= merge_timeouts;
+      snapshot_feed_timeouts <= feed_timeouts;
       snapshot_egress <= egress_frames;
     end
   end
diff -ruN a/rtl/fifo_read.sv b/rtl/fifo_read.sv
--- a/rtl/fifo_read.sv
+++ b/rtl/fifo_read.sv
@@ -41,7 +41,12 @@
   output logic [6:0]  fifo_raddr,
   output logic [7:0]  fifo_rptr_gray,
 
-  output logic [31:0] merge_timeouts
+  output logic [31:0] merge_timeouts,
+
+  input  logic        feed_timeout,
+  output logic        left_out,
+  output logic        bound_moved,
+  output logic [15:0] feed_timeouts
 );
 
   localparam int COUNT_WIDTH = $clog2(VERDICT_DEPTH + 1);
@@ -94,6 +99,7 @@
   logic                           bound_changed;
   logic                           timed_out;
   logic                           timeout_event;
+  logic                           feed_event;
   logic [15:0]                    hold_count;
 
   // Release
@@ -228,7 +234,9 @@
 
   // Hold timeout
   // The change is taken from the registered bound one cycle late, which keeps the grant out of
-  // this compare. A port with a passed head is never timed out.
+  // this compare. A port with a passed head is never timed out, and a descriptor head brings a
+  // port back even when it carries the stale bound's timestamp. The feed's timeout leaves the
+  // port out through the same flag.
   always_ff @(posedge clk) begin
     last_ts <= raw_ts;
     if (rst) begin
@@ -242,25 +250,47 @@
 
   assign bound_changed = (raw_valid != last_valid) | (raw_unbounded != last_unbounded) | (raw_ts != last_ts);
 
+  // The next state is formed apart from the reset and kept as nets in synthesis, so that the
+  // core reset, which reaches every reader late, meets only the last gate before each register.
+  (* keep *) logic        timed_out_next;
+  (* keep *) logic [15:0] hold_count_next;
+  (* keep *) logic        timeout_event_next;
+  (* keep *) logic        feed_event_next;
+
+  always_comb begin
+    timed_out_next = timed_out;
+    hold_count_next = hold_count;
+    timeout_event_next = 1'b0;
+    feed_event_next = 1'b0;
+    if (bound_changed || raw_eligible || desc_valid) begin
+      timed_out_next = 1'b0;
+      hold_count_next = '0;
+    end else if (feed_timeout && !timed_out) begin
+      timed_out_next = 1'b1;
+      hold_count_next = '0;
+      feed_event_next = 1'b1;
+    end else if (!blocker || timed_out || merge_hold == '0) begin
+      hold_count_next = '0;
+    end else if (hold_count == merge_hold - 16'd1) begin
+      timed_out_next = 1'b1;
+      hold_count_next = '0;
+      timeout_event_next = 1'b1;
+    end else begin
+      hold_count_next = hold_count + 16'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       timed_out <= 1'b0;
       hold_count <= '0;
       timeout_event <= 1'b0;
+      feed_event <= 1'b0;
     end else begin
-      timeout_event <= 1'b0;
-      if (bound_changed || raw_eligible) begin
-        timed_out <= 1'b0;
-        hold_count <= '0;
-      end else if (!blocker || timed_out || merge_hold == '0) begin
-        hold_count <= '0;
-      end else if (hold_count == merge_hold - 16'd1) begin
-        timed_out <= 1'b1;
-        hold_count <= '0;
-        timeout_event <= 1'b1;
-      end else begin
-        hold_count <= hold_count + 16'd1;
-      end
+      timed_out <= timed_out_next;
+      hold_count <= hold_count_next;
+      timeout_event <= timeout_event_next;
+      feed_event <= feed_event_next;
     end
   end
 
@@ -273,6 +303,17 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      feed_timeouts <= '0;
+    end else if (feed_event) begin
+      feed_timeouts <= feed_timeouts + 16'd1;
+    end
+  end
+
+  assign left_out = timed_out;
+  assign bound_moved = bound_changed;
+
   // Entry reads
   assign fifo_ren = read_valid;
   assign fifo_raddr = read_addr;
diff -ruN a/rtl/merge_tree.sv b/rtl/merge_tree.sv
--- a/rtl/merge_tree.sv
+++ b/rtl/merge_tree.sv
@@ -22,7 +22,9 @@
   output logic [6:0]       frame_addr,
   output logic [10:0]      frame_len,
   input  logic             frame_ready,
-  input  logic             egress_idle
+  input  logic             egress_idle,
+  output logic             granted_valid,
+  output logic [47:0]      granted_ts
 );
 
   typedef struct packed {
@@ -167,6 +169,15 @@
     end
   end
 
+  // Newest granted timestamp, for the late test of a port that was left out
+  // It is loaded from the registered grant a cycle later, which keeps the grant decision off its
+  // 48 enables.
+  always_ff @(posedge clk) begin
+    if (rst) granted_valid <= 1'b0;
+    else if (frame_valid) granted_valid <= 1'b1;
+    if (frame_valid) granted_ts <= frame_ts;
+  end
+
   // Granted frame
   always_ff @(posedge clk) begin
     frame_port <= winner.port;
diff -ruN a/rtl/sqm_top.sv b/rtl/sqm_top.sv
--- a/rtl/sqm_top.sv
+++ b/rtl/sqm_top.sv
@@ -210,6 +210,15 @@
   logic [7:0][31:0]       stat_value;
   logic [3:0][5:0][31:0]  feed_counters;
   logic [7:0][31:0]       merge_timeouts;
+  logic [11:0]            feed_hold_fast;
+  logic [11:0]            feed_hold_slow;
+  logic [7:0]             port_slow;
+  logic [7:0][15:0]       feed_timeouts;
+  logic [7:0]             left_out;
+  logic [7:0]             bound_moved;
+  logic [7:0]             feed_timeout;
+  logic                   granted_valid;
+  logic [47:0]            granted_ts;
   logic [31:0]            egress_frames;
   logic [3:0]             fill_busy;
 
@@ -232,12 +241,16 @@
     .feed_enable(feed_enable),
     .feed_id(feed_id),
     .merge_hold(merge_hold),
+    .feed_hold_fast(feed_hold_fast),
+    .feed_hold_slow(feed_hold_slow),
+    .port_slow(port_slow),
     .stat_sel(stat_sel),
     .stat_req(stat_req),
     .stat_ack(stat_ack),
     .stat_value(stat_value),
     .feed_counters(feed_counters),
     .merge_timeouts(merge_timeouts),
+    .feed_timeouts(feed_timeouts),
     .egress_frames(egress_frames),
     .fill_busy(fill_busy)
   );
@@ -346,6 +359,7 @@
     logic [1:0][10:0] len;
     logic [1:0]       busy_valid;
     logic [1:0][47:0] busy_ts;
+    logic [1:0]       timeout;
 
     // Frames are contiguous in each FIFO, so fifo_read tracks the addresses itself
     // verilator lint_off UNUSEDSIGNAL
@@ -382,6 +396,14 @@
       .cnt_gap(feed_counters[f][3]),
       .cnt_mismatch(feed_counters[f][4]),
       .cnt_disabled(feed_counters[f][5]),
+      .feed_hold_fast(feed_hold_fast),
+      .feed_hold_slow(feed_hold_slow),
+      .port_slow({port_slow[f + 4], port_slow[f]}),
+      .left_out({left_out[f + 4], left_out[f]}),
+      .bound_changed({bound_moved[f + 4], bound_moved[f]}),
+      .feed_timeout(timeout),
+      .granted_valid(granted_valid),
+      .granted_ts(granted_ts),
       .ram_ce(bank_ce[f]),
       .ram_we(bank_we[f]),
       .ram_addr(bank_addr[f]),
@@ -403,6 +425,8 @@
     assign inflight_valid[f + 4] = busy_valid[1];
     assign inflight_ts[f] = busy_ts[0];
     assign inflight_ts[f + 4] = busy_ts[1];
+    assign feed_timeout[f] = timeout[0];
+    assign feed_timeout[f + 4] = timeout[1];
   end
 
   for (genvar f = 0; f < 4; f++) begin : u_bitmap
@@ -463,7 +487,11 @@
       .fifo_ren(fifo_ren[p]),
       .fifo_raddr(fifo_raddr[p]),
       .fifo_rptr_gray(fifo_rptr_gray[p]),
-      .merge_timeouts(merge_timeouts[p])
+      .merge_timeouts(merge_timeouts[p]),
+      .feed_timeout(feed_timeout[p]),
+      .left_out(left_out[p]),
+      .bound_moved(bound_moved[p]),
+      .feed_timeouts(feed_timeouts[p])
     );
   end
 
@@ -500,7 +528,9 @@
     .frame_addr(frame_addr),
     .frame_len(frame_len),
     .frame_ready(frame_ready),
-    .egress_idle(issue_idle)
+    .egress_idle(issue_idle),
+    .granted_valid(granted_valid),
+    .granted_ts(granted_ts)
   );
 
   read_spine u_spine (
diff -ruN a/rtl/tas_engine.sv b/rtl/tas_engine.sv
--- a/rtl/tas_engine.sv
+++ b/rtl/tas_engine.sv
@@ -33,6 +33,14 @@
   output logic [31:0]      cnt_gap,
   output logic [31:0]      cnt_mismatch,
   output logic [31:0]      cnt_disabled,
+  input  logic [11:0]      feed_hold_fast,
+  input  logic [11:0]      feed_hold_slow,
+  input  logic [1:0]       port_slow,
+  input  logic [1:0]       left_out,
+  input  logic [1:0]       bound_changed,
+  output logic [1:0]       feed_timeout,
+  input  logic             granted_valid,
+  input  logic [47:0]      granted_ts,
   output logic             ram_ce,
   output logic             ram_we,
   output logic [7:0]       ram_addr,
@@ -86,6 +94,9 @@
   logic [1:0] pop_next;
   logic [1:0] pop_disabled_port;
   logic       pop_disabled;
+  logic [1:0] order_wait;
+  logic [1:0] returning;
+  logic [1:0] returned;
 
   assign pop_allow = slot_phase & ~fill_pending & ~fill_active & ~enable_rise;
 
@@ -98,7 +109,9 @@
     .part_bound_valid(part_bound_valid),
     .part_bound_ts(part_bound_ts),
     .verdict_ready(verdict_ready),
+    .left_out(left_out | returning | returned),
     .pop(pop_next),
+    .order_wait(order_wait),
     .disabled(pop_disabled_port)
   );
 
@@ -108,6 +121,38 @@
     pop_disabled <= |(pop_next & pop_disabled_port);
   end
 
+  // Feed-order timeout
+  // Port p holds the other port when that port's head waits only on p's bound, p has no head and
+  // nothing in the pipeline, and p's bound stands still. Only one port of a feed can hold the other.
+  // The condition is registered before the count, since desc_valid and the bound compare arrive late.
+  logic [1:0]  holding;
+  logic [1:0]  holding_seen;
+  logic [11:0] hold_limit;
+  logic [11:0] hold_count;
+
+  assign holding[0] = order_wait[1] & ~desc_valid[0] & ~inflight_valid[0] & ~bound_changed[0];
+  assign holding[1] = order_wait[0] & ~desc_valid[1] & ~inflight_valid[1] & ~bound_changed[1];
+  assign hold_limit = (holding_seen[1] ? port_slow[1] : port_slow[0]) ? feed_hold_slow : feed_hold_fast;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      holding_seen <= '0;
+      hold_count <= '0;
+      feed_timeout <= '0;
+    end else begin
+      holding_seen <= holding;
+      feed_timeout <= '0;
+      if (holding_seen == '0 || hold_limit == '0) begin
+        hold_count <= '0;
+      end else if (hold_count == hold_limit - 12'd1) begin
+        hold_count <= '0;
+        feed_timeout <= holding_seen;
+      end else begin
+        hold_count <= hold_count + 12'd1;
+      end
+    end
+  end
+
   // Capture of the popped head
   // The head is taken only if it is still valid in the pop cycle, the same rule the
   // partition applies to desc_pop.
@@ -163,9 +208,39 @@
   assign check_long = ~check_high_same & ~(check_high_next & ~check_slot_above);
   assign check_same_word = check_high_same & (check_seq[13:6] == top_seq[13:6]);
 
+  // Late test
+  // After a port was left out, its descriptors older than the newest granted frame are dropped as
+  // late, up to its first one that is not older. They are marked disabled from here on so that
+  // they neither touch the bank nor move the window, and counted as late.
+  logic [1:0]  late_test;
+  logic        check_older;
+  logic        order_late;
+  logic        granted_seen;
+  logic [47:0] granted_ts_seen;
+
+  // The newest granted timestamp comes from the east end of the block two cycles after the grant,
+  // and each engine keeps a copy a cycle older still. A returning port's head therefore waits
+  // three cycles, so that every grant decided without the port is in the copy by its check stage.
+  always_ff @(posedge clk) begin
+    if (rst) granted_seen <= 1'b0;
+    else granted_seen <= granted_valid;
+    granted_ts_seen <= granted_ts;
+    if (rst) begin
+      returning <= '0;
+      returned <= '0;
+    end else begin
+      returning <= left_out;
+      returned <= returning;
+    end
+  end
+
+  assign check_older = granted_seen & ($signed(check_ts - granted_ts_seen) < 0);
+  assign order_late = late_test[check_port] & check_older & ~check_disabled;
+
   logic        resolve_valid;
   logic        resolve_port;
   logic        resolve_disabled;
+  logic        resolve_order_late;
   logic        resolve_mismatch;
   logic        resolve_behind;
   logic        resolve_far;
@@ -182,7 +257,8 @@
     if (rst) resolve_valid <= 1'b0;
     else resolve_valid <= check_valid;
     resolve_port <= check_port;
-    resolve_disabled <= check_disabled;
+    resolve_disabled <= check_disabled | order_late;
+    resolve_order_late <= order_late;
     resolve_mismatch <= check_mismatch;
     resolve_behind <= check_behind;
     resolve_far <= check_far;
@@ -240,6 +316,17 @@
   assign cat_bit_test = is_touch & ~resolve_stale & resolve_behind;
 
   always_ff @(posedge clk) begin
+    for (int p = 0; p < 2; p++) begin
+      if (rst) begin
+        late_test[p] <= 1'b0;
+      end else begin
+        late_test[p] <= left_out[p]
+                      | (late_test[p] & ~(resolve_valid & (resolve_port == 1'(p)) & ~resolve_order_late));
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (rst | fill_start) begin
       started <= 1'b0;
     end else if (is_start) begin
@@ -324,9 +411,9 @@
     read_slot <= op_slot;
     read_pass <= cat_pass;
     read_bit_test <= cat_bit_test;
-    read_late <= is_late;
+    read_late <= is_late | resolve_order_late;
     read_mismatch <= resolve_valid & ~resolve_disabled & resolve_mismatch;
-    read_disabled <= resolve_disabled;
+    read_disabled <= resolve_disabled & ~resolve_order_late;
     read_ts <= resolve_ts;
     read_addr <= resolve_addr;
     read_len <= resolve_len;
diff -ruN a/rtl/tas_pop_select.sv b/rtl/tas_pop_select.sv
--- a/rtl/tas_pop_select.sv
+++ b/rtl/tas_pop_select.sv
@@ -8,17 +8,18 @@
   input  logic [1:0]       part_bound_valid,
   input  logic [1:0][47:0] part_bound_ts,
   input  logic [1:0]       verdict_ready,
+  input  logic [1:0]       left_out,
   output logic [1:0]       pop,
+  output logic [1:0]       order_wait,
   output logic [1:0]       disabled
 );
 
   logic [47:0] bound_a;
   logic [47:0] bound_b;
-  logic        b_older;
+  (* keep *) logic b_older;
   logic        ordered;
-  logic        ready_a;
-  logic        ready_b;
-  logic        take_a;
+  (* keep *) logic [3:0] decide_b_older;
+  (* keep *) logic [3:0] decide_a_older;
 
   // Bound of each port
   assign bound_a = desc_valid[0] ? desc_ts[0] : part_bound_ts[0];
@@ -28,17 +29,35 @@
   // valid head and its bound is then that head. Ties go to port A.
   assign b_older = $signed(bound_b - bound_a) < 0;
 
-  // Only two active ports of an enabled feed are ordered. Heads that will be dropped as
-  // disabled neither wait nor hold the other port back.
+  // Only two active ports of an enabled feed are ordered, and neither may be left out by a
+  // timeout. Heads that will be dropped as disabled neither wait nor hold the other port back.
+  // A left-out port's own head waits one cycle until the port is back in the merge, so that the
+  // late test sees every grant decided without it.
   assign disabled = ~port_active | {2{~cfg_enable}};
-  assign ordered = cfg_enable & port_active[0] & port_active[1];
+  assign ordered = cfg_enable & port_active[0] & port_active[1] & ~left_out[0] & ~left_out[1];
 
-  assign ready_a = desc_valid[0] & verdict_ready[0] & (~ordered | ((desc_valid[1] | part_bound_valid[1]) & ~b_older));
-  assign ready_b = desc_valid[1] & verdict_ready[1] & (~ordered | ((desc_valid[0] | part_bound_valid[0]) & b_older));
-
-  // Both ready only when unordered, and then both heads are valid
-  assign take_a = ready_a & (~ready_b | ~b_older);
-  assign pop[0] = allow & take_a;
-  assign pop[1] = allow & ready_b & ~take_a;
+  // The decision for a given compare result, as {order_wait, pop}
+  function automatic logic [3:0] decide(input logic older);
+    logic ready_a;
+    logic ready_b;
+    logic take_a;
+    ready_a = desc_valid[0] & verdict_ready[0] & ~left_out[0]
+            & (~ordered | ((desc_valid[1] | part_bound_valid[1]) & ~older));
+    ready_b = desc_valid[1] & verdict_ready[1] & ~left_out[1]
+            & (~ordered | ((desc_valid[0] | part_bound_valid[0]) & older));
+    // Both ready only when unordered, and then both heads are valid
+    take_a = ready_a & (~ready_b | ~older);
+    // Heads that wait only on the other port's bound
+    decide[2] = desc_valid[0] & verdict_ready[0] & ordered & ~((desc_valid[1] | part_bound_valid[1]) & ~older);
+    decide[3] = desc_valid[1] & verdict_ready[1] & ordered & ~((desc_valid[0] | part_bound_valid[0]) & older);
+    decide[0] = allow & take_a;
+    decide[1] = allow & ready_b & ~take_a;
+  endfunction
+
+  // The compare settles last: both decisions are formed without it, kept apart in synthesis, and
+  // the compare picks one, so that it meets a single select on its way to the pop registers.
+  assign decide_b_older = decide(1'b1);
+  assign decide_a_older = decide(1'b0);
+  assign {order_wait, pop} = b_older ? decide_b_older : decide_a_older;
 
 endmodule
