// Top of the merger: eight port partitions, their frame FIFOs, the bitmap banks and test-and-set
// engines of the four feeds, the read and merge datapath along the block, the egress and the APB
// registers. Feed f is fed by port f (path A) and port f+4 (path B), so column f of the block
// holds both ports' FIFO macros, the feed's bank and the first merge and spine stages.
module sqm_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // Bits 16 to 19 are the top's own chains, stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,

  // Port 0
  input  logic         rx0_fast_clk,
  input  logic         rx0_slow_clk,
  input  logic         rx0_rst_n,
  input  logic [31:0]  rx0_data,
  input  logic [3:0]   rx0_keep,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic         rx0_err,
  input  logic         rx0_valid,
  input  logic [47:0]  rx0_ts,

  // Port 1
  input  logic         rx1_fast_clk,
  input  logic         rx1_slow_clk,
  input  logic         rx1_rst_n,
  input  logic [31:0]  rx1_data,
  input  logic [3:0]   rx1_keep,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic         rx1_err,
  input  logic         rx1_valid,
  input  logic [47:0]  rx1_ts,

  // Port 2
  input  logic         rx2_fast_clk,
  input  logic         rx2_slow_clk,
  input  logic         rx2_rst_n,
  input  logic [31:0]  rx2_data,
  input  logic [3:0]   rx2_keep,
  input  logic         rx2_sop,
  input  logic         rx2_eop,
  input  logic         rx2_err,
  input  logic         rx2_valid,
  input  logic [47:0]  rx2_ts,

  // Port 3
  input  logic         rx3_fast_clk,
  input  logic         rx3_slow_clk,
  input  logic         rx3_rst_n,
  input  logic [31:0]  rx3_data,
  input  logic [3:0]   rx3_keep,
  input  logic         rx3_sop,
  input  logic         rx3_eop,
  input  logic         rx3_err,
  input  logic         rx3_valid,
  input  logic [47:0]  rx3_ts,

  // Port 4
  input  logic         rx4_fast_clk,
  input  logic         rx4_slow_clk,
  input  logic         rx4_rst_n,
  input  logic [31:0]  rx4_data,
  input  logic [3:0]   rx4_keep,
  input  logic         rx4_sop,
  input  logic         rx4_eop,
  input  logic         rx4_err,
  input  logic         rx4_valid,
  input  logic [47:0]  rx4_ts,

  // Port 5
  input  logic         rx5_fast_clk,
  input  logic         rx5_slow_clk,
  input  logic         rx5_rst_n,
  input  logic [31:0]  rx5_data,
  input  logic [3:0]   rx5_keep,
  input  logic         rx5_sop,
  input  logic         rx5_eop,
  input  logic         rx5_err,
  input  logic         rx5_valid,
  input  logic [47:0]  rx5_ts,

  // Port 6
  input  logic         rx6_fast_clk,
  input  logic         rx6_slow_clk,
  input  logic         rx6_rst_n,
  input  logic [31:0]  rx6_data,
  input  logic [3:0]   rx6_keep,
  input  logic         rx6_sop,
  input  logic         rx6_eop,
  input  logic         rx6_err,
  input  logic         rx6_valid,
  input  logic [47:0]  rx6_ts,

  // Port 7
  input  logic         rx7_fast_clk,
  input  logic         rx7_slow_clk,
  input  logic         rx7_rst_n,
  input  logic [31:0]  rx7_data,
  input  logic [3:0]   rx7_keep,
  input  logic         rx7_sop,
  input  logic         rx7_eop,
  input  logic         rx7_err,
  input  logic         rx7_valid,
  input  logic [47:0]  rx7_ts,

  // Egress
  output logic [127:0] egress_data,
  output logic [15:0]  egress_keep,
  output logic         egress_sop,
  output logic         egress_eop,
  output logic [47:0]  egress_ts,
  output logic [2:0]   egress_port,
  output logic         egress_valid,
  input  logic         egress_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Port pins by index
  logic [7:0]         rx_fast_clk;
  logic [7:0]         rx_slow_clk;
  logic [7:0]         rx_rst_n;
  logic [7:0][31:0]   rx_data;
  logic [7:0][3:0]    rx_keep;
  logic [7:0]         rx_sop;
  logic [7:0]         rx_eop;
  logic [7:0]         rx_err;
  logic [7:0]         rx_valid;
  logic [7:0][47:0]   rx_ts;

  assign rx_fast_clk = {rx7_fast_clk, rx6_fast_clk, rx5_fast_clk, rx4_fast_clk, rx3_fast_clk, rx2_fast_clk, rx1_fast_clk, rx0_fast_clk};
  assign rx_slow_clk = {rx7_slow_clk, rx6_slow_clk, rx5_slow_clk, rx4_slow_clk, rx3_slow_clk, rx2_slow_clk, rx1_slow_clk, rx0_slow_clk};
  assign rx_rst_n = {rx7_rst_n, rx6_rst_n, rx5_rst_n, rx4_rst_n, rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign rx_data = {rx7_data, rx6_data, rx5_data, rx4_data, rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_keep = {rx7_keep, rx6_keep, rx5_keep, rx4_keep, rx3_keep, rx2_keep, rx1_keep, rx0_keep};
  assign rx_sop = {rx7_sop, rx6_sop, rx5_sop, rx4_sop, rx3_sop, rx2_sop, rx1_sop, rx0_sop};
  assign rx_eop = {rx7_eop, rx6_eop, rx5_eop, rx4_eop, rx3_eop, rx2_eop, rx1_eop, rx0_eop};
  assign rx_err = {rx7_err, rx6_err, rx5_err, rx4_err, rx3_err, rx2_err, rx1_err, rx0_err};
  assign rx_valid = {rx7_valid, rx6_valid, rx5_valid, rx4_valid, rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_ts = {rx7_ts, rx6_ts, rx5_ts, rx4_ts, rx3_ts, rx2_ts, rx1_ts, rx0_ts};

  // Clocks and resets
  logic               core_clk_int;
  logic               pclk_int;
  logic               core_rst;
  logic               prst;
  logic [7:0]         rx_in_reset;

  core_clock_mux u_core_clock_mux (
    .core_clk(core_clk),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_clk_int(core_clk_int),
    .pclk_int(pclk_int)
  );

  reset_sync u_core_reset_sync (
    .clk(core_clk_int),
    .rst_n_async(core_rst_n),
    .scan_mode(scan_mode),
    // verilator lint_off PINCONNECTEMPTY
    .rst_async(),
    // verilator lint_on PINCONNECTEMPTY
    .rst(core_rst)
  );

  reset_sync u_pclk_reset_sync (
    .clk(pclk_int),
    .rst_n_async(presetn),
    .scan_mode(scan_mode),
    // verilator lint_off PINCONNECTEMPTY
    .rst_async(),
    // verilator lint_on PINCONNECTEMPTY
    .rst(prst)
  );

  // A port counts as in reset until its release is seen on core_clk
  bit_sync #(
    .WIDTH(8),
    .RESET_VALUE(8'hFF)
  ) u_rx_reset_sync (
    .clk(core_clk_int),
    .rst(core_rst),
    .d(~rx_rst_n),
    .q(rx_in_reset)
  );

  // Registers
  logic [7:0]             rate_sel;
  logic                   rate_apply;
  logic [7:0]             port_enable;
  logic [3:0]             feed_enable;
  logic [3:0][15:0]       feed_id;
  logic [15:0]            merge_hold;
  logic [3:0]             stat_sel;
  logic [7:0]             stat_req;
  logic [7:0]             stat_ack;
  logic [7:0][31:0]       stat_value;
  logic [3:0][5:0][31:0]  feed_counters;
  logic [7:0][31:0]       merge_timeouts;
  logic [11:0]            feed_hold_fast;
  logic [11:0]            feed_hold_slow;
  logic [7:0]             port_slow;
  logic [7:0][15:0]       feed_timeouts;
  logic [7:0]             left_out;
  logic [7:0]             bound_moved;
  logic [7:0]             feed_timeout;
  logic                   granted_valid;
  logic [47:0]            granted_ts;
  logic [31:0]            egress_frames;
  logic [3:0]             fill_busy;

  apb_regs u_apb (
    .pclk(pclk_int),
    .prst(prst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .rate_sel(rate_sel),
    .rate_apply(rate_apply),
    .core_clk(core_clk_int),
    .core_rst(core_rst),
    .port_enable(port_enable),
    .feed_enable(feed_enable),
    .feed_id(feed_id),
    .merge_hold(merge_hold),
    .feed_hold_fast(feed_hold_fast),
    .feed_hold_slow(feed_hold_slow),
    .port_slow(port_slow),
    .stat_sel(stat_sel),
    .stat_req(stat_req),
    .stat_ack(stat_ack),
    .stat_value(stat_value),
    .feed_counters(feed_counters),
    .merge_timeouts(merge_timeouts),
    .feed_timeouts(feed_timeouts),
    .egress_frames(egress_frames),
    .fill_busy(fill_busy)
  );

  // Partitions and frame FIFOs
  logic [7:0]             port_active;
  logic [7:0]             fifo_wclk;
  logic [7:0][1:0]        fifo_wen;
  logic [7:0][6:0]        fifo_waddr;
  logic [7:0][63:0]       fifo_wdata;
  logic [7:0][7:0]        fifo_rptr_gray;
  logic [7:0]             fifo_ren;
  logic [7:0][6:0]        fifo_raddr;
  logic [7:0][127:0]      fifo_rdata;
  logic [7:0]             desc_valid;
  logic [7:0]             desc_pop;
  logic [7:0][31:0]       desc_seq;
  logic [7:0][15:0]       desc_feed;
  logic [7:0][47:0]       desc_ts;
  logic [7:0][6:0]        desc_addr;
  logic [7:0][10:0]       desc_len;
  logic [7:0][47:0]       bound_ts;
  logic [7:0]             bound_valid;

  assign port_active = port_enable & ~rx_in_reset;

  for (genvar p = 0; p < 8; p++) begin : u_port
    sqm_port u_partition (
      .rx_fast_clk(rx_fast_clk[p]),
      .rx_slow_clk(rx_slow_clk[p]),
      .rx_rst_n(rx_rst_n[p]),
      .rx_data(rx_data[p]),
      .rx_keep(rx_keep[p]),
      .rx_sop(rx_sop[p]),
      .rx_eop(rx_eop[p]),
      .rx_err(rx_err[p]),
      .rx_valid(rx_valid[p]),
      .rx_ts(rx_ts[p]),
      .core_clk(core_clk_int),
      .core_rst_n(core_rst_n),
      .scan_clk(scan_clk),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[2 * p +: 2]),
      .scan_out(scan_out[2 * p +: 2]),
      .fifo_wclk(fifo_wclk[p]),
      .fifo_wen(fifo_wen[p]),
      .fifo_waddr(fifo_waddr[p]),
      .fifo_wdata(fifo_wdata[p]),
      .fifo_rptr_gray(fifo_rptr_gray[p]),
      .desc_valid(desc_valid[p]),
      .desc_pop(desc_pop[p]),
      .desc_seq(desc_seq[p]),
      .desc_feed(desc_feed[p]),
      .desc_ts(desc_ts[p]),
      .desc_addr(desc_addr[p]),
      .desc_len(desc_len[p]),
      .rate_sel(rate_sel[p]),
      .rate_apply(rate_apply),
      .stat_sel(stat_sel),
      .stat_req(stat_req[p]),
      .stat_ack(stat_ack[p]),
      .stat_value(stat_value[p]),
      .bound_ts(bound_ts[p]),
      .bound_valid(bound_valid[p])
    );
  end

  for (genvar p = 0; p < 8; p++) begin : u_frame_fifo
    for (genvar h = 0; h < 2; h++) begin : u_half
      frame_fifo_half u_ram (
        .wclk(fifo_wclk[p]),
        .wen(fifo_wen[p][h]),
        .waddr(fifo_waddr[p]),
        .wdata(fifo_wdata[p]),
        .rclk(core_clk_int),
        .ren(fifo_ren[p]),
        .raddr(fifo_raddr[p]),
        .rdata(fifo_rdata[p][64 * h +: 64])
      );
    end
  end

  // Top chains are stitched in layout
  assign scan_out[19:16] = '0;

  // Feeds: bitmap bank and test-and-set engine
  logic [7:0]             verdict_ready;
  logic [7:0]             verdict_valid;
  logic [7:0]             verdict_pass;
  logic [7:0][47:0]       verdict_ts;
  logic [7:0][10:0]       verdict_len;
  logic [7:0]             inflight_valid;
  logic [7:0][47:0]       inflight_ts;
  logic [3:0]             bank_ce;
  logic [3:0]             bank_we;
  logic [3:0][7:0]        bank_addr;
  logic [3:0][63:0]       bank_wdata;
  logic [3:0][63:0]       bank_rdata;

  for (genvar f = 0; f < 4; f++) begin : u_tas
    logic [1:0]       pop;
    logic [1:0]       valid;
    logic [1:0]       pass;
    logic [1:0][47:0] ts;
    logic [1:0][10:0] len;
    logic [1:0]       busy_valid;
    logic [1:0][47:0] busy_ts;
    logic [1:0]       timeout;

    // Frames are contiguous in each FIFO, so fifo_read tracks the addresses itself
    // verilator lint_off UNUSEDSIGNAL
    logic [1:0][6:0]  addr;
    // verilator lint_on UNUSEDSIGNAL

    tas_engine u_engine (
      .clk(core_clk_int),
      .rst(core_rst),
      .cfg_enable(feed_enable[f]),
      .cfg_feed_id(feed_id[f]),
      .port_active({port_active[f + 4], port_active[f]}),
      .desc_valid({desc_valid[f + 4], desc_valid[f]}),
      .desc_seq({desc_seq[f + 4], desc_seq[f]}),
      .desc_feed({desc_feed[f + 4], desc_feed[f]}),
      .desc_ts({desc_ts[f + 4], desc_ts[f]}),
      .desc_addr({desc_addr[f + 4], desc_addr[f]}),
      .desc_len({desc_len[f + 4], desc_len[f]}),
      .desc_pop(pop),
      .part_bound_valid({bound_valid[f + 4], bound_valid[f]}),
      .part_bound_ts({bound_ts[f + 4], bound_ts[f]}),
      .verdict_ready({verdict_ready[f + 4], verdict_ready[f]}),
      .verdict_valid(valid),
      .verdict_pass(pass),
      .verdict_ts(ts),
      .verdict_addr(addr),
      .verdict_len(len),
      .inflight_valid(busy_valid),
      .inflight_ts(busy_ts),
      .fill_busy(fill_busy[f]),
      .cnt_passed(feed_counters[f][0]),
      .cnt_duplicate(feed_counters[f][1]),
      .cnt_late(feed_counters[f][2]),
      .cnt_gap(feed_counters[f][3]),
      .cnt_mismatch(feed_counters[f][4]),
      .cnt_disabled(feed_counters[f][5]),
      .feed_hold_fast(feed_hold_fast),
      .feed_hold_slow(feed_hold_slow),
      .port_slow({port_slow[f + 4], port_slow[f]}),
      .left_out({left_out[f + 4], left_out[f]}),
      .bound_changed({bound_moved[f + 4], bound_moved[f]}),
      .feed_timeout(timeout),
      .granted_valid(granted_valid),
      .granted_ts(granted_ts),
      .ram_ce(bank_ce[f]),
      .ram_we(bank_we[f]),
      .ram_addr(bank_addr[f]),
      .ram_wdata(bank_wdata[f]),
      .ram_rdata(bank_rdata[f])
    );

    assign desc_pop[f] = pop[0];
    assign desc_pop[f + 4] = pop[1];
    assign verdict_valid[f] = valid[0];
    assign verdict_valid[f + 4] = valid[1];
    assign verdict_pass[f] = pass[0];
    assign verdict_pass[f + 4] = pass[1];
    assign verdict_ts[f] = ts[0];
    assign verdict_ts[f + 4] = ts[1];
    assign verdict_len[f] = len[0];
    assign verdict_len[f + 4] = len[1];
    assign inflight_valid[f] = busy_valid[0];
    assign inflight_valid[f + 4] = busy_valid[1];
    assign inflight_ts[f] = busy_ts[0];
    assign inflight_ts[f + 4] = busy_ts[1];
    assign feed_timeout[f] = timeout[0];
    assign feed_timeout[f + 4] = timeout[1];
  end

  for (genvar f = 0; f < 4; f++) begin : u_bitmap
    bitmap_ram u_ram (
      .clk(core_clk_int),
      .ce(bank_ce[f]),
      .we(bank_we[f]),
      .addr(bank_addr[f]),
      .wdata(bank_wdata[f]),
      .rdata(bank_rdata[f])
    );
  end

  // FIFO read side of every port
  logic [7:0]             key_valid;
  logic [7:0]             key_unbounded;
  logic [7:0]             key_eligible;
  logic [7:0]             key_epoch;
  logic [7:0][47:0]       key_ts;
  logic [7:0][6:0]        key_addr;
  logic [7:0][10:0]       key_len;
  logic [7:0]             grant;
  logic [7:0]             blocker;
  logic [7:0]             read_valid;
  logic [7:0][6:0]        read_addr;
  logic [7:0]             read_last;

  for (genvar p = 0; p < 8; p++) begin : u_fifo_read
    fifo_read u_reader (
      .clk(core_clk_int),
      .rst(core_rst),
      .scan_en(scan_en),
      .port_active(port_active[p]),
      .merge_hold(merge_hold),
      .verdict_valid(verdict_valid[p]),
      .verdict_pass(verdict_pass[p]),
      .verdict_ts(verdict_ts[p]),
      .verdict_len(verdict_len[p]),
      .verdict_ready(verdict_ready[p]),
      .inflight_valid(inflight_valid[p]),
      .inflight_ts(inflight_ts[p]),
      .desc_valid(desc_valid[p]),
      .desc_ts(desc_ts[p]),
      .bound_valid(bound_valid[p]),
      .bound_ts(bound_ts[p]),
      .key_valid(key_valid[p]),
      .key_unbounded(key_unbounded[p]),
      .key_eligible(key_eligible[p]),
      .key_epoch(key_epoch[p]),
      .key_ts(key_ts[p]),
      .key_addr(key_addr[p]),
      .key_len(key_len[p]),
      .grant(grant[p]),
      .blocker(blocker[p]),
      .read_valid(read_valid[p]),
      .read_addr(read_addr[p]),
      .read_last(read_last[p]),
      .fifo_ren(fifo_ren[p]),
      .fifo_raddr(fifo_raddr[p]),
      .fifo_rptr_gray(fifo_rptr_gray[p]),
      .merge_timeouts(merge_timeouts[p]),
      .feed_timeout(feed_timeout[p]),
      .left_out(left_out[p]),
      .bound_moved(bound_moved[p]),
      .feed_timeouts(feed_timeouts[p])
    );
  end

  // Merge, spine and egress
  logic                   frame_valid;
  logic [2:0]             frame_port;
  logic [47:0]            frame_ts;
  logic [6:0]             frame_addr;
  logic [10:0]            frame_len;
  logic                   frame_ready;
  logic                   issue_idle;
  logic                   cmd_valid;
  logic [2:0]             cmd_port;
  logic [6:0]             cmd_addr;
  logic                   cmd_last;
  logic                   word_valid;
  logic [127:0]           word_data;

  merge_tree u_merge (
    .clk(core_clk_int),
    .rst(core_rst),
    .key_valid(key_valid),
    .key_unbounded(key_unbounded),
    .key_eligible(key_eligible),
    .key_epoch(key_epoch),
    .key_ts(key_ts),
    .key_addr(key_addr),
    .key_len(key_len),
    .grant(grant),
    .blocker(blocker),
    .frame_valid(frame_valid),
    .frame_port(frame_port),
    .frame_ts(frame_ts),
    .frame_addr(frame_addr),
    .frame_len(frame_len),
    .frame_ready(frame_ready),
    .egress_idle(issue_idle),
    .granted_valid(granted_valid),
    .granted_ts(granted_ts)
  );

  read_spine u_spine (
    .clk(core_clk_int),
    .rst(core_rst),
    .cmd_valid(cmd_valid),
    .cmd_port(cmd_port),
    .cmd_addr(cmd_addr),
    .cmd_last(cmd_last),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_last(read_last),
    .read_data(fifo_rdata),
    .word_valid(word_valid),
    .word_data(word_data)
  );

  egress_assembler u_egress (
    .clk(core_clk_int),
    .rst(core_rst),
    .scan_en(scan_en),
    .frame_valid(frame_valid),
    .frame_port(frame_port),
    .frame_ts(frame_ts),
    .frame_addr(frame_addr),
    .frame_len(frame_len),
    .frame_ready(frame_ready),
    .issue_idle(issue_idle),
    .cmd_valid(cmd_valid),
    .cmd_port(cmd_port),
    .cmd_addr(cmd_addr),
    .cmd_last(cmd_last),
    .word_valid(word_valid),
    .word_data(word_data),
    .egress_data(egress_data),
    .egress_keep(egress_keep),
    .egress_sop(egress_sop),
    .egress_eop(egress_eop),
    .egress_ts(egress_ts),
    .egress_port(egress_port),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_frames(egress_frames)
  );

endmodule
