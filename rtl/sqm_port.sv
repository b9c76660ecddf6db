// Port partition: PCS input, FCS check, parsing, frame FIFO writes, descriptors and counters.
// The rx side runs on the muxed PCS clock, which is also forwarded to the frame FIFO macros,
// and the descriptor, bound and counter crossings end on core_clk. The word path is
// aligned so that the FCS result of a frame reaches the writer with its EOP word.
module sqm_port #(
  parameter int DESC_DEPTH = 20
) (
  input  logic        rx_fast_clk,
  input  logic        rx_slow_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  // Lane 0 of rx_keep is set on every valid word, so it is not registered
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  rx_keep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic        rx_err,
  input  logic        rx_valid,
  input  logic [47:0] rx_ts,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // Scan chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out,
  output logic        fifo_wclk,
  output logic [1:0]  fifo_wen,
  output logic [6:0]  fifo_waddr,
  output logic [63:0] fifo_wdata,
  input  logic [7:0]  fifo_rptr_gray,
  output logic        desc_valid,
  input  logic        desc_pop,
  output logic [31:0] desc_seq,
  output logic [15:0] desc_feed,
  output logic [47:0] desc_ts,
  output logic [6:0]  desc_addr,
  output logic [10:0] desc_len,
  input  logic        rate_sel,
  input  logic        rate_apply,
  input  logic [3:0]  stat_sel,
  input  logic        stat_req,
  output logic        stat_ack,
  output logic [31:0] stat_value,
  output logic [47:0] bound_ts,
  output logic        bound_valid
);

  localparam int COUNT_BITS = $clog2(2 * DESC_DEPTH);

  assign scan_out = 2'b00;

  // Clocks and resets
  logic rx_clk;
  logic rx_rst;
  logic rx_rst_async;
  logic core_rst;
  logic core_rst_async;
  logic rx_rst_seen;
  logic core_rst_seen;
  logic rate_work;

  rate_control u_rate_control (
    .clk(core_clk),
    .core_rst(core_rst),
    .rx_rst_seen(rx_rst_seen),
    .rate_sel(rate_sel),
    .rate_apply(rate_apply),
    .rate_work(rate_work)
  );

  rx_clock_mux u_rx_clock_mux (
    .rx_fast_clk(rx_fast_clk),
    .rx_slow_clk(rx_slow_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .select_slow(rate_work),
    .clk_out(rx_clk)
  );

  assign fifo_wclk = rx_clk;

  reset_sync u_rx_reset (
    .clk(rx_clk),
    .rst_n_async(rx_rst_n),
    .scan_mode(scan_mode),
    .rst_async(rx_rst_async),
    .rst(rx_rst)
  );

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .scan_mode(scan_mode),
    .rst_async(core_rst_async),
    .rst(core_rst)
  );

  // Each side sees the other's reset, including while in its own, and the core side sees an rx
  // reset while the rx clock is stopped: both take the reset's asynchronous assertion. Every flop
  // of a domain resets on its own registered copy.
  bit_sync u_rx_rst_seen (
    .clk(core_clk),
    .rst(1'b0),
    .d(rx_rst_async),
    .q(rx_rst_seen)
  );

  bit_sync u_core_rst_seen (
    .clk(rx_clk),
    .rst(1'b0),
    .d(core_rst_async),
    .q(core_rst_seen)
  );

  // Pin registers
  logic [31:0] in_data;
  logic [3:1]  in_keep;
  logic        in_sop;
  logic        in_eop;
  logic        in_err;
  logic        in_valid;
  logic [47:0] in_ts;

  rx_input u_rx_input (
    .clk(rx_clk),
    .rst(rx_rst),
    .rx_data(rx_data),
    .rx_keep(rx_keep[3:1]),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_err(rx_err),
    .rx_valid(rx_valid),
    .rx_ts(rx_ts),
    .data(in_data),
    .keep(in_keep),
    .sop(in_sop),
    .eop(in_eop),
    .err(in_err),
    .valid(in_valid),
    .ts(in_ts)
  );

  // FCS, result three cycles after the EOP word
  logic fcs_good;

  fcs_check u_fcs_check (
    .clk(rx_clk),
    .valid(in_valid),
    .sop(in_sop),
    .data(in_data),
    .keep(in_keep),
    .good(fcs_good)
  );

  // Two cycles of delay ahead of the parser to match
  logic [31:0] late_data;
  logic [3:1]  late_keep;
  logic        late_sop;
  logic        late_eop;
  logic        late_err;
  logic        late_valid;
  logic [47:0] late_ts;

  word_delay #(
    .WIDTH(86),
    .DEPTH(2)
  ) u_word_delay (
    .clk(rx_clk),
    .rst(rx_rst),
    .in_valid(in_valid),
    .in_data({in_data, in_keep, in_sop, in_eop, in_err, in_ts}),
    .out_valid(late_valid),
    .out_data({late_data, late_keep, late_sop, late_eop, late_err, late_ts})
  );

  // Parser
  logic        word_valid;
  logic        word_sop;
  logic        word_eop;
  logic        word_abort;
  logic [8:0]  word_index;
  logic [31:0] word_data;
  logic [47:0] word_ts;
  logic        frame_err;
  logic        frame_runt;
  logic        frame_oversize;
  logic        frame_unsequenced;
  logic [10:0] frame_len;
  logic [31:0] frame_seq;
  logic [15:0] frame_feed;

  frame_parser u_frame_parser (
    .clk(rx_clk),
    .rst(rx_rst),
    .scan_en(scan_en),
    .in_valid(late_valid),
    .in_sop(late_sop),
    .in_eop(late_eop),
    .in_err(late_err),
    .in_data(late_data),
    .in_keep(late_keep),
    .in_ts(late_ts),
    .word_valid(word_valid),
    .word_sop(word_sop),
    .word_eop(word_eop),
    .word_abort(word_abort),
    .word_index(word_index),
    .word_data(word_data),
    .word_ts(word_ts),
    .frame_err(frame_err),
    .frame_runt(frame_runt),
    .frame_oversize(frame_oversize),
    .frame_unsequenced(frame_unsequenced),
    .frame_len(frame_len),
    .frame_seq(frame_seq),
    .frame_feed(frame_feed)
  );

  // Writer
  logic        desc_full;
  logic        flush_done;
  logic [7:0]  restart_entry;
  logic        commit;
  logic [31:0] commit_seq;
  logic [15:0] commit_feed;
  logic [47:0] commit_ts;
  logic [6:0]  commit_addr;
  logic [10:0] commit_len;
  logic        count_ok;
  logic [7:0]  count_drop;
  logic        count_abort;
  logic        frame_pending;
  logic [47:0] frame_ts;

  frame_writer u_frame_writer (
    .clk(rx_clk),
    .rst(rx_rst),
    .scan_en(scan_en),
    .core_rst_seen(core_rst_seen),
    .flush_done(flush_done),
    .restart_entry(restart_entry),
    .fifo_rptr_gray(fifo_rptr_gray),
    .word_valid(word_valid),
    .word_sop(word_sop),
    .word_eop(word_eop),
    .word_abort(word_abort),
    .word_index(word_index),
    .word_data(word_data),
    .word_ts(word_ts),
    .frame_err(frame_err),
    .frame_runt(frame_runt),
    .frame_oversize(frame_oversize),
    .frame_unsequenced(frame_unsequenced),
    .frame_len(frame_len),
    .frame_seq(frame_seq),
    .frame_feed(frame_feed),
    .fcs_good(fcs_good),
    .desc_full(desc_full),
    .fifo_wen(fifo_wen),
    .fifo_waddr(fifo_waddr),
    .fifo_wdata(fifo_wdata),
    .desc_write(commit),
    .desc_seq(commit_seq),
    .desc_feed(commit_feed),
    .desc_ts(commit_ts),
    .desc_addr(commit_addr),
    .desc_len(commit_len),
    .count_ok(count_ok),
    .count_drop(count_drop),
    .count_abort(count_abort),
    .frame_pending(frame_pending),
    .frame_ts(frame_ts)
  );

  // Descriptors
  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] write_count_seen;

  desc_fifo #(
    .DEPTH(DESC_DEPTH)
  ) u_desc_fifo (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .scan_en(scan_en),
    .core_rst_seen(core_rst_seen),
    .write(commit),
    .write_seq(commit_seq),
    .write_feed(commit_feed),
    .write_ts(commit_ts),
    .write_addr(commit_addr),
    .write_len(commit_len),
    .full(desc_full),
    .write_count(write_count),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .rx_rst_seen(rx_rst_seen),
    .pop(desc_pop),
    .head_valid(desc_valid),
    .head_seq(desc_seq),
    .head_feed(desc_feed),
    .head_ts(desc_ts),
    .head_addr(desc_addr),
    .head_len(desc_len),
    .write_count_seen(write_count_seen),
    .flush_done(flush_done),
    .restart_entry(restart_entry)
  );

  // Merge bound
  time_bound #(
    .DEPTH(DESC_DEPTH)
  ) u_time_bound (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .scan_en(scan_en),
    .core_rst_seen(core_rst_seen),
    .commit(commit),
    .commit_ts(commit_ts),
    .frame_pending(frame_pending),
    .frame_ts(frame_ts),
    .stream_ts(word_ts),
    .write_count(write_count),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .rx_rst_seen(rx_rst_seen),
    .write_count_seen(write_count_seen),
    .bound_ts(bound_ts),
    .bound_valid(bound_valid)
  );

  // Counters
  port_stats u_port_stats (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .scan_en(scan_en),
    .count_ok(count_ok),
    .count_len(commit_len),
    .count_drop(count_drop),
    .count_abort(count_abort),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .stat_sel(stat_sel),
    .stat_req(stat_req),
    .stat_ack(stat_ack),
    .stat_value(stat_value)
  );

endmodule
