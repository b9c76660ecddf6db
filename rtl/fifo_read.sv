// Read side of one port's frame FIFO: verdict queue, merge key, entry reads and pointer release.
// Verdicts queue in pop order. A dropped head leaves at once and a passed head waits for a grant
// from the merge, so the FIFO is released strictly in frame order. The release pointer trails the
// oldest granted frame that is still being read and is published in Gray code one entry per cycle.
module fifo_read #(
  parameter int VERDICT_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_active,
  input  logic [15:0] merge_hold,

  input  logic        verdict_valid,
  input  logic        verdict_pass,
  input  logic [47:0] verdict_ts,
  input  logic [10:0] verdict_len,
  output logic        verdict_ready,

  input  logic        inflight_valid,
  input  logic [47:0] inflight_ts,
  input  logic        desc_valid,
  input  logic [47:0] desc_ts,
  input  logic        bound_valid,
  input  logic [47:0] bound_ts,

  output logic        key_valid,
  output logic        key_unbounded,
  output logic        key_eligible,
  output logic        key_epoch,
  output logic [47:0] key_ts,
  output logic [6:0]  key_addr,
  output logic [10:0] key_len,
  input  logic        grant,
  input  logic        blocker,

  input  logic        read_valid,
  input  logic [6:0]  read_addr,
  input  logic        read_last,
  output logic        fifo_ren,
  output logic [6:0]  fifo_raddr,
  output logic [7:0]  fifo_rptr_gray,

  output logic [31:0] merge_timeouts,

  input  logic        feed_timeout,
  output logic        left_out,
  output logic        bound_moved,
  output logic [15:0] feed_timeouts
);

  localparam int COUNT_WIDTH = $clog2(VERDICT_DEPTH + 1);
  localparam int STORE_DEPTH = VERDICT_DEPTH - 2;
  localparam int STORE_WIDTH = $clog2(STORE_DEPTH);

  // Verdicts the test-and-set pipeline can still deliver after verdict_ready falls: one pop
  // every two cycles over its five-cycle latency, plus the pop decided in the current cycle.
  localparam int VERDICT_SLACK = 4;

  // Verdict queue: head, second entry, then the register file in arrival order
  logic                           head_pass;
  logic [47:0]                    head_ts;
  logic [10:0]                    head_len;
  logic                           second_pass;
  logic [47:0]                    second_ts;
  logic [10:0]                    second_len;
  logic                           head_pass_next;
  logic [47:0]                    head_ts_next;
  logic [10:0]                    head_len_next;
  logic [COUNT_WIDTH-1:0]         queue_count;
  logic [COUNT_WIDTH-1:0]         count_next;
  logic [COUNT_WIDTH-1:0]         count_kept;
  logic                           push_head;
  logic                           push_second;
  logic                           push_stored;
  logic                           second_from_store;
  logic [STORE_WIDTH-1:0]         store_write;
  logic [STORE_WIDTH-1:0]         store_read;
  logic [59:0]                    store_data;
  logic                           drop_head;
  logic                           pop;
  logic [6:0]                     head_entries;

  // Merge key
  logic                           bound_present;
  logic                           bound_unbounded;
  logic                           bound_eligible;
  logic [47:0]                    bound_value;
  logic                           raw_valid;
  logic                           raw_unbounded;
  logic                           raw_eligible;
  logic [47:0]                    raw_ts;
  logic                           epoch;

  // Hold timeout
  logic                           last_valid;
  logic                           last_unbounded;
  logic [47:0]                    last_ts;
  logic                           bound_changed;
  logic                           timed_out;
  logic                           timeout_event;
  logic                           feed_event;
  logic [15:0]                    hold_count;

  // Release
  logic [7:0]                     decided_end;
  logic [7:0]                     release_target;
  logic [7:0]                     release_ptr;
  logic [7:0]                     release_ptr_next;
  logic [3:0]                     pending_frames;
  logic                           frame_done;
  logic [6:0]                     done_distance;
  logic [7:0]                     done_end;

  // Queue update
  // A passed head leaves only on a grant, a dropped head leaves in the cycle after it arrives.
  assign drop_head = (queue_count != '0) & ~head_pass;
  assign pop = grant | drop_head;
  assign count_kept = queue_count - COUNT_WIDTH'(pop);
  assign count_next = count_kept + COUNT_WIDTH'(verdict_valid);
  assign push_head = verdict_valid & (count_kept == COUNT_WIDTH'(0));
  assign push_second = verdict_valid & (count_kept == COUNT_WIDTH'(1));
  assign push_stored = verdict_valid & (count_kept >= COUNT_WIDTH'(2));
  assign second_from_store = pop & (queue_count >= COUNT_WIDTH'(3));

  always_comb begin
    if (push_head) begin
      head_pass_next = verdict_pass;
      head_ts_next = verdict_ts;
      head_len_next = verdict_len;
    end else if (pop) begin
      head_pass_next = second_pass;
      head_ts_next = second_ts;
      head_len_next = second_len;
    end else begin
      head_pass_next = head_pass;
      head_ts_next = head_ts;
      head_len_next = head_len;
    end
  end

  register_file #(
    .WIDTH(60),
    .DEPTH(STORE_DEPTH)
  ) u_store (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(push_stored),
    .write_addr(store_write),
    .write_data({verdict_pass, verdict_ts, verdict_len}),
    .read_addr(store_read),
    .read_data(store_data)
  );

  always_ff @(posedge clk) begin
    head_pass <= head_pass_next;
    head_ts <= head_ts_next;
    head_len <= head_len_next;
    if (push_second) begin
      second_pass <= verdict_pass;
      second_ts <= verdict_ts;
      second_len <= verdict_len;
    end else if (second_from_store) begin
      {second_pass, second_ts, second_len} <= store_data;
    end
    if (rst) begin
      queue_count <= '0;
      store_write <= '0;
      store_read <= '0;
    end else begin
      queue_count <= count_next;
      if (push_stored) begin
        store_write <= store_write == STORE_WIDTH'(STORE_DEPTH - 1) ? '0 : store_write + 1'b1;
      end
      if (second_from_store) begin
        store_read <= store_read == STORE_WIDTH'(STORE_DEPTH - 1) ? '0 : store_read + 1'b1;
      end
    end
  end

  assign verdict_ready = queue_count <= COUNT_WIDTH'(VERDICT_DEPTH - VERDICT_SLACK);

  // Port bound
  // Oldest first: queue head, test-and-set pipeline, descriptor head, partition bound. An
  // inactive port still bounds with the frames it has committed and with its descriptor head: a
  // head popped in the cycle in which the port becomes inactive is in the pipeline only from the
  // next cycle, so without it the port would have no bound for that cycle.
  always_comb begin
    bound_present = 1'b1;
    bound_unbounded = 1'b0;
    bound_eligible = 1'b0;
    bound_value = '0;
    if (count_next != '0) begin
      bound_eligible = head_pass_next;
      bound_value = head_ts_next;
    end else if (inflight_valid) begin
      bound_value = inflight_ts;
    end else if (desc_valid) begin
      bound_value = desc_ts;
    end else if (!port_active) begin
      bound_present = 1'b0;
    end else if (bound_valid) begin
      bound_value = bound_ts;
    end else begin
      bound_unbounded = 1'b1;
    end
  end

  assign head_entries = 7'((head_len + 11'd15) >> 4);

  always_ff @(posedge clk) begin
    raw_ts <= bound_value;
    if (rst) begin
      raw_valid <= 1'b0;
      raw_unbounded <= 1'b0;
      raw_eligible <= 1'b0;
      epoch <= 1'b0;
      decided_end <= '0;
    end else begin
      raw_valid <= bound_present;
      raw_unbounded <= bound_unbounded;
      raw_eligible <= bound_eligible;
      epoch <= epoch ^ grant;
      decided_end <= pop ? decided_end + {1'b0, head_entries} : decided_end;
    end
  end

  // Frames are contiguous in the FIFO, so the head starts where the last decided frame ended.
  assign key_valid = raw_valid & ~timed_out;
  assign key_unbounded = raw_unbounded;
  assign key_eligible = raw_eligible;
  assign key_epoch = epoch;
  assign key_ts = raw_ts;
  assign key_addr = decided_end[6:0];
  assign key_len = head_len;

  // Hold timeout
  // The change is taken from the registered bound one cycle late, which keeps the grant out of
  // this compare. A port with a passed head is never timed out, and a descriptor head brings a
  // port back even when it carries the stale bound's timestamp. The feed's timeout leaves the
  // port out through the same flag.
  always_ff @(posedge clk) begin
    last_ts <= raw_ts;
    if (rst) begin
      last_valid <= 1'b0;
      last_unbounded <= 1'b0;
    end else begin
      last_valid <= raw_valid;
      last_unbounded <= raw_unbounded;
    end
  end

  assign bound_changed = (raw_valid != last_valid) | (raw_unbounded != last_unbounded) | (raw_ts != last_ts);

  // The next state is formed apart from the reset and kept as nets in synthesis, so that the
  // core reset, which reaches every reader late, meets only the last gate before each register.
  (* keep *) logic        timed_out_next;
  (* keep *) logic [15:0] hold_count_next;
  (* keep *) logic        timeout_event_next;
  (* keep *) logic        feed_event_next;

  always_comb begin
    timed_out_next = timed_out;
    hold_count_next = hold_count;
    timeout_event_next = 1'b0;
    feed_event_next = 1'b0;
    if (bound_changed || raw_eligible || desc_valid) begin
      timed_out_next = 1'b0;
      hold_count_next = '0;
    end else if (feed_timeout && !timed_out) begin
      timed_out_next = 1'b1;
      hold_count_next = '0;
      feed_event_next = 1'b1;
    end else if (!blocker || timed_out || merge_hold == '0) begin
      hold_count_next = '0;
    end else if (hold_count == merge_hold - 16'd1) begin
      timed_out_next = 1'b1;
      hold_count_next = '0;
      timeout_event_next = 1'b1;
    end else begin
      hold_count_next = hold_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timed_out <= 1'b0;
      hold_count <= '0;
      timeout_event <= 1'b0;
      feed_event <= 1'b0;
    end else begin
      timed_out <= timed_out_next;
      hold_count <= hold_count_next;
      timeout_event <= timeout_event_next;
      feed_event <= feed_event_next;
    end
  end

  // The count follows the timeout by a cycle, which keeps the 48-bit compare off its adder.
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_timeouts <= '0;
    end else if (timeout_event) begin
      merge_timeouts <= merge_timeouts + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_timeouts <= '0;
    end else if (feed_event) begin
      feed_timeouts <= feed_timeouts + 16'd1;
    end
  end

  assign left_out = timed_out;
  assign bound_moved = bound_changed;

  // Entry reads
  assign fifo_ren = read_valid;
  assign fifo_raddr = read_addr;
  assign frame_done = read_valid & read_last;

  // The published Gray pointer never jumps: one entry a cycle at most, outside the core reset.
  // The check starts after a first reset, because the state before it is arbitrary.
  logic rptr_checked = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) rptr_checked <= 1'b1;
  end

  a_rptr_step: assert property (@(posedge clk) disable iff (rst || !rptr_checked)
    $past(rst) || $countones(fifo_rptr_gray ^ $past(fifo_rptr_gray)) <= 1)
  else $error("frame FIFO read pointer changed %0d bits", $countones(fifo_rptr_gray ^ $past(fifo_rptr_gray)));

  // Release pointer
  // With no granted frame outstanding, everything decided is released. Otherwise the target
  // moves to the end of each granted frame as its last entry is read. The frame ends between 4
  // and 128 entries past the target, so a 7-bit distance of zero means 128.
  assign done_distance = read_addr + 7'd1 - release_target[6:0];
  assign done_end = release_target + {done_distance == 7'd0, done_distance};
  assign release_ptr_next = release_ptr + 8'(release_ptr != release_target);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_frames <= '0;
      release_target <= '0;
      release_ptr <= '0;
      fifo_rptr_gray <= '0;
    end else begin
      pending_frames <= pending_frames + 4'(grant) - 4'(frame_done);
      if (pending_frames == '0) begin
        release_target <= decided_end;
      end else if (frame_done) begin
        release_target <= done_end;
      end
      release_ptr <= release_ptr_next;
      fifo_rptr_gray <= release_ptr_next ^ (release_ptr_next >> 1);
    end
  end

endmodule
