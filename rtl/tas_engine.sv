// Test-and-set engine of one feed. Every two core cycles we pop at most one descriptor head, in
// timestamp order, test its number against the feed's 256-word bitmap bank and register the
// verdict five cycles after the pop. A jump of the window only marks the words that leave it in
// a stale vector. Those words are retired when a later number touches them or in a slot with no
// bank access of its own, and their clear bits reach the gap counter a few cycles later.
module tas_engine (
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_enable,
  input  logic [15:0]      cfg_feed_id,
  input  logic [1:0]       port_active,
  input  logic [1:0]       desc_valid,
  input  logic [1:0][31:0] desc_seq,
  input  logic [1:0][15:0] desc_feed,
  input  logic [1:0][47:0] desc_ts,
  input  logic [1:0][6:0]  desc_addr,
  input  logic [1:0][10:0] desc_len,
  output logic [1:0]       desc_pop,
  input  logic [1:0]       part_bound_valid,
  input  logic [1:0][47:0] part_bound_ts,
  input  logic [1:0]       verdict_ready,
  output logic [1:0]       verdict_valid,
  output logic [1:0]       verdict_pass,
  output logic [1:0][47:0] verdict_ts,
  output logic [1:0][6:0]  verdict_addr,
  output logic [1:0][10:0] verdict_len,
  output logic [1:0]       inflight_valid,
  output logic [1:0][47:0] inflight_ts,
  output logic             fill_busy,
  output logic [31:0]      cnt_passed,
  output logic [31:0]      cnt_duplicate,
  output logic [31:0]      cnt_late,
  output logic [31:0]      cnt_gap,
  output logic [31:0]      cnt_mismatch,
  output logic [31:0]      cnt_disabled,
  input  logic [11:0]      feed_hold_fast,
  input  logic [11:0]      feed_hold_slow,
  input  logic [1:0]       port_slow,
  input  logic [1:0]       left_out,
  input  logic [1:0]       bound_changed,
  output logic [1:0]       feed_timeout,
  input  logic             granted_valid,
  input  logic [47:0]      granted_ts,
  output logic             ram_ce,
  output logic             ram_we,
  output logic [7:0]       ram_addr,
  output logic [63:0]      ram_wdata,
  input  logic [63:0]      ram_rdata
);

  // Slot phase
  // Pops are decided and the bank is read in phase 1 cycles, and the bank is written in phase 0.
  logic slot_phase;

  always_ff @(posedge clk) begin
    if (rst) slot_phase <= 1'b0;
    else slot_phase <= ~slot_phase;
  end

  // Bank fill
  logic       enable_last;
  logic       enable_rise;
  logic       fill_pending;
  logic       fill_active;
  logic [7:0] fill_addr;
  logic       fill_start;
  logic       fill_last;
  logic       pipeline_idle;

  always_ff @(posedge clk) begin
    enable_last <= cfg_enable;
  end

  assign enable_rise = cfg_enable & ~enable_last;
  assign fill_start = fill_pending & ~fill_active & pipeline_idle;
  assign fill_last = fill_active & (fill_addr == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b1;
      fill_active <= 1'b0;
      fill_addr <= 8'd0;
      fill_busy <= 1'b1;
    end else begin
      fill_pending <= enable_rise | (fill_pending & ~fill_start);
      fill_active <= fill_start | (fill_active & ~fill_last);
      if (fill_active) fill_addr <= fill_addr + 8'd1;
      fill_busy <= enable_rise | (fill_pending & ~fill_start) | fill_start | (fill_active & ~fill_last);
    end
  end

  // Pop decision
  logic       pop_allow;
  logic [1:0] pop_next;
  logic [1:0] pop_disabled_port;
  logic       pop_disabled;
  logic [1:0] order_wait;
  logic [1:0] returning;
  logic [1:0] returned;
  logic [1:0] enabling;
  logic [1:0] enabled;
  logic [1:0] enabled_last;
  logic [1:0] pop_hold;

  assign pop_allow = slot_phase & ~fill_pending & ~fill_active & ~enable_rise;

  tas_pop_select u_pop_select (
    .allow(pop_allow),
    .cfg_enable(cfg_enable),
    .port_active(port_active),
    .desc_valid(desc_valid),
    .desc_ts(desc_ts),
    .part_bound_valid(part_bound_valid),
    .part_bound_ts(part_bound_ts),
    .verdict_ready(verdict_ready),
    .left_out(pop_hold),
    .pop(pop_next),
    .order_wait(order_wait),
    .disabled(pop_disabled_port)
  );

  always_ff @(posedge clk) begin
    if (rst) desc_pop <= 2'b00;
    else desc_pop <= pop_next;
    pop_disabled <= |(pop_next & pop_disabled_port);
  end

  // Feed-order timeout
  // Port p holds the other port when that port's head waits only on p's bound, p has no head and
  // nothing in the pipeline, and p's bound stands still. Only one port of a feed can hold the other.
  // The condition is registered before the count, since desc_valid and the bound compare arrive late.
  logic [1:0]  holding;
  logic [1:0]  holding_seen;
  logic [11:0] hold_limit;
  logic [11:0] hold_count;

  assign holding[0] = order_wait[1] & ~desc_valid[0] & ~inflight_valid[0] & ~bound_changed[0];
  assign holding[1] = order_wait[0] & ~desc_valid[1] & ~inflight_valid[1] & ~bound_changed[1];
  assign hold_limit = (holding_seen[1] ? port_slow[1] : port_slow[0]) ? feed_hold_slow : feed_hold_fast;

  always_ff @(posedge clk) begin
    if (rst) begin
      holding_seen <= '0;
      hold_count <= '0;
      feed_timeout <= '0;
    end else begin
      holding_seen <= holding;
      feed_timeout <= '0;
      if (holding_seen == '0 || hold_limit == '0) begin
        hold_count <= '0;
      end else if (hold_count == hold_limit - 12'd1) begin
        hold_count <= '0;
        feed_timeout <= holding_seen;
      end else begin
        hold_count <= hold_count + 12'd1;
      end
    end
  end

  // Capture of the popped head
  // The head is taken only if it is still valid in the pop cycle, the same rule the
  // partition applies to desc_pop.
  logic        check_valid;
  logic        check_port;
  logic        check_disabled;
  logic        check_mismatch;
  logic [31:0] check_seq;
  logic [47:0] check_ts;
  logic [6:0]  check_addr;
  logic [10:0] check_len;

  always_ff @(posedge clk) begin
    if (rst) check_valid <= 1'b0;
    else check_valid <= |(desc_pop & desc_valid);
    check_port <= desc_pop[1];
    check_disabled <= pop_disabled;
    check_mismatch <= desc_feed[desc_pop[1]] != cfg_feed_id;
    check_seq <= desc_seq[desc_pop[1]];
    check_ts <= desc_ts[desc_pop[1]];
    check_addr <= desc_addr[desc_pop[1]];
    check_len <= desc_len[desc_pop[1]];
  end

  // Window state
  // Next to the highest accepted number we keep the upper 18 bits of its word index plus and
  // minus one, so the check needs only equality compares and one 8-bit compare.
  logic        started;
  logic [31:0] top_seq;
  logic [17:0] top_high_next;
  logic [17:0] top_high_last;

  // Check: position against the highest accepted number
  // Behind it, the number is late when its word is 256 or more words back: the high parts
  // differ by two or more, or by one with the slot of the number above the top's slot.
  // Ahead of it, a jump is long when it covers more than 256 words, which is the same test mirrored.
  logic        check_behind;
  logic        check_high_same;
  logic        check_high_next;
  logic        check_high_last;
  logic        check_slot_above;
  logic        check_far;
  logic        check_long;
  logic        check_same_word;
  logic        check_stale;

  assign check_behind = $signed(top_seq - check_seq) >= 0;
  assign check_high_same = check_seq[31:14] == top_seq[31:14];
  assign check_high_next = check_seq[31:14] == top_high_next;
  assign check_high_last = check_seq[31:14] == top_high_last;
  assign check_slot_above = check_seq[13:6] > top_seq[13:6];
  assign check_far = ~check_high_same & ~(check_high_last & check_slot_above);
  assign check_long = ~check_high_same & ~(check_high_next & ~check_slot_above);
  assign check_same_word = check_high_same & (check_seq[13:6] == top_seq[13:6]);

  // Late test
  // After a port was left out by a timeout or was inactive, its descriptors older than the newest
  // granted frame are dropped as late, up to its first tested one that is not older. They are
  // marked disabled from here on so that they neither touch the bank nor move the window, and
  // counted as late. A head dropped as disabled is not tested and leaves the test armed.
  logic [1:0]  late_test;
  logic        check_older;
  logic        order_late;
  logic        granted_seen;
  logic [47:0] granted_ts_seen;

  // The newest granted timestamp comes from the east end of the block two cycles after the grant,
  // and each engine keeps a copy a cycle older still. A returning port's head therefore waits
  // three cycles, so that every grant decided without the port is in the copy by its check stage.
  // An inactive port (disabled, or in rx reset) is out of the merge too, and its bound comes back
  // a cycle after port_active rises, so its first head after it becomes active waits a cycle
  // longer. While it is inactive its heads are popped at once and dropped as disabled.

  // Kept apart in synthesis, which would otherwise merge the four engines' equal copies into one
  // and send it across the die to the late test's compare.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) granted_seen <= 1'b0;
    else granted_seen <= granted_valid;
    granted_ts_seen <= granted_ts;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      returning <= '0;
      returned <= '0;
      enabling <= '0;
      enabled <= '0;
      enabled_last <= '0;
    end else begin
      returning <= left_out;
      returned <= returning;
      enabling <= ~port_active;
      enabled <= enabling;
      enabled_last <= enabled;
    end
  end

  assign pop_hold = left_out | returning | returned | (port_active & (enabling | enabled | enabled_last));

  assign check_older = granted_seen & ($signed(check_ts - granted_ts_seen) < 0);
  assign order_late = late_test[check_port] & check_older & ~check_disabled;

  logic        resolve_valid;
  logic        resolve_port;
  logic        resolve_disabled;
  logic        resolve_order_late;
  logic        resolve_mismatch;
  logic        resolve_behind;
  logic        resolve_far;
  logic        resolve_long;
  logic        resolve_same_word;
  logic        resolve_slot_above;
  logic        resolve_stale;
  logic [31:0] resolve_seq;
  logic [47:0] resolve_ts;
  logic [6:0]  resolve_addr;
  logic [10:0] resolve_len;

  always_ff @(posedge clk) begin
    if (rst) resolve_valid <= 1'b0;
    else resolve_valid <= check_valid;
    resolve_port <= check_port;
    resolve_disabled <= check_disabled | order_late;
    resolve_order_late <= order_late;
    resolve_mismatch <= check_mismatch;
    resolve_behind <= check_behind;
    resolve_far <= check_far;
    resolve_long <= check_long;
    resolve_same_word <= check_same_word;
    resolve_slot_above <= check_slot_above;
    resolve_stale <= check_stale;
    resolve_seq <= check_seq;
    resolve_ts <= check_ts;
    resolve_addr <= check_addr;
    resolve_len <= check_len;
  end

  // Resolve: class of the descriptor and the slot's bank operation
  logic       tested;
  logic       is_start;
  logic       in_window;
  logic       is_late;
  logic       is_touch;
  logic       is_jump;
  logic       op_keep;
  logic       op_single;
  logic       op_clear;
  logic       op_read;
  logic       op_write;
  logic [7:0] op_slot;
  logic       op_bypass;
  logic       cat_pass;
  logic       cat_bit_test;
  logic       candidate_valid;
  logic [7:0] candidate_slot;
  logic       last_write;
  logic [7:0] last_write_slot;

  assign tested = resolve_valid & ~resolve_disabled & ~resolve_mismatch;
  assign is_start = tested & ~started;
  assign in_window = tested & started;
  assign is_late = in_window & resolve_behind & resolve_far;
  assign is_touch = in_window & (resolve_behind ? ~resolve_far : resolve_same_word);
  assign is_jump = in_window & ~resolve_behind & ~resolve_same_word;

  // A touched stale slot is retired and keeps only the new bit. A slot whose descriptor
  // needs no bank access retires the scan's candidate instead.
  assign op_keep = is_touch & ~resolve_stale;
  assign op_single = (is_touch & resolve_stale) | is_jump;
  assign op_clear = ~slot_phase & ~is_start & ~is_touch & ~is_jump & candidate_valid & ~fill_pending & ~fill_active;
  assign op_read = op_keep | op_single | op_clear;
  assign op_write = op_read | is_start;
  assign op_slot = op_clear ? candidate_slot : resolve_seq[13:6];

  // The previous slot's write lands one cycle after this slot's read
  assign op_bypass = op_read & last_write & (op_slot == last_write_slot);

  assign cat_pass = is_start | is_jump | (is_touch & (resolve_stale | ~resolve_behind));
  assign cat_bit_test = is_touch & ~resolve_stale & resolve_behind;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        late_test[p] <= 1'b0;
      end else begin
        late_test[p] <= left_out[p] | ~port_active[p]
                      | (late_test[p] & ~(resolve_valid & (resolve_port == 1'(p)) & ~resolve_disabled));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | fill_start) begin
      started <= 1'b0;
    end else if (is_start) begin
      started <= 1'b1;
    end
    if (is_start | (in_window & ~resolve_behind)) begin
      top_seq <= resolve_seq;
      top_high_next <= resolve_seq[31:14] + 18'd1;
      top_high_last <= resolve_seq[31:14] - 18'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | fill_active) begin
      last_write <= 1'b0;
    end else if (~slot_phase) begin
      last_write <= op_write;
    end
    if (~slot_phase) last_write_slot <= op_slot;
  end

  // Stale vector
  logic [255:0] stale;
  logic [7:0]   jump_size;

  tas_stale_vector u_stale (
    .clk(clk),
    .clear_all(rst | fill_start),
    .slot_phase(slot_phase),
    .check_slot(check_seq[13:6]),
    .check_stale(check_stale),
    .candidate_valid(candidate_valid),
    .candidate_slot(candidate_slot),
    .candidate_taken(op_clear),
    .jump(is_jump),
    .jump_from(top_seq[13:6]),
    .jump_to(resolve_seq[13:6]),
    .jump_long(resolve_long),
    .jump_forward(resolve_slot_above),
    .jump_size(jump_size),
    .retire(op_single | op_clear),
    .retire_slot(op_slot),
    .stale(stale)
  );

  // Read stage
  logic        read_valid;
  logic        read_port;
  logic        read_keep;
  logic        read_single;
  logic        read_start;
  logic        read_clear;
  logic        read_bypass;
  logic [5:0]  read_bit;
  logic [7:0]  read_slot;
  logic        read_pass;
  logic        read_bit_test;
  logic        read_late;
  logic        read_mismatch;
  logic        read_disabled;
  logic [47:0] read_ts;
  logic [6:0]  read_addr;
  logic [10:0] read_len;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_keep <= 1'b0;
      read_single <= 1'b0;
      read_start <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_valid <= resolve_valid;
      read_keep <= op_keep;
      read_single <= op_single;
      read_start <= is_start;
      read_clear <= op_clear;
    end
    read_port <= resolve_port;
    read_bypass <= op_bypass;
    read_bit <= resolve_seq[5:0];
    read_slot <= op_slot;
    read_pass <= cat_pass;
    read_bit_test <= cat_bit_test;
    read_late <= is_late | resolve_order_late;
    read_mismatch <= resolve_valid & ~resolve_disabled & resolve_mismatch;
    read_disabled <= resolve_disabled & ~resolve_order_late;
    read_ts <= resolve_ts;
    read_addr <= resolve_addr;
    read_len <= resolve_len;
  end

  // Test stage
  logic        test_valid;
  logic        test_port;
  logic        test_keep;
  logic        test_single;
  logic        test_start;
  logic        test_clear;
  logic        test_bypass;
  logic [5:0]  test_bit;
  logic [7:0]  test_slot;
  logic        test_pass;
  logic        test_bit_test;
  logic        test_late;
  logic        test_mismatch;
  logic        test_disabled;
  logic [47:0] test_ts;
  logic [6:0]  test_addr;
  logic [10:0] test_len;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
      test_keep <= 1'b0;
      test_single <= 1'b0;
      test_start <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_valid <= read_valid;
      test_keep <= read_keep;
      test_single <= read_single;
      test_start <= read_start;
      test_clear <= read_clear;
    end
    test_port <= read_port;
    test_bypass <= read_bypass;
    test_bit <= read_bit;
    test_slot <= read_slot;
    test_pass <= read_pass;
    test_bit_test <= read_bit_test;
    test_late <= read_late;
    test_mismatch <= read_mismatch;
    test_disabled <= read_disabled;
    test_ts <= read_ts;
    test_addr <= read_addr;
    test_len <= read_len;
  end

  // Test and set
  // This is the one-cycle loop: macro read data, or the word still waiting to be written,
  // through the bit update into the write register.
  logic [63:0] old_word;
  logic [63:0] bit_mask;
  logic [63:0] start_mask;
  logic [63:0] new_word;
  logic        test_access;
  logic        duplicate;

  assign old_word = test_bypass ? ram_wdata : ram_rdata;
  assign bit_mask = 64'd1 << test_bit;
  assign start_mask = ~(64'hffff_ffff_ffff_fffe << test_bit);
  assign new_word = (old_word & {64{test_keep}})
                  | (bit_mask & {64{test_keep | test_single}})
                  | (start_mask & {64{test_start}});
  assign test_access = test_keep | test_single | test_start | test_clear;
  assign duplicate = test_bit_test & |(old_word & bit_mask);

  always_ff @(posedge clk) begin
    if (fill_active) ram_wdata <= '1;
    else if (test_access) ram_wdata <= new_word;
  end

  // Write of the tested word two cycles later
  logic       write_pending;
  logic [7:0] write_slot;

  always_ff @(posedge clk) begin
    if (rst) write_pending <= 1'b0;
    else if (~slot_phase) write_pending <= test_access;
    if (~slot_phase) write_slot <= test_slot;
  end

  // Bank port
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 8'd0;
    end else if (fill_active) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      ram_addr <= fill_addr;
    end else if (~slot_phase) begin
      ram_ce <= op_read;
      ram_we <= 1'b0;
      if (op_read) ram_addr <= op_slot;
    end else begin
      ram_ce <= write_pending;
      ram_we <= write_pending;
      if (write_pending) ram_addr <= write_slot;
    end
  end

  assign pipeline_idle = ~|desc_pop & ~check_valid & ~resolve_valid & ~read_valid & ~test_valid
                       & ~(read_keep | read_single | read_start | read_clear) & ~test_access & ~write_pending;

  // Gap statistic
  tas_gap_counter u_gap (
    .clk(clk),
    .rst(rst),
    .stale(stale),
    .jump_valid(is_jump),
    .jump_size(jump_size),
    .long_valid(is_jump & resolve_long),
    .long_to_word(resolve_seq[31:6]),
    .long_from_word(top_seq[31:6]),
    .retire_valid(test_single | test_clear),
    .retire_word(old_word),
    .count(cnt_gap)
  );

  // Verdict
  logic        verdict_any;
  logic        verdict_passed;
  logic        verdict_duplicate;
  logic        verdict_late;
  logic        verdict_mismatch;
  logic        verdict_disabled;
  logic [47:0] verdict_ts_out;
  logic [6:0]  verdict_addr_out;
  logic [10:0] verdict_len_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 2'b00;
      verdict_any <= 1'b0;
      verdict_passed <= 1'b0;
    end else begin
      verdict_valid <= {test_valid & test_port, test_valid & ~test_port};
      verdict_any <= test_valid;
      verdict_passed <= test_pass | (test_bit_test & ~duplicate);
    end
    verdict_duplicate <= duplicate;
    verdict_late <= test_late;
    verdict_mismatch <= test_mismatch;
    verdict_disabled <= test_disabled;
    verdict_ts_out <= test_ts;
    verdict_addr_out <= test_addr;
    verdict_len_out <= test_len;
  end

  assign verdict_pass = {2{verdict_passed}};
  assign verdict_ts = {2{verdict_ts_out}};
  assign verdict_addr = {2{verdict_addr_out}};
  assign verdict_len = {2{verdict_len_out}};

  // Counters
  tas_event_counter u_passed (
    .clk(clk),
    .rst(rst),
    .increment(verdict_any & verdict_passed),
    .count(cnt_passed)
  );

  tas_event_counter u_duplicate (
    .clk(clk),
    .rst(rst),
    .increment(verdict_any & verdict_duplicate),
    .count(cnt_duplicate)
  );

  tas_event_counter u_late (
    .clk(clk),
    .rst(rst),
    .increment(verdict_any & verdict_late),
    .count(cnt_late)
  );

  tas_event_counter u_mismatch (
    .clk(clk),
    .rst(rst),
    .increment(verdict_any & verdict_mismatch),
    .count(cnt_mismatch)
  );

  tas_event_counter u_disabled (
    .clk(clk),
    .rst(rst),
    .increment(verdict_any & verdict_disabled),
    .count(cnt_disabled)
  );

  // Oldest descriptor of each port between the pop and its verdict
  // Computed one cycle ahead. Descriptors sit two stages apart, so a phase 0 cycle only has
  // the test, resolve and pop stages to look at and a phase 1 cycle the read and check stages.
  logic        older_valid;
  logic        older_port;
  logic [47:0] older_ts;
  logic        newer_valid;
  logic        newer_port;
  logic [47:0] newer_ts;

  assign older_valid = slot_phase ? read_valid : test_valid;
  assign older_port = slot_phase ? read_port : test_port;
  assign older_ts = slot_phase ? read_ts : test_ts;
  assign newer_valid = slot_phase ? check_valid : resolve_valid;
  assign newer_port = slot_phase ? check_port : resolve_port;
  assign newer_ts = slot_phase ? check_ts : resolve_ts;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        inflight_valid[p] <= 1'b0;
      end else begin
        inflight_valid[p] <= (older_valid & (older_port == 1'(p)))
                           | (newer_valid & (newer_port == 1'(p)))
                           | (desc_pop[p] & desc_valid[p]);
      end
      if (older_valid & (older_port == 1'(p))) inflight_ts[p] <= older_ts;
      else if (newer_valid & (newer_port == 1'(p))) inflight_ts[p] <= newer_ts;
      else inflight_ts[p] <= desc_ts[p];
    end
  end

  // Latency checks
  // The checks start after a first reset, because the state before it is arbitrary and the
  // registered reset reaches the engine only at the second clock edge.
  logic checked = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) checked <= 1'b1;
  end

  // A descriptor popped outside a reset has its verdict, with its own timestamp, address and
  // length, one to seven cycles later unless a core reset comes first.
  property verdict_within_seven(logic popped, logic [65:0] tag, logic valid, logic [65:0] verdict);
    @(posedge clk) disable iff (rst || !checked)
      $past(popped, 7) && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3) && !$past(rst, 4) && !$past(rst, 5)
        && !$past(rst, 6)
      |-> (valid && verdict == $past(tag, 7)) || ($past(valid, 1) && $past(verdict, 1) == $past(tag, 7))
        || ($past(valid, 2) && $past(verdict, 2) == $past(tag, 7)) || ($past(valid, 3) && $past(verdict, 3) == $past(tag, 7))
        || ($past(valid, 4) && $past(verdict, 4) == $past(tag, 7)) || ($past(valid, 5) && $past(verdict, 5) == $past(tag, 7))
        || ($past(valid, 6) && $past(verdict, 6) == $past(tag, 7));
  endproperty

  // Every verdict belongs to a descriptor popped one to seven cycles earlier
  property verdict_popped(logic popped, logic [65:0] tag, logic valid, logic [65:0] verdict);
    @(posedge clk) disable iff (rst || !checked)
      valid
      |-> ($past(popped, 1) && $past(tag, 1) == verdict) || ($past(popped, 2) && $past(tag, 2) == verdict)
        || ($past(popped, 3) && $past(tag, 3) == verdict) || ($past(popped, 4) && $past(tag, 4) == verdict)
        || ($past(popped, 5) && $past(tag, 5) == verdict) || ($past(popped, 6) && $past(tag, 6) == verdict)
        || ($past(popped, 7) && $past(tag, 7) == verdict);
  endproperty

  for (genvar p = 0; p < 2; p++) begin : g_verdict_check
    a_verdict_latency: assert property (verdict_within_seven(desc_pop[p] & desc_valid[p] & ~rst,
      {desc_ts[p], desc_addr[p], desc_len[p]}, verdict_valid[p], {verdict_ts[p], verdict_addr[p], verdict_len[p]}))
    else $error("port %0d descriptor ts %0d popped seven cycles ago has no verdict", p, $past(desc_ts[p], 7));

    a_verdict_popped: assert property (verdict_popped(desc_pop[p] & desc_valid[p] & ~rst,
      {desc_ts[p], desc_addr[p], desc_len[p]}, verdict_valid[p], {verdict_ts[p], verdict_addr[p], verdict_len[p]}))
    else $error("port %0d verdict ts %0d matches no descriptor popped in the last seven cycles", p, verdict_ts[p]);
  end

  // A word's test and set reaches ram_wdata in one cycle. The next slot that reads the same word
  // must see that set word through the bypass, and the slot after next from the macro.
  a_set_one_cycle: assert property (@(posedge clk) disable iff (rst || !checked)
    $past(test_access) && !$past(rst) |-> ram_wdata == $past(new_word))
  else $error("ram_wdata %h one cycle after the test of word %0d, the set word is %h", ram_wdata, $past(test_slot),
              $past(new_word));

  a_word_forwarded: assert property (@(posedge clk) disable iff (rst || !checked)
    (test_keep | test_single | test_clear) && $past(test_access, 2) && $past(test_slot, 2) == test_slot
    |-> old_word == $past(new_word, 2))
  else $error("word %0d tested as %h, the previous slot set it to %h", test_slot, old_word, $past(new_word, 2));

  a_word_written: assert property (@(posedge clk) disable iff (rst || !checked)
    (test_keep | test_single | test_clear) && !($past(test_access, 2) && $past(test_slot, 2) == test_slot)
      && $past(test_access, 4) && $past(test_slot, 4) == test_slot
    |-> old_word == $past(new_word, 4))
  else $error("word %0d read as %h, the slot before last set it to %h", test_slot, old_word, $past(new_word, 4));

endmodule
