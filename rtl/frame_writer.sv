// Frame FIFO writer and drop decision.
// Pairs of words become 64-bit halves, written half 0 then half 1 of each 16-byte entry, and a
// frame always starts on an entry boundary. Each entry is checked against the synchronized read
// pointer before its first half is written. At the EOP word the first drop reason in priority
// order is chosen, and a frame without one is committed: its descriptor is written and the next
// frame starts after its last entry. A dropped frame simply leaves the start pointer where it was.
// After an rx reset the writer is held, ignoring frames, until the core side has flushed the
// descriptors and the read pointer has reached the restart entry that the core side gives.
module frame_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_rst_seen,
  input  logic        flush_done,
  input  logic [7:0]  restart_entry,
  input  logic [7:0]  fifo_rptr_gray,
  input  logic        word_valid,
  input  logic        word_sop,
  input  logic        word_eop,
  input  logic        word_abort,
  input  logic [8:0]  word_index,
  input  logic [31:0] word_data,
  input  logic [47:0] word_ts,
  input  logic        frame_err,
  input  logic        frame_runt,
  input  logic        frame_oversize,
  input  logic        frame_unsequenced,
  input  logic [10:0] frame_len,
  input  logic [31:0] frame_seq,
  input  logic [15:0] frame_feed,
  input  logic        fcs_good,
  input  logic        desc_full,
  output logic [1:0]  fifo_wen,
  output logic [6:0]  fifo_waddr,
  output logic [63:0] fifo_wdata,
  output logic        desc_write,
  output logic [31:0] desc_seq,
  output logic [15:0] desc_feed,
  output logic [47:0] desc_ts,
  output logic [6:0]  desc_addr,
  output logic [10:0] desc_len,
  output logic        count_ok,
  output logic [7:0]  count_drop,
  output logic        count_abort,
  output logic        frame_pending,
  output logic [47:0] frame_ts
);

  // Read pointer of the frame FIFO
  logic [7:0] rptr_gray_sync;
  logic [7:0] rptr_decoded;
  logic [7:0] rptr;

  bit_sync #(.WIDTH(8)) u_rptr_sync (
    .clk(clk),
    .rst(rst),
    .d(fifo_rptr_gray),
    .q(rptr_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rptr_decoded[i] = ^(rptr_gray_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) rptr <= 8'd0;
    else rptr <= rptr_decoded;
  end

  // Hold after an rx reset
  logic flush_seen;
  logic hold;
  logic hold_exit;
  logic ready;

  bit_sync u_flush_sync (
    .clk(clk),
    .rst(rst),
    .d(flush_done),
    .q(flush_seen)
  );

  assign hold_exit = hold & flush_seen & (rptr == restart_entry);
  assign ready = ~hold & ~core_rst_seen & flush_seen;

  always_ff @(posedge clk) begin
    if (rst) hold <= 1'b1;
    else if (hold_exit) hold <= 1'b0;
  end

  // Frame state
  logic       open;
  logic       ignore;
  logic       not_ready;
  logic       full;
  logic [7:0] entry;
  logic [7:0] frame_start;

  logic       start;
  logic       cur_ignore;
  logic       cur_not_ready;
  logic       cur_full;
  logic [7:0] cur_entry;
  logic       entry_used;
  logic       writable;
  logic       space_check;
  logic       space_fail;
  logic       write_half;

  assign start = word_valid & word_sop;
  assign cur_ignore = start ? hold : ignore;
  assign cur_not_ready = (start ? ~ready : not_ready) | core_rst_seen;
  assign cur_entry = start ? frame_start : entry;

  // Entry space, checked on the first word of each entry that holds stored bytes
  // An EOP word at an even index holds FCS bytes only, so its half is neither checked nor
  // written. The entry is in use by the frame FIFO when 128 or more entries lie between it and
  // the read pointer.
  assign entry_used = 8'(cur_entry - rptr) >= 8'd128;
  assign writable = ~cur_ignore & ~cur_not_ready & (word_index < 9'd380) & ~(~start & full);
  assign space_check = word_valid & writable & (word_index[1:0] == 2'd0) & ~word_eop;
  assign space_fail = space_check & entry_used;
  assign cur_full = (~start & full) | space_fail;
  assign write_half = word_valid & writable & word_index[0];

  always_ff @(posedge clk) begin
    if (rst) open <= 1'b0;
    else if (word_valid) open <= ~word_eop;
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      ignore <= cur_ignore;
      not_ready <= cur_not_ready;
      full <= cur_full;
      entry <= (word_index[1:0] == 2'd3) ? cur_entry + 8'd1 : cur_entry;
    end
  end

  // Frame timestamp
  logic ts_clk;

  clock_gate u_ts_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(ts_clk)
  );

  always_ff @(posedge ts_clk) begin
    frame_ts <= word_ts;
  end

  assign frame_pending = open & ~ignore;

  // Half assembly
  logic [31:0] low_word;
  logic        low_clk;
  logic        data_clk;

  clock_gate u_low_gate (
    .clk(clk),
    .enable(word_valid & ~word_index[0]),
    .test_enable(scan_en),
    .gclk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= word_data;
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(write_half),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    fifo_wdata <= {word_data, low_word};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wen <= 2'b00;
      fifo_waddr <= 7'd0;
    end else begin
      fifo_wen <= {write_half & word_index[1], write_half & ~word_index[1]};
      fifo_waddr <= cur_entry[6:0];
    end
  end

  // Drop reason at EOP, first in priority order
  logic       finish;
  logic [7:0] reason;
  logic [7:0] first;

  // The EOP word is never checked for space, so the full flag comes straight from its register.
  assign finish = word_valid & word_eop & ~cur_ignore;
  assign reason = {cur_not_ready, desc_full, ~start & full, frame_unsequenced, ~fcs_good, frame_oversize,
                   frame_runt, frame_err};

  always_comb begin
    first = 8'd0;
    for (int i = 7; i >= 0; i--) begin
      if (reason[i]) first = 8'd1 << i;
    end
  end

  // Counter order: fcs, runt, oversize, unsequenced, rx_err, fifo_full, desc_full, not_ready
  assign count_ok = finish & ~|reason;
  assign count_drop = {8{finish}} & {first[7], first[6], first[5], first[0], first[4], first[2],
                                     first[1], first[3]};
  assign count_abort = word_valid & word_abort & ~ignore;

  // Commit
  // A frame ends in the entry of its EOP word, or in the entry before when that word starts
  // an entry.
  logic [7:0] frame_end;

  assign frame_end = (word_index[1:0] == 2'd0) ? cur_entry : cur_entry + 8'd1;
  assign desc_write = count_ok;
  assign desc_seq = frame_seq;
  assign desc_feed = frame_feed;
  assign desc_ts = start ? word_ts : frame_ts;
  assign desc_addr = frame_start[6:0];
  assign desc_len = frame_len;

  // Frame start pointer
  // Only the core reset moves it to zero, and an rx reset alone keeps it, because it must agree
  // with the read pointer of the frame FIFO on the core side.
  always_ff @(posedge clk) begin
    if (core_rst_seen) frame_start <= 8'd0;
    else if (hold_exit) frame_start <= restart_entry;
    else if (desc_write) frame_start <= frame_end;
  end

endmodule
