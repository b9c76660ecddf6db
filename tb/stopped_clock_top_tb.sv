// Port 0's PCS clock stopped under line-rate traffic on port 4, whole top with its partitions
`timescale 1ps / 1fs

module stopped_clock_top_tb;

  localparam int PORTS = 8;
  localparam int FEEDS = 4;
  localparam int STOPPED_PORT = 0;
  localparam int OTHER_PORT = 4;

  // Clocks, in ps
  localparam realtime CORE_PERIOD = 1066.7;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime FAST_PERIOD = 1241.2;
  localparam realtime SLOW_PERIOD = 3103.0 * 1.0001;

  // Traffic, in ps
  // A 64-byte frame with its preamble and minimum gap is 84 bytes, 26.88 ns at 25 Gb/s. Path B
  // starts each frame 3 ns after path A, so A's copies pass while both paths run.
  localparam realtime LINE_PERIOD = 26880.0;
  localparam realtime B_DELAY = 3000.0;
  localparam realtime FEED1_PERIOD = 107520.0;
  localparam int      LEAD_FRAMES = 16;
  localparam realtime STOP_LENGTH = 3000000.0;
  localparam realtime AFTER_LENGTH = 500000.0;
  localparam int      MAX_FRAMES = 1024;
  localparam realtime MISS_LIMIT = 2.0 * FAST_PERIOD;
  localparam realtime DRAIN_IDLE = 500000.0;
  localparam logic [47:0] TS_BASE = 48'h0DA7_0000_0000;

  // Feed 0's output may pause for the FAST hold of 496 cycles (529 ns) after port 4's first
  // waiting head, plus that head's crossing and the merge, about 30 ns each.
  localparam realtime PAUSE_LIMIT = 750000.0;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_FEED_ID = 12'h020;
  localparam logic [11:0] REG_FEED_HOLD = 12'h030;
  localparam logic [11:0] REG_STAT_SEL = 12'h040;
  localparam logic [11:0] REG_STAT_VALUE = 12'h044;
  localparam logic [11:0] REG_FEED_CNT = 12'h100;
  localparam logic [11:0] REG_MERGE_TIMEOUTS = 12'h200;
  localparam logic [11:0] REG_FEED_TIMEOUTS = 12'h220;
  localparam logic [11:0] REG_EGRESS_FRAMES = 12'h240;
  localparam logic [31:0] ID_VALUE = 32'h5351_4D01;
  localparam logic [31:0] FEED_HOLD_RESET = 32'h04D0_01F0;
  localparam logic [31:0] CMD_APPLY_CORE = 32'h1;
  localparam logic [31:0] CMD_SNAPSHOT = 32'h4;
  localparam int          STAT_FRAMES_OK = 0;
  localparam int          STAT_DROP_DESC_FULL = 8;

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

  // Random numbers
  logic [31:0] random_state = 32'h5c2e_91a7;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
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

  // Frames of each feed
  // Frame n of feed f carries first_seq[f] + n on port f (path A) and port f + 4 (path B) with the
  // same bytes, each port at its own start time. A port whose clock was stopped at a frame's start
  // skips that frame, as its PCS would.
  logic [31:0] first_seq [FEEDS];
  logic [15:0] feed_id [FEEDS];
  int          frame_length [FEEDS][MAX_FRAMES];
  int          frames_queued [FEEDS];
  realtime     frame_start [PORTS][MAX_FRAMES];
  bit          frame_sent [PORTS][MAX_FRAMES];
  logic [47:0] sop_ts [PORTS][MAX_FRAMES];
  int          copies_out [FEEDS][MAX_FRAMES];
  realtime     time_out [FEEDS][MAX_FRAMES];
  int          port_next [PORTS];
  int          port_sent [PORTS];
  int          port_skipped [PORTS];

  // Port 0's clock stops from stop_at to restart_at
  realtime stop_at = 1.0e15;
  realtime restart_at = 1.0e15;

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

    realtime fast_period;
    realtime slow_period;

    // PCS clocks with their own ppm offsets and phases
    // The stopped port's clock holds low from the first period that begins inside the stop, so
    // that its last pulse is whole, and comes back with a rising edge at restart_at.
    initial begin
      fast_period = FAST_PERIOD * (1.0 + 1.0e-6 * real'(7 * p - 24));
      rx_fast_clk[p] = 1'b0;
      #(173.0 + 151.0 * p);
      forever begin
        if (p == STOPPED_PORT && $realtime >= stop_at && $realtime < restart_at) #(restart_at - $realtime);
        rx_fast_clk[p] = 1'b1;
        #(fast_period / 2.0);
        rx_fast_clk[p] = 1'b0;
        #(fast_period / 2.0);
      end
    end

    initial begin
      slow_period = SLOW_PERIOD * (1.0 + 1.0e-6 * real'(5 * p - 17));
      rx_slow_clk[p] = 1'b0;
      #(911.0 + 367.0 * p);
      forever begin
        rx_slow_clk[p] = 1'b1;
        #(slow_period / 2.0);
        rx_slow_clk[p] = 1'b0;
        #(slow_period / 2.0);
      end
    end

    // PCS words change on the falling edge, half a period from the sampling edge
    task automatic word_edge();
      @(negedge rx_fast_clk[p]);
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
          frame_sent[p][n] = 1'b1;
          port_sent[p]++;
        end
      end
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
      port_next[p] = 0;
      port_sent[p] = 0;
      port_skipped[p] = 0;
      forever begin
        idle_word();
        while (port_next[p] < frames_queued[FEED] && $realtime >= frame_start[p][port_next[p]] + MISS_LIMIT) begin
          port_skipped[p]++;
          port_next[p]++;
        end
        if (port_next[p] < frames_queued[FEED] && $realtime >= frame_start[p][port_next[p]]) begin
          send_frame(port_next[p]);
          port_next[p]++;
        end
      end
    end
  end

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
  realtime     last_egress_frame = 0.0;
  int          numbers_out = 0;
  int          copies_from [PORTS];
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
    last_egress_frame = $realtime;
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
      fail($sformatf("port %0d sent number %08x, never queued on feed %0d", out_port, seq, f));
      return;
    end
    n = int'(seq - first_seq[f]);
    if (!frame_sent[out_port][n]) begin
      unknown_numbers++;
      fail($sformatf("port %0d sent feed %0d number %08x, which it never received", out_port, f, seq));
      return;
    end
    copies_out[f][n]++;
    if (copies_out[f][n] > 1) begin
      duplicated++;
      fail($sformatf("feed %0d number %08x left the egress %0d times", f, seq, copies_out[f][n]));
      return;
    end
    numbers_out++;
    copies_from[out_port]++;
    time_out[f][n] = $realtime;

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

  // The sink stalls one cycle in sixteen. The falling edge sees what the next rising edge transfers.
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

  task automatic read_partition_counter(input int port, input int counter, output logic [31:0] value);
    apb_write(REG_STAT_SEL, 32'((port << 4) | counter));
    wait_status_clear(32'h8, "counter read");
    apb_read(REG_STAT_VALUE, value);
  endtask

  // Traffic
  // Feed 0 sends 64-byte frames at line rate from traffic_start until AFTER_LENGTH past the
  // restart. Port 0's clock stops 1 ns before A's frame LEAD_FRAMES would start, four or five rx
  // cycles after A's previous EOP, which can leave that frame's descriptor in the partition until
  // the clock returns. Feed 1 sends frames of 64 to 256 bytes every 107.52 ns, path B 2 ns ahead.
  task automatic queue_traffic(input realtime stop_length);
    realtime traffic_start;
    int      n;

    traffic_start = $realtime + 20000.0;
    stop_at = traffic_start + LEAD_FRAMES * LINE_PERIOD - 1000.0;
    restart_at = stop_at + stop_length;

    n = 0;
    while (traffic_start + n * LINE_PERIOD < restart_at + AFTER_LENGTH && n < MAX_FRAMES) begin
      frame_length[0][n] = 64;
      frame_start[0][n] = traffic_start + n * LINE_PERIOD;
      frame_start[4][n] = traffic_start + n * LINE_PERIOD + B_DELAY;
      n++;
    end
    frames_queued[0] = n;

    n = 0;
    while (traffic_start + n * FEED1_PERIOD < restart_at + AFTER_LENGTH && n < MAX_FRAMES) begin
      frame_length[1][n] = 64 + int'(random_word() % 32'd193);
      frame_start[1][n] = traffic_start + 11000.0 + n * FEED1_PERIOD + 2000.0;
      frame_start[5][n] = traffic_start + 11000.0 + n * FEED1_PERIOD;
      n++;
    end
    frames_queued[1] = n;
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

  // Every frame sent, then every number out or the egress quiet for DRAIN_IDLE
  task automatic wait_drained();
    while (!ports_idle()) @(negedge core_clk);
    while (numbers_out < numbers_queued() || egress_valid !== 1'b0 || egress_open) begin
      @(negedge core_clk);
      if ($realtime - last_egress_frame > DRAIN_IDLE && !egress_open) break;
    end
    repeat (50) @(negedge core_clk);
  endtask

  // Watchdog
  initial begin
    #(40000000.0);
    $display("STOPPED CLOCK TOP FAIL time-out at %0.1f ns", $realtime / 1000.0);
    $finish;
  end

  // Main sequence
  initial begin
    int          seed;
    int          stop_ns;
    realtime     stop_length;
    int          lost [FEEDS];
    int          lost_all;
    int          lost_before;
    int          lost_during;
    int          lost_after;
    int          copies_sent;
    realtime     pause;
    realtime     longest_pause;
    realtime     pause_from;
    realtime     previous_out;
    logic [31:0] value;
    logic [31:0] feed_hold;
    logic [31:0] counters [2][6];
    logic [31:0] merge_timeouts [PORTS];
    logic [31:0] feed_timeouts [PORTS];
    logic [31:0] egress_count;
    logic [31:0] port_frames_ok [2];
    logic [31:0] port_desc_full [2];

    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h5c2e_91a7;
    stop_length = STOP_LENGTH;
    if ($value$plusargs("stop_ns=%d", stop_ns)) stop_length = 1000.0 * stop_ns;
    for (int f = 0; f < FEEDS; f++) begin
      first_seq[f] = random_word();
      feed_id[f] = 16'ha000 + 16'(f) * 16'h0111;
      frames_queued[f] = 0;
      seq_valid[f] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      copies_from[p] = 0;
      for (int n = 0; n < MAX_FRAMES; n++) frame_sent[p][n] = 1'b0;
    end
    for (int f = 0; f < FEEDS; f++) begin
      for (int n = 0; n < MAX_FRAMES; n++) copies_out[f][n] = 0;
    end

    // Every domain in reset with FAST selected, before the first clock edge
    #(100.0);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b0;
    #(149900.0);
    core_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      #(1300.0);
      rx_rst_n[p] = 1'b1;
    end
    #(7000.0);
    presetn = 1'b1;
    egress_check = 1'b1;
    #(200000.0);

    // Configuration, FEED_HOLD at its reset value
    apb_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08x", value));
    wait_status_clear(32'hf00, "bank fill");
    for (int f = 0; f < FEEDS; f++) apb_write(REG_FEED_ID + 12'(4 * f), {16'd0, feed_id[f]});
    apb_write(REG_CMD, CMD_APPLY_CORE);
    wait_status_clear(32'h1, "core apply");

    queue_traffic(stop_length);
    $display("traffic from %0.3f ns, rx0_fast_clk stopped from %0.3f ns to %0.3f ns", frame_start[0][0] / 1000.0,
             stop_at / 1000.0, restart_at / 1000.0);
    $fflush();
    wait_drained();

    // Numbers lost, and where feed 0's were sent on path B
    for (int f = 0; f < FEEDS; f++) lost[f] = 0;
    lost_all = 0;
    lost_before = 0;
    lost_during = 0;
    lost_after = 0;
    for (int f = 0; f < 2; f++) begin
      for (int n = 0; n < frames_queued[f]; n++) begin
        if (copies_out[f][n] == 0) begin
          if (lost_all < 10) fail($sformatf("feed %0d number %08x lost", f, first_seq[f] + 32'(n)));
          lost[f]++;
          lost_all++;
          if (f == 0 && frame_start[OTHER_PORT][n] < stop_at) lost_before++;
          else if (f == 0 && frame_start[OTHER_PORT][n] < restart_at) lost_during++;
          else if (f == 0) lost_after++;
        end
      end
    end

    // Longest pause in feed 0's output, from its first number out to its last
    longest_pause = 0.0;
    pause_from = 0.0;
    previous_out = -1.0;
    for (int n = 0; n < frames_queued[0]; n++) begin
      if (copies_out[0][n] != 0) begin
        pause = time_out[0][n] - previous_out;
        if (previous_out >= 0.0 && pause > longest_pause) begin
          longest_pause = pause;
          pause_from = previous_out;
        end
        previous_out = time_out[0][n];
      end
    end
    if (longest_pause > PAUSE_LIMIT) begin
      fail($sformatf("feed 0's output paused for %0.1f ns from %0.3f ns", longest_pause / 1000.0, pause_from / 1000.0));
    end

    // The bench itself: port 0 skipped frames in the stop and sent again after it
    if (port_skipped[STOPPED_PORT] == 0) fail("port 0 skipped no frame, the clock stop missed the traffic");
    if (!frame_sent[STOPPED_PORT][frames_queued[0] - 1]) fail("port 0 never sent again after the restart");

    // Counters
    apb_write(REG_CMD, CMD_SNAPSHOT);
    wait_status_clear(32'h4, "snapshot");
    for (int f = 0; f < 2; f++) begin
      for (int k = 0; k < 6; k++) apb_read(REG_FEED_CNT + 12'(32 * f + 4 * k), counters[f][k]);
    end
    for (int p = 0; p < PORTS; p++) apb_read(REG_FEED_TIMEOUTS + 12'(4 * p), feed_timeouts[p]);
    for (int p = 0; p < PORTS; p++) apb_read(REG_MERGE_TIMEOUTS + 12'(4 * p), merge_timeouts[p]);
    apb_read(REG_EGRESS_FRAMES, egress_count);
    apb_read(REG_FEED_HOLD, feed_hold);
    read_partition_counter(STOPPED_PORT, STAT_FRAMES_OK, port_frames_ok[0]);
    read_partition_counter(STOPPED_PORT, STAT_DROP_DESC_FULL, port_desc_full[0]);
    read_partition_counter(OTHER_PORT, STAT_FRAMES_OK, port_frames_ok[1]);
    read_partition_counter(OTHER_PORT, STAT_DROP_DESC_FULL, port_desc_full[1]);

    // Every descriptor of a feed is passed, a duplicate or late, and each number passes once
    for (int f = 0; f < 2; f++) begin
      copies_sent = port_sent[f] + port_sent[f + FEEDS];
      if (counters[f][0] !== 32'(frames_queued[f])) fail($sformatf("feed %0d passed %0d of %0d", f, counters[f][0], frames_queued[f]));
      if (counters[f][1] + counters[f][2] !== 32'(copies_sent - frames_queued[f])) begin
        fail($sformatf("feed %0d duplicates %0d and late %0d, %0d copies sent for %0d numbers", f, counters[f][1],
                       counters[f][2], copies_sent, frames_queued[f]));
      end
      if (f == 1 && counters[f][2] !== 32'd0) fail($sformatf("feed 1 late %0d", counters[f][2]));
      for (int k = 3; k < 6; k++) begin
        if (counters[f][k] !== 32'd0) fail($sformatf("feed %0d counter %0d reads %0d", f, k, counters[f][k]));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (feed_timeouts[p] !== 32'(p == STOPPED_PORT)) fail($sformatf("FEED_TIMEOUTS[%0d] reads %0d", p, feed_timeouts[p]));
      if (merge_timeouts[p] !== 32'd0) fail($sformatf("MERGE_TIMEOUTS[%0d] reads %0d", p, merge_timeouts[p]));
    end
    if (egress_count !== 32'(egress_frames)) fail($sformatf("EGRESS_FRAMES %0d, %0d frames seen", egress_count, egress_frames));
    if (feed_hold !== FEED_HOLD_RESET) fail($sformatf("FEED_HOLD reads %08x", feed_hold));
    if (port_frames_ok[1] !== 32'(port_sent[OTHER_PORT]) || port_desc_full[1] !== 32'd0) begin
      fail($sformatf("port 4 wrote %0d descriptors of %0d frames, drop_desc_full %0d", port_frames_ok[1],
                     port_sent[OTHER_PORT], port_desc_full[1]));
    end

    // Figures
    $display("port 0: %0d frames sent, %0d skipped while its clock was stopped, frames_ok %0d, drop_desc_full %0d",
             port_sent[0], port_skipped[0], port_frames_ok[0], port_desc_full[0]);
    $display("port 4: %0d frames sent, frames_ok %0d, drop_desc_full %0d", port_sent[4], port_frames_ok[1], port_desc_full[1]);
    for (int f = 0; f < 2; f++) begin
      $display("feed %0d (ports %0d and %0d): %0d numbers from %08x, %0d lost, passed %0d, duplicate %0d, late %0d, gap %0d, copies out from ports %0d and %0d: %0d %0d",
               f, f, f + FEEDS, frames_queued[f], first_seq[f], lost[f], counters[f][0], counters[f][1], counters[f][2],
               counters[f][3], f, f + FEEDS, copies_from[f], copies_from[f + FEEDS]);
    end
    $display("feed 0 numbers lost by their start on port 4: before the stop %0d, during the stop %0d, after the restart %0d",
             lost_before, lost_during, lost_after);
    $display("feed 0 output: longest pause %0.1f ns from %0.3f ns, stop %0.3f ns to %0.3f ns", longest_pause / 1000.0,
             pause_from / 1000.0, stop_at / 1000.0, restart_at / 1000.0);
    $display("FEED_HOLD %08x, FEED_TIMEOUTS %0d %0d %0d %0d %0d %0d %0d %0d, MERGE_TIMEOUTS %0d %0d %0d %0d %0d %0d %0d %0d",
             feed_hold, feed_timeouts[0], feed_timeouts[1], feed_timeouts[2], feed_timeouts[3], feed_timeouts[4],
             feed_timeouts[5], feed_timeouts[6], feed_timeouts[7], merge_timeouts[0], merge_timeouts[1],
             merge_timeouts[2], merge_timeouts[3], merge_timeouts[4], merge_timeouts[5], merge_timeouts[6],
             merge_timeouts[7]);
    $display("numbers sent %0d, emitted %0d, lost %0d, duplicated %0d, unknown %0d", numbers_queued(), numbers_out,
             lost_all, duplicated, unknown_numbers);
    $display("egress frames %0d (EGRESS_FRAMES %0d), time order violations %0d, feed order violations %0d, content errors %0d, stalled cycles %0d",
             egress_frames, egress_count, order_violations, seq_order_violations, content_errors, stall_cycles);
    $display("%0.3f us simulated", $realtime / 1.0e6);
    if (failures == 0) $display("STOPPED CLOCK TOP PASS");
    else $display("STOPPED CLOCK TOP FAIL %s (%0d errors)", first_failure, failures);
    $finish;
  end

endmodule
