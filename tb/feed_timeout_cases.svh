// Feed-order timeout cases of release 1.1, included in the bench class of sqm_tb

    string case_filter = "";

    // A case runs when no +case= is given or when it names this case
    function bit case_selected(string key);
      return case_filter == "" || case_filter == key;
    endfunction

    function int hold_of(int p);
      return rx_rate[p] ? int'(work_feed_hold[27:16]) : int'(work_feed_hold[11:0]);
    endfunction

    // The run's rate field of FEED_HOLD set to hold, the other field kept
    task set_run_hold(int hold);
      if (rx_rate[0])
        set_feed_hold(int'(work_feed_hold[11:0]), hold);
      else
        set_feed_hold(hold, int'(work_feed_hold[27:16]));
    endtask

    function real hold_ns(int p);
      return real'(hold_of(p)) * core_period;
    endfunction

    // Frames that port q loses in one event with no descriptor held behind its head (plan, Loss per event)
    function int stated_loss(int hold, int q);
      real crossing;
      int n;
      crossing = rx_rate[q] ? 21.9 : 12.6;
      n = 1 + $rtoi((real'(hold + 5) * 1.0667 + crossing) / wire_ns(q, 64));
      return n > 21 ? n - 21 : 0;
    endfunction

    task port_counter(int p, int k, output int value);
      bit [31:0] raw;
      read_stat(p, k, raw);
      value = int'(raw);
    endtask

    task feed0_late(output int value);
      take_snapshot(1'b0);
      value = int'(snap_feed[0][2]);
    endtask

    // Both paths of feed 0 in step at line rate, path B 2 ns behind
    task feed0_both(int count);
      real t;
      tx_frame frame;
      t = $realtime + 20.0;
      for (int i = 0; i < count; i++) begin
        frame = send_number(0, next_number[0], 64, t);
        frame = send_number(4, next_number[0], 64, t + 2.0);
        next_number[0]++;
        t += wire_ns(0, 64);
      end
    endtask

    // Light traffic on both paths of feeds 1 to 3 while feed 0 has its event
    task other_feeds(int count);
      real end_ns;
      for (int f = 1; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, count, 64, 256, $realtime + 20.0 + 3.1 * f, 0.5, 1.5,
                    FATE_CERTAIN, end_ns);
        next_number[f] += count;
      end
    endtask

    // Numbers of feed f sent since from_id that never left. A number that left twice fails.
    function int numbers_missing(string tag, int from_id, int f);
      int count [bit [31:0]];
      bit [31:0] seq;
      int missing;
      for (int id = from_id; id < sent.size(); id++)
        if (sent[id].feed == f)
          count[sent[id].seq] += u_model.state.seen_of(id);
      missing = 0;
      if (count.first(seq))
        do
          if (count[seq] > 1)
            fail($sformatf("%s: feed %0d number %h left the egress %0d times", tag, f, seq, count[seq]));
          else if (count[seq] == 0)
            missing++;
        while (count.next(seq));
      return missing;
    endfunction

    // Port 4's first waiting frame leaves after the count has run to the limit and the pipeline behind it.
    // The crossing, the verdict and the egress path add about 30 cycles in FAST and 40 in SLOW, and
    // the margin up to 80 covers other feeds' frames granted first.
    function void check_hold(string tag, tx_frame frame, int hold);
      real cycles;
      if (frame.id < 0 || !out_ns.exists(frame.id)) begin
        fail($sformatf("%s: port 4's first frame did not leave while port 0's clock was stopped", tag));
        return;
      end
      cycles = (out_ns[frame.id] - frame.eop_ns) / core_period;
      note($sformatf("%s: port 4's first frame left %0.1f core cycles after its EOP, limit %0d", tag, cycles, hold));
      if (cycles < real'(hold) || cycles > real'(hold + 80))
        fail($sformatf("%s: port 4's first frame left %0.1f core cycles after its EOP, expected %0d to %0d", tag,
                       cycles, hold, hold + 80));
    endfunction

    // Port 0's clock stops between frames, then port 4 alone sends count minimum frames at line rate
    // with its descriptor places empty. Gives port 4's frames and its drop_desc_full count meanwhile.
    task lone_burst(int count, int fate, output tx_frame burst[$], output int lost);
      int full_before;
      int full_after;
      real t;
      port_counter(4, 8, full_before);
      rx_clock_stop[0] = 1'b1;
      #50.0;
      t = $realtime + 5.0;
      burst.delete();
      for (int i = 0; i < count; i++) begin
        burst.push_back(send_number(4, next_number[0], 64, t + real'(i) * wire_ns(4, 64), fate));
        next_number[0]++;
      end
      wait_tx_done();
      while ($realtime < t + hold_ns(0) + 400.0)
        #20.0;
      quiesce(100);
      port_counter(4, 8, full_after);
      lost = full_after - full_before;
    endtask

    // Port 0 back, then both paths in step, which ends its late test
    task port0_back(bit with_reset);
      rx_clock_stop[0] = 1'b0;
      if (with_reset)
        rx_reset_now(0, 24.0);
      #200.0;
      feed0_both(4);
      quiesce(100);
    endtask

    // E1 and E5: one event between frames at a given limit, the loss counted exactly
    task case_event(string tag, int hold, bit others, bit with_reset);
      tx_frame burst[$];
      int lost;
      int missing;
      int expected;
      int first_id;
      int errors_before;
      errors_before = error_count;
      if (hold != hold_of(0))
        set_run_hold(hold);
      quiesce(100);
      expected = stated_loss(hold, 4);
      first_id = sent.size();
      if (others)
        other_feeds(8);
      lone_burst(30, expected == 0 ? FATE_CERTAIN : FATE_CAPACITY, burst, lost);
      expected_feed_timeouts[0]++;
      check_hold(tag, burst[0], hold);
      missing = numbers_missing(tag, first_id, 0);
      note($sformatf("%s: limit %0d, port 4 lost %0d frames (drop_desc_full), %0d numbers missing, stated loss %0d",
                     tag, hold, lost, missing, expected));
      if (lost != expected)
        fail($sformatf("%s: port 4 lost %0d frames at a limit of %0d, the stated loss is %0d", tag, lost, hold,
                       expected));
      if (missing != lost)
        fail($sformatf("%s: %0d numbers missing on the egress, port 4 dropped %0d", tag, missing, lost));
      if (others)
        for (int f = 1; f < FEEDS; f++)
          check_numbers_once(tag, first_id, f);
      port0_back(with_reset);
      checkpoint(tag, 300);
      case_done(tag, errors_before);
    endtask

    // E1: port 0's clock stops inside a frame, which is dropped as late when it returns without a reset
    task case_mid_frame(string tag, bit others, bit with_reset);
      tx_frame a_side[$];
      tx_frame b_side[$];
      tx_frame cut;
      real t;
      int late_before;
      int late_after;
      int full_before;
      int full_after;
      int first_id;
      int errors_before;
      errors_before = error_count;
      quiesce(100);
      feed0_late(late_before);
      port_counter(4, 8, full_before);
      first_id = sent.size();
      t = $realtime + 20.0;
      for (int i = 0; i < 30; i++) begin
        a_side.push_back(send_number(0, next_number[0], 64, t));
        b_side.push_back(send_number(4, next_number[0], 64, t + 2.0));
        next_number[0]++;
        t += wire_ns(0, 64);
      end

      // Stop in word 8 of port 0's sixth frame. The other feeds start only now: a frame of theirs
      // granted ahead of port 0's last one would delay the count, and port 4 would hold descriptors
      // behind its head when it starts (d in the loss per event).
      cut = a_side[5];
      while (!(tx_current[0] == cut && tx_word[0] >= 8))
        @(negedge core_clk);
      rx_clock_stop[0] = 1'b1;
      t = $realtime;
      if (others)
        other_feeds(8);
      expected_feed_timeouts[0]++;
      if (with_reset)
        u_model.state.set_fate(cut.id, FATE_RESET);
      else
        u_model.state.set_late(cut.id);
      while (tx_busy(4) || $realtime < t + hold_ns(0) + 400.0)
        #20.0;
      quiesce(100);
      port_counter(4, 8, full_after);
      check_hold(tag, b_side[5], hold_of(0));
      if (full_after != full_before)
        fail($sformatf("%s: port 4 lost %0d frames while port 0 was stopped", tag, full_after - full_before));
      for (int i = 5; i < 30; i++)
        if (b_side[i].id < 0 || u_model.state.seen_of(b_side[i].id) != 1)
          fail($sformatf("%s: port 4's copy of number %0d of 30 did not leave while port 0 was stopped", tag, i));
      if (others)
        for (int f = 1; f < FEEDS; f++)
          check_numbers_once(tag, first_id, f);

      port0_back(with_reset);
      checkpoint(tag, 300);
      check_numbers_once(tag, first_id, 0);
      late_after = int'(snap_feed[0][2]);
      if (late_after - late_before != (with_reset ? 0 : 1))
        fail($sformatf("%s: feed 0 counted %0d late drops, expected %0d", tag, late_after - late_before,
                       with_reset ? 0 : 1));
      case_done(tag, errors_before);
    endtask

    // Both ports of feed 0 stop: no feed-order timeout, and the merge leaves each out in turn
    task case_both_stop(string tag);
      int first_id;
      int errors_before;
      real end_ns;
      errors_before = error_count;
      quiesce(100);
      rx_clock_stop[0] = 1'b1;
      rx_clock_stop[4] = 1'b1;
      #50.0;
      first_id = sent.size();
      for (int f = 1; f < 3; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 4, 64, 256, $realtime + 20.0 + 3.1 * f, 0.3, 1.5,
                    FATE_CERTAIN, end_ns);
        next_number[f] += 4;
      end
      expected_timeouts[0]++;
      expected_timeouts[4]++;
      #(2.0 * 2048.0 * core_period + 1500.0);
      quiesce(100);
      for (int f = 1; f < 3; f++)
        check_numbers_once(tag, first_id, f);
      rx_clock_stop[0] = 1'b0;
      rx_clock_stop[4] = 1'b0;
      #200.0;
      feed0_both(6);
      checkpoint(tag, 300);
      check_numbers_once(tag, first_id, 0);
      case_done(tag, errors_before);
    endtask

    // Port 0 disabled while the feed leaves it out, its clock back while disabled, then enabled again
    task case_disabled(string tag);
      tx_frame burst[$];
      tx_frame frame;
      int lost;
      int first_id;
      int errors_before;
      real t;
      errors_before = error_count;
      quiesce(100);
      first_id = sent.size();
      lone_burst(12, FATE_CERTAIN, burst, lost);
      expected_feed_timeouts[0]++;
      configure(8'hFE, 4'hF, work_id[0], work_id[1], work_id[2], work_id[3]);
      t = $realtime + 20.0;
      for (int i = 0; i < 8; i++) begin
        frame = send_number(4, next_number[0], 64, t + real'(i) * wire_ns(4, 64));
        next_number[0]++;
      end
      wait_tx_done();
      rx_clock_stop[0] = 1'b0;
      #200.0;
      feed0_both(4);
      quiesce(100);
      configure(8'hFF, 4'hF, work_id[0], work_id[1], work_id[2], work_id[3]);
      #100.0;
      feed0_both(6);
      checkpoint(tag, 300);
      check_numbers_once(tag, first_id, 0);
      if (lost != 0)
        fail($sformatf("%s: port 4 lost %0d frames", tag, lost));
      case_done(tag, errors_before);
    endtask

    // Timeouts before and after port 0 alone switches rate: the limit follows port 0's rate select
    task case_rate_switch(string tag);
      tx_frame burst[$];
      int lost;
      int errors_before;
      bit [7:0] run_rates;
      errors_before = error_count;
      run_rates = shadow_rate;
      for (int step = 0; step < 2; step++) begin
        feed0_both(4);
        quiesce(100);
        lone_burst(12, FATE_CERTAIN, burst, lost);
        expected_feed_timeouts[0]++;
        check_hold($sformatf("%s, port 0 at %s", tag, rx_rate[0] ? "SLOW" : "FAST"), burst[0], hold_of(0));
        if (lost != 0)
          fail($sformatf("%s: port 4 lost %0d frames", tag, lost));
        port0_back(1'b0);
        if (step == 0)
          set_rates(run_rates ^ 8'h01);
      end
      set_rates(run_rates);
      feed0_both(4);
      checkpoint(tag, 300);
      case_done(tag, errors_before);
    endtask

    // FEED_HOLD 0 for the run's rate: port 4 waits as in release 1.0 until port 0 is disabled
    task case_hold_off(string tag);
      tx_frame burst[$];
      int lost;
      int errors_before;
      errors_before = error_count;
      set_run_hold(0);
      quiesce(100);
      lone_burst(30, FATE_CERTAIN, burst, lost);
      for (int i = 21; i < 30; i++)
        u_model.state.set_fate(burst[i].id, FATE_CAPACITY);
      note($sformatf("%s: port 4 lost %0d of 30 frames with the timeout off", tag, lost));
      if (lost != 9)
        fail($sformatf("%s: port 4 lost %0d frames, expected 9 (30 less DESC_DEPTH + 1)", tag, lost));
      foreach (burst[i])
        if (burst[i].id >= 0 && u_model.state.seen_of(burst[i].id) != 0)
          fail($sformatf("%s: port 4's frame %0d left before port 0 was disabled", tag, i));
      configure(8'hFE, 4'hF, work_id[0], work_id[1], work_id[2], work_id[3]);
      quiesce(200);
      foreach (burst[i])
        if (burst[i].id < 0 || u_model.state.seen_of(burst[i].id) != (i < 21 ? 1 : 0))
          fail($sformatf("%s: port 4's frame %0d %s", tag, i, i < 21 ? "did not leave" : "left"));
      configure(8'hFF, 4'hF, work_id[0], work_id[1], work_id[2], work_id[3]);
      set_feed_hold(int'(FEED_HOLD_RESET[11:0]), int'(FEED_HOLD_RESET[27:16]));
      port0_back(1'b0);
      checkpoint(tag, 300);
      case_done(tag, errors_before);
    endtask

    // E2: egress_ready low for 10 us with both paths of feed 0 live, then port 2's stopped clock holding
    // the merge for MERGE_HOLD
    task case_egress_stall(string tag);
      tx_frame frame;
      bit [31:0] first_number;
      int first_id;
      int late_before;
      int late_after;
      int errors_before;
      int count [bit [31:0]];
      real t;
      real stall_end;
      errors_before = error_count;
      quiesce(100);
      feed0_late(late_before);
      first_id = sent.size();
      first_number = next_number[0];
      ready_mode = READY_OFF;
      stall_end = $realtime + 10000.0;
      t = $realtime + 20.0;
      for (int i = 0; i < 80; i++) begin
        frame = send_number(0, next_number[0], 64, t, FATE_CAPACITY);
        frame = send_number(4, next_number[0], 64, t + 2.0, FATE_CAPACITY);
        next_number[0]++;
        t += i < 64 ? wire_ns(0, 64) : 500.0;
      end
      while ($realtime < stall_end)
        #50.0;
      ready_mode = READY_ON;
      quiesce(300);
      for (int id = first_id; id < sent.size(); id++)
        if (sent[id].feed == 0)
          count[sent[id].seq] += u_model.state.seen_of(id);
      for (int i = 0; i < 32; i++)
        if (count[first_number + 32'(i)] != 1)
          fail($sformatf("%s: number %0d of the stall left %0d times, the FIFO holds the first 32", tag, i,
                         count[first_number + 32'(i)]));
      feed0_both(4);
      checkpoint(tag, 300);
      late_after = int'(snap_feed[0][2]);
      if (late_after != late_before)
        fail($sformatf("%s: feed 0 counted %0d late drops during the stall", tag, late_after - late_before));

      // Port 2's clock stopped, feed 0 in step behind it: every passed head waits MERGE_HOLD
      first_id = sent.size();
      rx_clock_stop[2] = 1'b1;
      #50.0;
      feed0_both(25);
      expected_timeouts[2]++;
      wait_tx_done();
      #(2048.0 * core_period + 1000.0);
      quiesce(100);
      rx_clock_stop[2] = 1'b0;
      #200.0;
      frame = send_number(2, next_number[2], 64, $realtime + 10.0);
      frame = send_number(6, next_number[2], 64, $realtime + 12.0);
      next_number[2]++;
      checkpoint(tag, 300);
      check_numbers_once(tag, first_id, 0);
      if (int'(snap_feed[0][2]) != late_after)
        fail($sformatf("%s: feed 0 counted %0d late drops behind port 2", tag, int'(snap_feed[0][2]) - late_after));
      case_done(tag, errors_before);
    endtask

    // E4: after a timeout and return, the timestamp moves past L + 2^47 and path A alone loses nothing
    task case_wrap(string tag);
      tx_frame burst[$];
      tx_frame a_side[$];
      int lost;
      int errors_before;
      real t;
      errors_before = error_count;
      fresh_start();
      quiesce(100);
      lone_burst(8, FATE_CERTAIN, burst, lost);
      expected_feed_timeouts[0]++;
      port0_back(1'b0);

      // Three steps of 2^46 ns while the block is idle. The bench's order check starts again, as no
      // frame is in flight across the steps.
      for (int k = 0; k < 3; k++) begin
        ts_base += 48'h4000_0000_0000;
        #300.0;
      end
      order_valid = 1'b0;
      t = $realtime + 20.0;
      for (int i = 0; i < 10; i++) begin
        a_side.push_back(send_number(0, next_number[0], 64, t));
        next_number[0]++;
        t += wire_ns(0, 64);
      end
      quiesce(100);
      foreach (a_side[i])
        expect_seen(a_side[i], $sformatf("%s: path A number %0d after the timestamp moved", tag, i));
      feed0_both(4);
      checkpoint(tag, 300);
      if (snap_feed[0][2] != 0)
        fail($sformatf("%s: feed 0 counted %0d late drops", tag, snap_feed[0][2]));
      case_done(tag, errors_before);
    endtask

    // E6: port 0's clock stops 3 ns after number N's EOP, before N's descriptor is written, and path B
    // lost N. Variant 0: port 0 returns while port 4's younger frames wait in the merge behind port 1.
    // Variant 1: it returns after they have left. Variant 2: port 4 is idle, and only the merge timeout
    // lets other feeds' younger frames pass.
    task case_frame_inside(string tag, int variant);
      tx_frame held;
      tx_frame blocker;
      tx_frame next_b;
      tx_frame frame;
      real stopped;
      real return_ns;
      real rx_period;
      int late_before;
      int late_after;
      int first_id;
      int errors_before;
      errors_before = error_count;
      quiesce(100);
      feed0_late(late_before);
      first_id = sent.size();
      held = send_number(0, next_number[0], 64, $realtime + 20.0);
      frame = send_bad(4, next_number[0], $realtime + 22.0);
      next_number[0]++;
      while (held.eop_ns < 0.0)
        #1.0;
      #(held.eop_ns + 3.0 - $realtime);
      rx_clock_stop[0] = 1'b1;
      stopped = $realtime;
      rx_period = rx_rate[1] ? SLOW_PERIOD : FAST_PERIOD;

      case (variant)
        0: begin
          return_ns = hold_ns(0) + (rx_rate[4] ? 900.0 : 550.0);
          blocker = send_number(1, next_number[1], 256, stopped + 7.0);
          next_number[1]++;
          blocker.stall_word = 8;
          blocker.stall_cycles = $rtoi((return_ns + 500.0 - 7.0 - 64.0 * rx_period) / rx_period);
          next_b = send_number(4, next_number[0], 64, stopped + 17.0);
          next_number[0]++;
          for (int i = 1; i < 8; i++) begin
            frame = send_number(4, next_number[0], 64, stopped + 17.0 + real'(i) * wire_ns(4, 64));
            next_number[0]++;
          end
          expected_feed_timeouts[0]++;
        end
        1: begin
          return_ns = hold_ns(0) + 1500.0;
          next_b = send_number(4, next_number[0], 64, stopped + 17.0);
          next_number[0]++;
          for (int i = 1; i < 8; i++) begin
            frame = send_number(4, next_number[0], 64, stopped + 17.0 + real'(i) * wire_ns(4, 64));
            next_number[0]++;
          end
          expected_feed_timeouts[0]++;
          u_model.state.set_late(held.id);
        end
        default: begin
          return_ns = 2048.0 * core_period + 1300.0;
          for (int f = 1; f < 3; f++)
            for (int i = 0; i < 4; i++) begin
              frame = send_number(f, next_number[f], 64, stopped + 10.0 + real'(i) * wire_ns(f, 64));
              next_number[f]++;
            end
          expected_timeouts[0]++;
          u_model.state.set_late(held.id);
        end
      endcase
      #(stopped + return_ns - $realtime);
      rx_clock_stop[0] = 1'b0;
      quiesce(200);
      if (variant == 0) begin
        expect_seen(held, $sformatf("%s: number N", tag));
        expect_seen(blocker, $sformatf("%s: port 1's frame", tag));
        if (out_cycle.exists(held.id) && out_cycle.exists(next_b.id) && out_cycle[held.id] >= out_cycle[next_b.id])
          fail($sformatf("%s: N left after N+1", tag));
      end else if (held.id >= 0 && u_model.state.seen_of(held.id) != 0) begin
        fail($sformatf("%s: N left the egress, although younger frames were sent first", tag));
      end
      feed0_both(2);
      checkpoint(tag, 300);
      late_after = int'(snap_feed[0][2]);
      if (late_after - late_before != (variant == 0 ? 0 : 1))
        fail($sformatf("%s: feed 0 counted %0d late drops, expected %0d", tag, late_after - late_before,
                       variant == 0 ? 0 : 1));
      case_done(tag, errors_before);
    endtask

    // Bottom of the window: port 0 runs back-to-back maximum frames, then one alone, against port 4's
    // minimum frames at line rate, and is never left out
    task case_running_port(string tag, int hold);
      tx_frame frame;
      real t;
      int frames;
      int count;
      int first_id;
      int errors_before;
      errors_before = error_count;
      set_run_hold(hold);
      quiesce(100);
      first_id = sent.size();
      frames = rx_rate[0] ? 2 : 4;
      t = $realtime + 20.0;
      for (int round = 0; round < 2; round++) begin
        count = $rtoi(real'(frames) * wire_ns(0, 1518) / wire_ns(4, 64)) + 2;
        for (int i = 0; i < count; i++) begin
          frame = send_number(4, next_number[0], 64, t - 30.0 + real'(i) * wire_ns(4, 64));
          next_number[0]++;
        end
        for (int i = 0; i < frames; i++) begin
          frame = send_number(0, next_number[0], 1518, t + real'(i) * wire_ns(0, 1518));
          next_number[0]++;
        end
        t += real'(frames) * wire_ns(0, 1518) + 300.0;
        frames = 1;
      end
      checkpoint(tag, 300);
      check_numbers_once(tag, first_id, 0);
      set_feed_hold(int'(FEED_HOLD_RESET[11:0]), int'(FEED_HOLD_RESET[27:16]));
      case_done(tag, errors_before);
    endtask

    // FEED_HOLD and FEED_TIMEOUTS: reset values, writable bits, read-only counts, shadow and apply
    task case_registers(string tag);
      int errors_before;
      errors_before = error_count;
      apb_expect(REG_FEED_HOLD, FEED_HOLD_RESET, "FEED_HOLD");
      for (int p = 0; p < PORTS; p++)
        apb_expect(REG_FEED_TIMEOUTS + 12'(4 * p), 32'h0, "FEED_TIMEOUTS before the first snapshot");
      apb_write(REG_FEED_HOLD, 32'hFFFF_FFFF);
      apb_expect(REG_FEED_HOLD, 32'h0FFF_0FFF, "FEED_HOLD with every bit written");
      apb_write(REG_FEED_HOLD, 32'h0123_0456);
      apb_expect(REG_FEED_HOLD, 32'h0123_0456, "FEED_HOLD");
      apb_write(REG_FEED_HOLD, FEED_HOLD_RESET);
      apb_write(REG_FEED_TIMEOUTS + 12'h008, 32'hFFFF_FFFF);
      apb_expect(REG_FEED_TIMEOUTS + 12'h008, 32'h0, "FEED_TIMEOUTS[2] after a write");
      apb_expect_error(12'h034, 1'b0);
      apb_expect_error(12'h244, 1'b1);
      case_done(tag, errors_before);
    endtask

    task test_feed_timeout();
      string rate;
      int top;
      int above;
      int bottom;
      int reset_hold;
      rate = "fast";
      void'($value$plusargs("rate=%s", rate));
      void'($value$plusargs("case=%s", case_filter));
      init_dut(48'h0000_0FEE_D000_0000);
      if (rate == "slow")
        set_rates(8'hFF);
      reset_hold = hold_of(0);
      top = rate == "slow" ? 1297 : 512;
      above = rate == "slow" ? 1390 : 550;
      bottom = rate == "slow" ? 1158 : 466;

      if (case_selected("registers"))
        case_registers("FEED_HOLD and FEED_TIMEOUTS registers");
      if (case_selected("between"))
        case_event("E1 port 0 stopped between frames, feed 0 alone, back without a reset", reset_hold, 1'b0, 1'b0);
      if (case_selected("between_reset"))
        case_event("port 0 stopped between frames, other feeds running, back with a reset", reset_hold, 1'b1, 1'b1);
      if (case_selected("mid_frame"))
        case_mid_frame("E1 port 0 stopped inside a frame, other feeds running, back without a reset", 1'b1, 1'b0);
      if (case_selected("mid_frame_reset"))
        case_mid_frame("port 0 stopped inside a frame, feed 0 alone, back with a reset", 1'b0, 1'b1);
      if (case_selected("both_stop"))
        case_both_stop("both ports of feed 0 stopped");
      if (case_selected("disabled"))
        case_disabled("port 0 disabled while left out");
      if (case_selected("rate_switch"))
        case_rate_switch("rate switch after a timeout");
      if (case_selected("hold_off"))
        case_hold_off("FEED_HOLD 0 for the port's rate");
      if (case_selected("egress_stall"))
        case_egress_stall("E2 egress held for 10 us with both paths live");
      if (case_selected("wrap"))
        case_wrap("E4 late test ended before the timestamp passes L + 2^47");
      if (case_selected("inside_before"))
        case_frame_inside("E6 frame inside the partition, back before N+1 is granted", 0);
      if (case_selected("inside_after"))
        case_frame_inside("E6 frame inside the partition, back after N+1 is granted", 1);
      if (case_selected("inside_merge"))
        case_frame_inside("E6 frame inside the partition, merge timeout alone", 2);
      if (case_selected("window_top"))
        case_event("E5 top of the window", top, 1'b0, 1'b0);
      if (case_selected("window_above"))
        case_event("E5 above the window", above, 1'b0, 1'b0);
      if (case_selected("core_reset")) begin
        set_run_hold(above);
        fresh_start();
        case_event("working limit back to its reset value after a core reset", reset_hold, 1'b0, 1'b0);
      end
      if (case_selected("window_bottom"))
        case_running_port("bottom of the window, running port with maximum frames", bottom);
    endtask
