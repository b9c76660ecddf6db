// Port events: an enable during a frame, a withdrawn counter read, a split rx reset, an rx reset
// seen at a pop, a bound after an rx reset

    // Port 0 enabled while its frame is in reception, after younger frames of port 1 have left.
    // Variant 0 ends the frame between the command and STATUS[0] clearing, variant 1 after it.
    task test_enable_in_frame();
      int lengths [2] = '{1200, 1518};
      init_dut(48'h0000_0E0A_0000_0000);

      for (int variant = 0; variant < 2; variant++) begin
        tx_frame ahead;
        tx_frame open_frame;
        tx_frame younger [4];
        tx_frame after_a;
        tx_frame after_b;
        string tag;
        real t;
        real command_ns;
        bit [31:0] late_before;
        int errors_before;
        tag = $sformatf("port 0 enabled inside a frame of %0d bytes", lengths[variant]);
        errors_before = error_count;
        configure(8'hFE, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));
        checkpoint({tag, ", before"}, 100);
        late_before = snap_feed[0][2];

        // Port 0 disabled: a short frame dropped as disabled, then the long one
        t = $realtime + 80.0;
        ahead = send_number(0, next_number[0], 64, t - 60.0);
        next_number[0]++;
        open_frame = send_number(0, next_number[0], lengths[variant], t);
        next_number[0]++;
        for (int i = 0; i < 4; i++) begin
          younger[i] = send_number(1, next_number[1], 64, t + 31.0 + 45.0 * real'(i));
          next_number[1]++;
        end
        foreach (younger[i])
          wait_output(younger[i], 2000.0);

        // Enable while the frame is still in reception
        if (open_frame.id < 0 || open_frame.eop_ns >= 0.0)
          fail($sformatf("%s: the frame was not in reception when port 1's frames had left", tag));
        command_ns = $realtime;
        shadow_ports = 8'hFF;
        apb_write(REG_PORT_ENABLE, 32'h0000_00FF);
        apply_core();
        note($sformatf("%s: enable written at %0.1f ns, STATUS[0] clear at %0.1f ns, EOP at %0.1f ns", tag,
                       command_ns, $realtime, open_frame.eop_ns));
        if (variant == 0 && !(open_frame.eop_ns >= 0.0 && open_frame.eop_ns < $realtime))
          fail($sformatf("%s: the EOP did not fall between the command and STATUS[0] clearing", tag));
        if (variant == 1 && open_frame.eop_ns >= 0.0)
          fail($sformatf("%s: the EOP came before STATUS[0] cleared", tag));
        if (open_frame.id >= 0)
          u_model.state.set_late(open_frame.id);

        // The next frame of port 0 is younger than the grants and ends the late test
        quiesce(100);
        after_a = send_number(0, next_number[0], 64, $realtime + 20.0);
        after_b = send_number(4, next_number[0], 64, $realtime + 22.0);
        next_number[0]++;
        checkpoint(tag, 300);

        if (open_frame.id >= 0 && u_model.state.seen_of(open_frame.id) != 0)
          fail($sformatf("%s: its ts %h left the egress after port 1's ts %h", tag, open_frame.ts, younger[3].ts));
        if (snap_feed[0][2] - late_before != 1)
          fail($sformatf("%s: feed 0 counted %0d late drops, expected 1", tag, snap_feed[0][2] - late_before));
        foreach (younger[i])
          expect_seen(younger[i], $sformatf("%s: port 1 frame %0d", tag, i));
        expect_seen(after_a, $sformatf("%s: next frame of port 0", tag));
        case_done(tag, errors_before);
      end
    endtask

    // True when STATUS[3] clears within limit_ns
    task counter_read_done(real limit_ns, output bit done);
      bit [31:0] status;
      real deadline;
      deadline = $realtime + limit_ns;
      done = 1'b0;
      while (!done && $realtime < deadline) begin
        apb_read(REG_STATUS, status);
        done = !status[3];
      end
    endtask

    // A read of port 4 in rx reset withdrawn by presetn, then reads of port 0 while port 4 stays in
    // reset: first with port 4's PCS clock running, then with it stopped
    task test_counter_withdraw();
      bit [31:0] value;
      bit [31:0] status;
      bit done;
      real t;
      tx_frame frame;
      init_dut(48'h0000_0C57_0000_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));

      for (int stopped = 0; stopped < 2; stopped++) begin
        string tag;
        int errors_before;
        tag = stopped ? "read withdrawn from port 4 in rx reset with its clock stopped" :
                        "read withdrawn from port 4 in rx reset with its clock running";
        errors_before = error_count;

        // Five good frames on port 0, counted from its last rx reset
        if (stopped)
          rx_reset_now(0, 24.0);
        t = $realtime + 20.0;
        for (int i = 0; i < 5; i++) begin
          frame = send_number(0, next_number[0], 64, t + real'(i) * wire_ns(0, 64));
          next_number[0]++;
        end
        quiesce(100);

        // Port 4 down, then its read withdrawn
        if (stopped) begin
          rx_clock_stop[4] = 1'b1;
          #20.0;
        end
        rx_hold(4, 1'b1);
        #50.0;
        apb_write(REG_STAT_SEL, 32'h0000_0040);
        #200.0;
        apb_read(REG_STATUS, status);
        if (!status[3])
          fail($sformatf("%s: the read of port 4 finished while it was in reset", tag));
        presetn_pulse();
        apb_expect(REG_STATUS, 32'h0, {tag, ": STATUS after presetn"});
        apb_expect(REG_STAT_VALUE, 32'h0, {tag, ": STAT_VALUE after presetn"});

        // Port 0 while port 4 stays in reset
        apb_write(REG_STAT_SEL, 32'h0000_0000);
        counter_read_done(2000.0, done);
        if (!done) begin
          apb_read(REG_STATUS, status);
          fail($sformatf("%s: the read of port 0 frames_ok did not finish in 2 us, STATUS %h", tag, status));
        end else begin
          apb_expect(REG_STAT_VALUE, 32'd5, {tag, ": port 0 frames_ok"});
          read_stat(0, 1, value);
          if (value != 32'd300)
            fail($sformatf("%s: port 0 bytes_ok is %0d, expected 300", tag, value));
        end

        // Port 4 back, with its counters at zero
        if (stopped) begin
          rx_clock_stop[4] = 1'b0;
          #20.0;
        end
        rx_hold(4, 1'b0);
        if (!done)
          wait_status_clear(32'h8, "read of port 0 once port 4 left reset");
        #300.0;
        read_stat(4, 0, value);
        if (value != 0)
          fail($sformatf("%s: port 4 frames_ok is %0d after its reset", tag, value));
        case_done(tag, errors_before);
      end
      checkpoint("counter reads withdrawn from a port in rx reset", 300, 8'h11, 16'h0003);
    endtask

    // rx reset of port 0 in mid-traffic with the egress held: entries 0x60 to 0x3F hold six
    // committed 256-byte frames, the third of them from entry 0x00, and rx0_rst_n falls 0.15 ns
    // before the rx edge that registers the write of half 1 of entry 0x45, inside the seventh
    // frame. Every committed frame must leave with its own bytes. With tb/reset_skew.sv compiled
    // in and +reset_skew_ps=500, the writer's flops take the reset an edge after its write address.
    task test_rx_reset_split();
      tx_frame frame;
      tx_frame held [6];
      tx_frame open_frame;
      tx_frame probe;
      real t;
      real driven;
      real fall;
      int skew_ps;
      int errors_before;
      init_dut(48'h0000_05E1_0000_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));
      errors_before = error_count;
      if ($value$plusargs("reset_skew_ps=%d", skew_ps))
        note($sformatf("reset skew of %0d ps inside the frame writer", skew_ps));

      // Entries 0x00 to 0x5F written and freed
      t = $realtime + 20.0;
      for (int i = 0; i < 6; i++) begin
        frame = send_number(0, next_number[0], 256, t);
        next_number[0]++;
      end
      quiesce(100);

      // Egress held, six frames popped and waiting, the seventh open
      ready_mode = READY_OFF;
      t = $realtime + 20.0;
      for (int i = 0; i < 6; i++) begin
        held[i] = send_number(0, next_number[0], 256, t);
        next_number[0]++;
      end
      open_frame = send_number(0, next_number[0], 256, t + 6.0 * wire_ns(0, 256) + 200.0);
      next_number[0]++;

      // Word 23's half is registered at the fourth rx edge after the pins take the word
      driven = -1.0;
      while (driven < 0.0 && open_frame.eop_ns < 0.0) begin
        @(negedge rx_fast_clk[0]);
        #0.01;
        if (tx_current[0] == open_frame && tx_word[0] == 24)
          driven = $realtime - 0.01;
      end
      if (driven < 0.0) begin
        fail("the seventh frame ended before its word 23 was seen");
        return;
      end
      fall = driven + 4.5 * FAST_PERIOD - 0.15;
      rx_fall_ns[0] = fall;
      #(fall - $realtime);
      rx_reset_length[0] = 24.0;
      rx_release_at[0] = $realtime + 24.0;
      on_rx_reset(0);

      // The committed frames leave once the egress runs again
      while (!(rx_release_time[0] > fall))
        #5.0;
      #300.0;
      ready_mode = READY_ON;
      quiesce(300);
      foreach (held[i])
        expect_seen(held[i], $sformatf("committed frame %0d across a split rx reset", i));
      if (open_frame.id >= 0 && u_model.state.seen_of(open_frame.id) != 0)
        fail("the frame open at the rx reset left the egress");

      // Port 0 runs again
      t = $realtime + 20.0;
      probe = send_number(0, next_number[0], 256, t);
      frame = send_number(4, next_number[0], 256, t + 2.0);
      next_number[0]++;
      checkpoint("split rx reset with committed frames waiting", 300, 8'h11, 16'h0003);
      expect_seen(probe, "frame of port 0 after a split rx reset");
      case_done("rx reset split across the frame writer's flops", errors_before);
    endtask

    // An rx reset of port 2 that the top first sees around the cycle in which it pops the port's
    // committed head, while a younger frame of port 7 (feed 3) waits for that head's bound. The
    // head may leave or be flushed, but if it leaves it must leave first. The reset's start is swept
    // from the head's EOP in steps of 0.37 ns, so that over 64 steps it meets every phase of the
    // pop and of the core_clk synchronizer.
    task test_reset_at_pop();
      int errors_before;
      int head_seen;
      init_dut(48'h0000_0F0A_0000_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));
      errors_before = error_count;
      head_seen = 0;
      for (int k = 0; k < 64; k++) begin
        tx_frame head;
        tx_frame younger;
        real t;
        t = $realtime + 20.0;
        head = send_number(2, next_number[2], 256, t);
        next_number[2]++;
        younger = send_number(7, next_number[3], 64, t + 6.0);
        next_number[3]++;
        while (head.eop_ns < 0.0)
          #0.5;
        #(0.37 * real'(k));
        rx_reset_now(2, 24.0);
        mark_port(2, $realtime - 300.0, $realtime + 100.0, FATE_RESET);
        quiesce(150);
        expect_seen(younger, $sformatf("port 7's frame at step %0d", k));
        if (head.id >= 0 && u_model.state.seen_of(head.id) != 0)
          head_seen++;
      end
      note($sformatf("rx reset at a pop: %0d of 64 heads left the egress, the others were flushed", head_seen));
      checkpoint("rx reset seen at the pop of the port's head", 300);
      case_done("rx reset seen at the pop of the port's head", errors_before);
    endtask

    // Port 2's rx clock stops at the third rx edge after rx2_rst_n rises, the edge at which its rx
    // reset releases, so no bound can arrive after the reset. The port is then active without a
    // bound and holds back port 0's long frame, which started during the reset, until MERGE_HOLD
    // leaves it out. The clock first stops 40 rx edges into the reset, 41 in the second round, so
    // that the two rounds meet the bound handshake in different phases.
    task test_bound_after_reset();
      int errors_before;
      init_dut(48'h0000_0B0D_0000_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3), 16'd300);
      errors_before = error_count;
      for (int round = 0; round < 2; round++) begin
        tx_frame frame;
        rx_hold(2, 1'b1);
        frame = send_number(0, next_number[0], 1518, $realtime + 5.0);
        next_number[0]++;
        rx_edges(2, 40 + round);
        #40.0;
        rx_hold(2, 1'b0);
        rx_edges(2, 3);
        expected_timeouts[2]++;
        wait_output(frame, 3000.0);
      end

      // Port 2 runs again and carries feed 2
      rx_clock_stop[2] = 1'b0;
      #200.0;
      void'(send_number(2, next_number[2], 64, $realtime + 10.0));
      void'(send_number(6, next_number[2], 64, $realtime + 12.0));
      next_number[2]++;
      checkpoint("rx reset ending at a stopped clock, MERGE_HOLD 300", 300);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));
      case_done("no bound from inside an rx reset", errors_before);
    endtask
