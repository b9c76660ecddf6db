// Rate-switch simulation of the sqm_top netlist with its eight partitions and both PCS clocks of
// every port running
//
// The cell models have zero delay, and every flop's output is 1 ps late (see the run script), so
// the pulse widths seen here show the logical glitch-freedom of the rate muxes, not their
// electrical behaviour, as in the partition's own rate-switch bench.
`timescale 1ps / 1fs

module mode_switch_top_tb;

  localparam int PORTS = 8;
  localparam int FEEDS = 4;

  // Clocks, in ps
  // The nominal PCS periods are exactly 2:5, so the slow clocks run 100 ppm long, and each port's
  // pair has its own offset of up to 25 ppm and its own phase, so that no two ports keep one
  // phase. Before each switch the incoming clock's low phase is stretched by a random amount.
  localparam realtime CORE_PERIOD = 1066.7;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime FAST_PERIOD = 1241.2;
  localparam realtime SLOW_PERIOD = 3103.0 * 1.0001;

  // Run shape
  localparam int SWITCHES = 10;
  localparam int BURST_FRAMES = 8;
  localparam int SHORT_LOW = 64;
  localparam int SHORT_SPREAD = 129;
  localparam int LONG_LENGTH = 1518;
  localparam int MAX_FRAMES = (SWITCHES + 1) * BURST_FRAMES;
  localparam int SETTLE_PERIODS = 8;
  localparam realtime OFFSET_LIMIT = 40000.0;
  localparam realtime DRAIN_LIMIT = 5000000.0;
  localparam realtime RUN_LIMIT = 100000000.0;
  localparam logic [47:0] TS_BASE = 48'h0DA7_0000_0000;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_RATE_SEL = 12'h010;
  localparam logic [11:0] REG_FEED_ID = 12'h020;
  localparam logic [11:0] REG_FEED_CNT = 12'h100;
  localparam logic [11:0] REG_MERGE_TIMEOUTS = 12'h200;
  localparam logic [11:0] REG_EGRESS_FRAMES = 12'h240;
  localparam logic [31:0] ID_VALUE = 32'h5351_4D01;
  localparam logic [31:0] CMD_APPLY_CORE = 32'h1;
  localparam logic [31:0] CMD_APPLY_RATE = 32'h2;
  localparam logic [31:0] CMD_SNAPSHOT = 32'h4;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_fast_clk [PORTS];
  logic rx_slow_clk [PORTS];
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic rx_rst_n [PORTS];

  // PCS side
  logic [31:0] rx_data [PORTS];
  logic [3:0]  rx_keep [PORTS];
  logic        rx_sop [PORTS];
  logic        rx_eop [PORTS];
  logic        rx_err [PORTS];
  logic        rx_valid [PORTS];
  logic [47:0] rx_ts [PORTS];

  // Egress
  wire  [127:0] egress_data;
  wire  [15:0]  egress_keep;
  wire          egress_sop;
  wire          egress_eop;
  wire  [47:0]  egress_ts;
  wire  [2:0]   egress_port;
  wire          egress_valid;
  logic         egress_ready = 1'b1;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Scan held off
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  sqm_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx0_fast_clk(rx_fast_clk[0]),
    .rx0_slow_clk(rx_slow_clk[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx0_data(rx_data[0]),
    .rx0_keep(rx_keep[0]),
    .rx0_sop(rx_sop[0]),
    .rx0_eop(rx_eop[0]),
    .rx0_err(rx_err[0]),
    .rx0_valid(rx_valid[0]),
    .rx0_ts(rx_ts[0]),
    .rx1_fast_clk(rx_fast_clk[1]),
    .rx1_slow_clk(rx_slow_clk[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx1_data(rx_data[1]),
    .rx1_keep(rx_keep[1]),
    .rx1_sop(rx_sop[1]),
    .rx1_eop(rx_eop[1]),
    .rx1_err(rx_err[1]),
    .rx1_valid(rx_valid[1]),
    .rx1_ts(rx_ts[1]),
    .rx2_fast_clk(rx_fast_clk[2]),
    .rx2_slow_clk(rx_slow_clk[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx2_data(rx_data[2]),
    .rx2_keep(rx_keep[2]),
    .rx2_sop(rx_sop[2]),
    .rx2_eop(rx_eop[2]),
    .rx2_err(rx_err[2]),
    .rx2_valid(rx_valid[2]),
    .rx2_ts(rx_ts[2]),
    .rx3_fast_clk(rx_fast_clk[3]),
    .rx3_slow_clk(rx_slow_clk[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .rx3_data(rx_data[3]),
    .rx3_keep(rx_keep[3]),
    .rx3_sop(rx_sop[3]),
    .rx3_eop(rx_eop[3]),
    .rx3_err(rx_err[3]),
    .rx3_valid(rx_valid[3]),
    .rx3_ts(rx_ts[3]),
    .rx4_fast_clk(rx_fast_clk[4]),
    .rx4_slow_clk(rx_slow_clk[4]),
    .rx4_rst_n(rx_rst_n[4]),
    .rx4_data(rx_data[4]),
    .rx4_keep(rx_keep[4]),
    .rx4_sop(rx_sop[4]),
    .rx4_eop(rx_eop[4]),
    .rx4_err(rx_err[4]),
    .rx4_valid(rx_valid[4]),
    .rx4_ts(rx_ts[4]),
    .rx5_fast_clk(rx_fast_clk[5]),
    .rx5_slow_clk(rx_slow_clk[5]),
    .rx5_rst_n(rx_rst_n[5]),
    .rx5_data(rx_data[5]),
    .rx5_keep(rx_keep[5]),
    .rx5_sop(rx_sop[5]),
    .rx5_eop(rx_eop[5]),
    .rx5_err(rx_err[5]),
    .rx5_valid(rx_valid[5]),
    .rx5_ts(rx_ts[5]),
    .rx6_fast_clk(rx_fast_clk[6]),
    .rx6_slow_clk(rx_slow_clk[6]),
    .rx6_rst_n(rx_rst_n[6]),
    .rx6_data(rx_data[6]),
    .rx6_keep(rx_keep[6]),
    .rx6_sop(rx_sop[6]),
    .rx6_eop(rx_eop[6]),
    .rx6_err(rx_err[6]),
    .rx6_valid(rx_valid[6]),
    .rx6_ts(rx_ts[6]),
    .rx7_fast_clk(rx_fast_clk[7]),
    .rx7_slow_clk(rx_slow_clk[7]),
    .rx7_rst_n(rx_rst_n[7]),
    .rx7_data(rx_data[7]),
    .rx7_keep(rx_keep[7]),
    .rx7_sop(rx_sop[7]),
    .rx7_eop(rx_eop[7]),
    .rx7_err(rx_err[7]),
    .rx7_valid(rx_valid[7]),
    .rx7_ts(rx_ts[7]),
    .egress_data(egress_data),
    .egress_keep(egress_keep),
    .egress_sop(egress_sop),
    .egress_eop(egress_eop),
    .egress_ts(egress_ts),
    .egress_port(egress_port),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Partition pins inside the top
  wire [PORTS-1:0] fifo_wclk;
  wire [PORTS-1:0] desc_valid;

  assign fifo_wclk[0] = dut.\u_port[0].u_partition .fifo_wclk;
  assign fifo_wclk[1] = dut.\u_port[1].u_partition .fifo_wclk;
  assign fifo_wclk[2] = dut.\u_port[2].u_partition .fifo_wclk;
  assign fifo_wclk[3] = dut.\u_port[3].u_partition .fifo_wclk;
  assign fifo_wclk[4] = dut.\u_port[4].u_partition .fifo_wclk;
  assign fifo_wclk[5] = dut.\u_port[5].u_partition .fifo_wclk;
  assign fifo_wclk[6] = dut.\u_port[6].u_partition .fifo_wclk;
  assign fifo_wclk[7] = dut.\u_port[7].u_partition .fifo_wclk;
  assign desc_valid[0] = dut.\u_port[0].u_partition .desc_valid;
  assign desc_valid[1] = dut.\u_port[1].u_partition .desc_valid;
  assign desc_valid[2] = dut.\u_port[2].u_partition .desc_valid;
  assign desc_valid[3] = dut.\u_port[3].u_partition .desc_valid;
  assign desc_valid[4] = dut.\u_port[4].u_partition .desc_valid;
  assign desc_valid[5] = dut.\u_port[5].u_partition .desc_valid;
  assign desc_valid[6] = dut.\u_port[6].u_partition .desc_valid;
  assign desc_valid[7] = dut.\u_port[7].u_partition .desc_valid;

  // Random numbers
  logic [31:0] random_state = 32'h2f6b_4c1d;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic realtime random_fraction();
    return real'(random_word() % 32'd100000) / 100000.0;
  endfunction

  // Failures
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(input string reason);
    if (failures == 0) first_failure = reason;
    failures++;
    if (failures <= 30) $display("%0.3f ns error: %s", $realtime / 1000.0, reason);
  endfunction

  `include "mode_switch_frames.svh"

  // Frames of each feed, numbered from the feed's first sequence number
  // Frame n of feed f carries first_seq[f] + n and goes out on port f (path A) and port f + 4
  // (path B) with the same bytes.
  logic [31:0] first_seq [FEEDS];
  logic [15:0] feed_id [FEEDS];
  int          frame_length [FEEDS][MAX_FRAMES];
  int          frame_gap [FEEDS][MAX_FRAMES];
  int          frame_burst [FEEDS][MAX_FRAMES];
  int          frames_queued [FEEDS];
  realtime     frame_start [PORTS][MAX_FRAMES];
  logic [47:0] sop_ts [PORTS][MAX_FRAMES];
  int          copies_out [FEEDS][MAX_FRAMES];
  int          port_out [FEEDS][MAX_FRAMES];
  int          port_next [PORTS];
  int          port_sent [PORTS];
  bit          active_slow [PORTS];
  int          burst_number = 0;

  // Pulse and settling figures of each port's fifo_wclk
  bit      pulse_check = 1'b0;
  bit      target_slow = 1'b0;
  realtime last_edge [PORTS];
  realtime last_rise [PORTS];
  realtime shortest_high [PORTS];
  realtime shortest_low [PORTS];
  realtime window_shortest [PORTS];
  int      edges [PORTS];
  int      short_pulses [PORTS];
  int      settled_periods [PORTS];

  // Clocks
  realtime fast_period [PORTS];
  realtime slow_period [PORTS];
  realtime fast_stretch [PORTS];
  realtime slow_stretch [PORTS];

  // Pulse limit of each port
  // A port's limit is half the period of its fast clock, which runs a few ppm off FAST_PERIOD.
  // That half period is rounded to the 1 fs grid when the clock is made, and the difference of two
  // realtime values can come out slightly under it, so the compare allows half a femtosecond.
  function automatic realtime min_pulse(input int p);
    return fast_period[p] / 2.0;
  endfunction

  function automatic bit short_pulse(input int p, input realtime width);
    return width < min_pulse(p) - 0.0005;
  endfunction

  initial begin
    #(317.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(2113.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int FEED = p % FEEDS;

    initial begin
      realtime stretch;
      fast_period[p] = FAST_PERIOD * (1.0 + 1.0e-6 * real'(7 * p - 24));
      fast_stretch[p] = 0.0;
      rx_fast_clk[p] = 1'b0;
      #(173.0 + 151.0 * p);
      forever begin
        rx_fast_clk[p] = 1'b1;
        #(fast_period[p] / 2.0);
        rx_fast_clk[p] = 1'b0;
        stretch = fast_stretch[p];
        fast_stretch[p] = 0.0;
        #(fast_period[p] / 2.0 + stretch);
      end
    end

    initial begin
      realtime stretch;
      slow_period[p] = SLOW_PERIOD * (1.0 + 1.0e-6 * real'(5 * p - 17));
      slow_stretch[p] = 0.0;
      rx_slow_clk[p] = 1'b0;
      #(911.0 + 367.0 * p);
      forever begin
        rx_slow_clk[p] = 1'b1;
        #(slow_period[p] / 2.0);
        rx_slow_clk[p] = 1'b0;
        stretch = slow_stretch[p];
        slow_stretch[p] = 0.0;
        #(slow_period[p] / 2.0 + stretch);
      end
    end

    // Pulse widths on the partition's fifo_wclk
    // Measured at every edge. Before the check starts, the mux's enable flops (which have no
    // reset) may still hold their power-up state, and those pulses are not counted.
    initial begin
      last_edge[p] = -1.0;
      last_rise[p] = -1.0;
      shortest_high[p] = 1.0e9;
      shortest_low[p] = 1.0e9;
      window_shortest[p] = 1.0e9;
      edges[p] = 0;
      short_pulses[p] = 0;
      settled_periods[p] = 0;
    end

    always @(fifo_wclk[p]) begin
      realtime width;
      width = $realtime - last_edge[p];
      if (pulse_check && last_edge[p] >= 0.0) begin
        edges[p]++;
        if (fifo_wclk[p] !== 1'b0 && fifo_wclk[p] !== 1'b1) fail($sformatf("port %0d fifo_wclk unknown", p));
        if (fifo_wclk[p] === 1'b0 && width < shortest_high[p]) shortest_high[p] = width;
        if (fifo_wclk[p] === 1'b1 && width < shortest_low[p]) shortest_low[p] = width;
        if (width < window_shortest[p]) window_shortest[p] = width;
        if (short_pulse(p, width)) begin
          short_pulses[p]++;
          if (fifo_wclk[p] === 1'b1) fail($sformatf("port %0d: low pulse of %0.3f ps on fifo_wclk, below %0.3f ps", p, width, min_pulse(p)));
          else fail($sformatf("port %0d: high pulse of %0.3f ps on fifo_wclk, below %0.3f ps", p, width, min_pulse(p)));
        end
      end
      last_edge[p] = $realtime;
    end

    // Settling on the selected clock
    always @(posedge fifo_wclk[p]) begin
      realtime interval;
      realtime target;
      interval = $realtime - last_rise[p];
      target = target_slow ? slow_period[p] : fast_period[p];
      if (last_rise[p] >= 0.0 && interval > target - 1.0 && interval < target + 1.0) settled_periods[p]++;
      else settled_periods[p] = 0;
      last_rise[p] = $realtime;
    end

    // PCS words change on the falling edge of the active source, half a period from the sampling edge
    task automatic word_edge();
      if (active_slow[p]) @(negedge rx_slow_clk[p]);
      else @(negedge rx_fast_clk[p]);
      rx_ts[p] = TS_BASE + 48'($time / 1000);
    endtask

    task automatic idle_word();
      word_edge();
      rx_valid[p] = 1'b0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_data[p] = '0;
      rx_keep[p] = '0;
    endtask

    task automatic send_frame(input int n);
      int          length;
      int          stored;
      int          words;
      int          j;
      logic [31:0] seq;
      logic [31:0] crc;
      logic [31:0] fcs;
      logic [7:0]  value;

      seq = first_seq[FEED] + 32'(n);
      length = frame_length[FEED][n];
      stored = length - 4;
      words = (length + 3) / 4;
      crc = 32'hffff_ffff;
      for (int k = 0; k < words; k++) begin
        word_edge();
        for (int lane = 0; lane < 4; lane++) begin
          j = 4 * k + lane;
          if (j < stored) begin
            value = frame_byte(seq, feed_id[FEED], length, j);
            crc = crc_byte(crc, value);
          end else if (j < length) begin
            fcs = ~crc;
            value = fcs[8 * (j - stored) +: 8];
          end else begin
            value = 8'h00;
          end
          rx_data[p][8 * lane +: 8] = value;
        end
        rx_valid[p] = 1'b1;
        rx_sop[p] = k == 0;
        rx_eop[p] = k == words - 1;
        if (k == words - 1 && length % 4 != 0) rx_keep[p] = 4'((1 << (length % 4)) - 1);
        else rx_keep[p] = 4'hf;
        if (k == 0) begin
          sop_ts[p][n] = rx_ts[p];
          port_sent[p]++;
        end
      end
      repeat (frame_gap[FEED][n]) idle_word();
    endtask

    initial begin
      rx_rst_n[p] = 1'b1;
      rx_data[p] = '0;
      rx_keep[p] = '0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_err[p] = 1'b0;
      rx_valid[p] = 1'b0;
      rx_ts[p] = TS_BASE;
      active_slow[p] = 1'b0;
      port_next[p] = 0;
      port_sent[p] = 0;
      forever begin
        if (port_next[p] < frames_queued[FEED] && $realtime >= frame_start[p][port_next[p]]) begin
          send_frame(port_next[p]);
          port_next[p]++;
        end else begin
          idle_word();
        end
      end
    end
  end

  function automatic realtime shortest_pulse();
    realtime value;
    value = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      if (window_shortest[p] < value) value = window_shortest[p];
    end
    return value;
  endfunction

  // Egress
  bit          egress_check = 1'b0;
  bit          egress_open = 1'b0;
  logic [7:0]  out_bytes [2048];
  int          out_count = 0;
  logic [47:0] out_ts;
  logic [2:0]  out_port;
  bit          order_valid = 1'b0;
  logic [47:0] last_ts;
  logic [2:0]  last_port;
  bit          seq_valid [FEEDS];
  logic [31:0] last_seq [FEEDS];
  int          egress_frames = 0;
  int          numbers_out = 0;
  int          duplicated = 0;
  int          unknown_numbers = 0;
  int          content_errors = 0;
  int          order_violations = 0;
  int          seq_order_violations = 0;
  int          stall_cycles = 0;

  function automatic void finish_frame();
    int          f;
    int          n;
    int          length;
    int          mismatches;
    int          first_bad;
    logic [15:0] feed;
    logic [31:0] seq;
    logic [47:0] step;
    logic [31:0] advance;

    egress_frames++;
    f = int'(out_port) % FEEDS;

    // Order over all ports: timestamp, ties to the lower port
    if (order_valid) begin
      step = out_ts - last_ts;
      if (step[47] || (step == 48'd0 && out_port <= last_port)) begin
        order_violations++;
        fail($sformatf("order: port %0d ts %0d left after port %0d ts %0d", out_port, out_ts - TS_BASE,
                       last_port, last_ts - TS_BASE));
      end
    end
    order_valid = 1'b1;
    last_ts = out_ts;
    last_port = out_port;

    if (out_count < 48) begin
      content_errors++;
      fail($sformatf("port %0d sent a frame of %0d bytes", out_port, out_count));
      return;
    end
    feed = {out_bytes[42], out_bytes[43]};
    seq = {out_bytes[44], out_bytes[45], out_bytes[46], out_bytes[47]};
    if (feed !== feed_id[f]) begin
      content_errors++;
      fail($sformatf("port %0d sent feed ID %04x, feed %0d is %04x", out_port, feed, f, feed_id[f]));
      return;
    end
    if (^seq === 1'bx || seq - first_seq[f] >= 32'(frames_queued[f])) begin
      unknown_numbers++;
      fail($sformatf("port %0d sent number %08x, never sent on feed %0d", out_port, seq, f));
      return;
    end
    n = int'(seq - first_seq[f]);
    copies_out[f][n]++;
    if (copies_out[f][n] > 1) begin
      duplicated++;
      fail($sformatf("feed %0d number %08x left the egress %0d times", f, seq, copies_out[f][n]));
      return;
    end
    numbers_out++;
    port_out[f][n] = int'(out_port);

    // Numbers of one feed in sending order
    if (seq_valid[f]) begin
      advance = seq - last_seq[f];
      if (advance == 32'd0 || advance[31]) begin
        seq_order_violations++;
        fail($sformatf("feed %0d number %08x left after %08x", f, seq, last_seq[f]));
      end
    end
    seq_valid[f] = 1'b1;
    last_seq[f] = seq;

    // Contents and timestamp of the copy that left
    length = frame_length[f][n];
    mismatches = 0;
    first_bad = -1;
    if (out_count != length - 4) begin
      content_errors++;
      fail($sformatf("feed %0d number %08x left with %0d bytes, sent with %0d", f, seq, out_count, length - 4));
    end else begin
      for (int j = 0; j < length - 4; j++) begin
        if (out_bytes[j] !== frame_byte(seq, feed_id[f], length, j)) begin
          if (first_bad < 0) first_bad = j;
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        content_errors++;
        fail($sformatf("feed %0d number %08x has %0d wrong bytes from byte %0d", f, seq, mismatches, first_bad));
      end
    end
    if (out_ts !== sop_ts[out_port][n]) begin
      content_errors++;
      fail($sformatf("feed %0d number %08x from port %0d with ts %0d, sent at %0d", f, seq, out_port,
                     out_ts - TS_BASE, sop_ts[out_port][n] - TS_BASE));
    end
  endfunction

  function automatic void egress_word();
    if (^{egress_sop, egress_eop, egress_keep, egress_port} === 1'bx) begin
      fail("egress sideband unknown");
      return;
    end
    if (egress_sop) begin
      if (egress_open) fail($sformatf("egress SOP inside the frame of port %0d", out_port));
      egress_open = 1'b1;
      out_count = 0;
      out_ts = egress_ts;
      out_port = egress_port;
    end else if (!egress_open) begin
      fail("egress word without SOP");
      return;
    end else if (egress_ts !== out_ts || egress_port !== out_port) begin
      fail("egress_ts or egress_port changed inside a frame");
    end
    if (!egress_eop && egress_keep !== 16'hffff) fail($sformatf("egress_keep %04x inside a frame", egress_keep));
    if (egress_eop && (egress_keep == 16'h0 || ((egress_keep + 16'h1) & egress_keep) != 16'h0)) begin
      fail($sformatf("egress_keep %04x on the last word", egress_keep));
    end
    for (int j = 0; j < 16; j++) begin
      if (egress_keep[j] && out_count < 2048) begin
        out_bytes[out_count] = egress_data[8 * j +: 8];
        out_count++;
      end
    end
    if (egress_eop) begin
      egress_open = 1'b0;
      finish_frame();
    end
  endfunction

  // The sink stalls one cycle in sixteen. Outputs change 1 ps after the rising edge, so the
  // falling edge sees what the next rising edge transfers.
  always @(negedge core_clk) begin
    bit ready;
    ready = random_word() % 32'd16 != 32'd0;
    egress_ready = ready;
    if (egress_check) begin
      if (egress_valid !== 1'b0 && egress_valid !== 1'b1) fail("egress_valid unknown");
      if (egress_valid === 1'b1 && ready) egress_word();
      if (egress_valid === 1'b1 && !ready) stall_cycles++;
    end
  end

  // APB master, driven at the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    value = apb_prdata;
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %03x never completed", address));
    if (apb_pslverr !== 1'b0) fail($sformatf("APB access to %03x answered with pslverr", address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    apb_access(1'b1, address, data, value);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, '0, value);
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input string what);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      apb_read(REG_STATUS, status);
      if ((status & mask) == 32'd0) return;
    end
    fail($sformatf("STATUS %08x: %s never ended", status, what));
  endtask

  // Traffic
  // Every feed sends the same pattern of lengths, so that the ports' backlogs behind a long
  // frame stay inside their FIFOs. One feed a burst carries a 1,518-byte frame, in FAST only.
  // Path B starts up to 40 ns before or after path A, and on the same nanosecond one time in four.
  task automatic queue_burst();
    int      lengths [BURST_FRAMES];
    int      gaps [BURST_FRAMES];
    int      long_feed;
    realtime start;
    realtime offset;
    int      n;

    long_feed = active_slow[0] ? -1 : (burst_number / 2) % FEEDS;
    for (int k = 0; k < BURST_FRAMES; k++) begin
      lengths[k] = SHORT_LOW + int'(random_word() % 32'(SHORT_SPREAD));
      gaps[k] = 4 + int'(random_word() % 32'd12);
    end
    for (int f = 0; f < FEEDS; f++) begin
      start = $realtime + 20000.0 + 2300.0 * f;
      offset = (random_word() % 32'd4 == 32'd0) ? 0.0 : (2.0 * random_fraction() - 1.0) * OFFSET_LIMIT;
      for (int k = 0; k < BURST_FRAMES; k++) begin
        n = frames_queued[f];
        frame_length[f][n] = (f == long_feed && k == BURST_FRAMES / 2) ? LONG_LENGTH : lengths[k];
        frame_gap[f][n] = gaps[k];
        frame_burst[f][n] = burst_number;
        copies_out[f][n] = 0;
        port_out[f][n] = -1;
        frame_start[f][n] = k == 0 ? start + (offset < 0.0 ? -offset : 0.0) : 0.0;
        frame_start[f + FEEDS][n] = k == 0 ? start + (offset > 0.0 ? offset : 0.0) : 0.0;
        frames_queued[f]++;
      end
    end
  endtask

  function automatic int numbers_queued();
    return frames_queued[0] + frames_queued[1] + frames_queued[2] + frames_queued[3];
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (port_next[p] < frames_queued[p % FEEDS]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stopped traffic: every frame sent, every number out, no descriptor waiting, the egress idle
  task automatic wait_drained();
    realtime limit;
    while (!ports_idle()) @(negedge core_clk);
    limit = $realtime + DRAIN_LIMIT;
    while (numbers_out < numbers_queued() || desc_valid !== '0 || egress_valid !== 1'b0 || egress_open) begin
      @(negedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("burst %0d: %0d of %0d numbers came out", burst_number, numbers_out, numbers_queued()));
        break;
      end
    end
    repeat (100) @(negedge core_clk);
  endtask

  // Rate switch of all eight ports as software makes it: RATE_SEL, APPLY_RATE, STATUS[1] clear
  task automatic switch_rate(input int number);
    bit          to_slow;
    logic [7:0]  rates;
    realtime     apply_at;

    to_slow = ~active_slow[0];
    for (int p = 0; p < PORTS; p++) begin
      if (to_slow) slow_stretch[p] = random_fraction() * slow_period[p];
      else fast_stretch[p] = random_fraction() * fast_period[p];
    end
    #(3.0 * SLOW_PERIOD);

    rates = to_slow ? 8'hff : 8'h00;
    apb_write(REG_RATE_SEL, {24'd0, rates});
    for (int p = 0; p < PORTS; p++) window_shortest[p] = 1.0e9;
    target_slow = to_slow;
    apply_at = $realtime;
    apb_write(REG_CMD, CMD_APPLY_RATE);
    wait_status_clear(32'h2, "rate apply");
    #(60000.0);

    for (int p = 0; p < PORTS; p++) begin
      if (settled_periods[p] < SETTLE_PERIODS) begin
        fail($sformatf("switch %0d: port %0d fifo_wclk not on the %s clock", number, p, to_slow ? "slow" : "fast"));
      end
      active_slow[p] = to_slow;
    end
    $display("switch %2d %s at %0.3f ns: shortest fifo_wclk pulse %6.1f ps over eight ports",
             number, to_slow ? "FAST->SLOW" : "SLOW->FAST", apply_at / 1000.0, shortest_pulse());
    $fflush();
  endtask

  // Watchdog
  initial begin
    #(RUN_LIMIT);
    $display("MODE SWITCH TOP FAIL time-out at %0.1f ns", $realtime / 1000.0);
    $finish;
  end

  // Main sequence
  initial begin
    int          seed;
    int          switches;
    int          switches_done;
    int          lost;
    int          wrong_copy;
    int          expected_port;
    int          numbers [FEEDS];
    logic [31:0] value;
    logic [31:0] counters [FEEDS][4];
    logic [31:0] timeouts [PORTS];
    logic [31:0] egress_count;
    realtime     high;
    realtime     low;
    realtime     lowest_limit;
    realtime     highest_limit;
    int          all_edges;
    int          all_short;
    logic [47:0] step;

    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h2f6b_4c1d;
    switches = SWITCHES;
    if ($value$plusargs("switches=%d", switches)) begin
      if (switches < 1 || switches > SWITCHES) switches = SWITCHES;
    end
    for (int f = 0; f < FEEDS; f++) begin
      first_seq[f] = random_word();
      feed_id[f] = 16'ha000 + 16'(f) * 16'h0111;
      frames_queued[f] = 0;
      seq_valid[f] = 1'b0;
    end

    // Every domain in reset with FAST selected
    // The power-up forces act from 3 to 51 ns. The APB reset clears RATE_SEL within two pclk
    // cycles, the partitions follow it while both their resets are held, and pulses are checked
    // from 80 ns on.
    #(1000.0);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b0;
    #(79000.0);
    pulse_check = 1'b1;
    #(70000.0);
    core_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      #(1300.0);
      rx_rst_n[p] = 1'b1;
    end
    #(7000.0);
    presetn = 1'b1;
    egress_check = 1'b1;
    #(200000.0);

    // Configuration
    apb_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08x", value));
    wait_status_clear(32'hf00, "bank fill");
    for (int f = 0; f < FEEDS; f++) apb_write(REG_FEED_ID + 12'(4 * f), {16'd0, feed_id[f]});
    apb_write(REG_CMD, CMD_APPLY_CORE);
    wait_status_clear(32'h1, "core apply");

    // Traffic before the first switch and after each
    queue_burst();
    wait_drained();
    switches_done = 0;
    for (int number = 1; number <= switches; number++) begin
      switch_rate(number);
      switches_done++;
      burst_number = number;
      queue_burst();
      wait_drained();
    end

    // Numbers out against numbers sent, and the copy that should have passed
    lost = 0;
    wrong_copy = 0;
    for (int f = 0; f < FEEDS; f++) begin
      numbers[f] = frames_queued[f];
      for (int n = 0; n < frames_queued[f]; n++) begin
        if (copies_out[f][n] == 0) begin
          if (lost < 10) fail($sformatf("feed %0d number %08x of burst %0d lost", f, first_seq[f] + 32'(n), frame_burst[f][n]));
          lost++;
        end else begin
          step = sop_ts[f + FEEDS][n] - sop_ts[f][n];
          expected_port = step[47] ? f + FEEDS : f;
          if (port_out[f][n] != expected_port) begin
            if (wrong_copy < 10) fail($sformatf("feed %0d number %08x left from port %0d, the first copy came on port %0d",
                                                 f, first_seq[f] + 32'(n), port_out[f][n], expected_port));
            wrong_copy++;
          end
        end
      end
    end

    // Feed counters, merge timeouts and the egress count
    apb_write(REG_CMD, CMD_SNAPSHOT);
    wait_status_clear(32'h4, "snapshot");
    for (int f = 0; f < FEEDS; f++) begin
      for (int k = 0; k < 4; k++) apb_read(REG_FEED_CNT + 12'(32 * f + 4 * k), counters[f][k]);
      if (counters[f][0] !== 32'(numbers[f])) fail($sformatf("feed %0d passed %0d of %0d", f, counters[f][0], numbers[f]));
      if (counters[f][1] !== 32'(numbers[f])) fail($sformatf("feed %0d duplicates %0d, %0d expected", f, counters[f][1], numbers[f]));
      if (counters[f][2] !== 32'd0) fail($sformatf("feed %0d late %0d", f, counters[f][2]));
      if (counters[f][3] !== 32'd0) fail($sformatf("feed %0d gaps %0d", f, counters[f][3]));
    end
    for (int p = 0; p < PORTS; p++) begin
      apb_read(REG_MERGE_TIMEOUTS + 12'(4 * p), timeouts[p]);
      if (timeouts[p] !== 32'd0) fail($sformatf("port %0d merge timeouts %0d", p, timeouts[p]));
    end
    apb_read(REG_EGRESS_FRAMES, egress_count);
    if (egress_count !== 32'(egress_frames)) fail($sformatf("EGRESS_FRAMES %0d, %0d frames seen", egress_count, egress_frames));

    // Figures
    high = 1.0e9;
    low = 1.0e9;
    lowest_limit = 1.0e9;
    highest_limit = 0.0;
    all_edges = 0;
    all_short = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (shortest_high[p] < high) high = shortest_high[p];
      if (shortest_low[p] < low) low = shortest_low[p];
      if (min_pulse(p) < lowest_limit) lowest_limit = min_pulse(p);
      if (min_pulse(p) > highest_limit) highest_limit = min_pulse(p);
      all_edges += edges[p];
      all_short += short_pulses[p];
    end

    $display("frames sent per port: %0d %0d %0d %0d %0d %0d %0d %0d", port_sent[0], port_sent[1], port_sent[2],
             port_sent[3], port_sent[4], port_sent[5], port_sent[6], port_sent[7]);
    for (int f = 0; f < FEEDS; f++) begin
      $display("feed %0d (ports %0d and %0d): %0d numbers from %08x, passed %0d, duplicate %0d, late %0d, gap %0d",
               f, f, f + FEEDS, numbers[f], first_seq[f], counters[f][0], counters[f][1], counters[f][2], counters[f][3]);
    end
    $display("numbers sent %0d, emitted %0d, lost %0d, duplicated %0d, unknown %0d, wrong copy %0d",
             numbers_queued(), numbers_out, lost, duplicated, unknown_numbers, wrong_copy);
    $display("egress frames %0d (EGRESS_FRAMES %0d), time order violations %0d, feed order violations %0d, content errors %0d, stalled cycles %0d",
             egress_frames, egress_count, order_violations, seq_order_violations, content_errors, stall_cycles);
    $display("fifo_wclk: %0d edges checked on eight ports, shortest high %0.3f ps, shortest low %0.3f ps, %0d below half the port's FAST period (%0.3f to %0.3f ps)",
             all_edges, high, low, all_short, lowest_limit, highest_limit);
    $display("switches done %0d of %0d, %0.3f us simulated", switches_done, switches, $realtime / 1.0e6);
    if (switches_done != SWITCHES) fail($sformatf("%0d switches run, %0d required", switches_done, SWITCHES));
    if (failures == 0) $display("MODE SWITCH TOP PASS");
    else $display("MODE SWITCH TOP FAIL %s (%0d errors)", first_failure, failures);
    $finish;
  end

endmodule
