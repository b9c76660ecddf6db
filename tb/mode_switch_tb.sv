// Rate-switch simulation of the sqm_port netlist with both PCS clocks running
//
// Without SDF the kit's cell models have zero delay on every path, so the pulse widths measured
// here show the logical glitch-freedom of the rate mux, not its electrical behaviour. A zero-width
// glitch does appear, as two edges at the same time, and fails the check. With MODE_SWITCH_SDF set,
// the routed partition's cell and wire delays at one corner are annotated, and a glitch that the
// gate delays make can appear too.
`timescale 1ps / 1fs
`include "mode_switch_probe.vh"

module mode_switch_tb;

  // Clocks, in ps
  // The nominal PCS periods are exactly 2:5, so a fixed pair would meet every switch at the same
  // phase. The slow clock therefore runs 100 ppm long (inside the Ethernet tolerance), and the
  // incoming clock's low phase is stretched by a random amount before each switch.
  localparam realtime CORE_PERIOD = 1066.7;
  localparam realtime FAST_PERIOD = 1241.2;
  localparam realtime SLOW_PERIOD = 3103.0 * 1.0001;
  localparam realtime MIN_PULSE = FAST_PERIOD / 2.0;

  // Run shape
  localparam int SWITCHES = 10;
  localparam int SHORT_FRAMES = 24;
  localparam int SHORT_LENGTH = 64;
  localparam int LONG_LENGTH = 1518;
  localparam int SETTLE_PERIODS = 8;
  localparam realtime APPLY_TIME = 40000.0;
  localparam realtime STATUS_TIME = 80000.0;
  localparam realtime IDLE_LIMIT = 20000000.0;
  localparam realtime RUN_LIMIT = 400000000.0;

  // Ports of the partition
  logic        rx_fast_clk = 1'b0;
  logic        rx_slow_clk = 1'b0;
  logic        rx_rst_n = 1'b1;
  logic [31:0] rx_data = '0;
  logic [3:0]  rx_keep = '0;
  logic        rx_sop = 1'b0;
  logic        rx_eop = 1'b0;
  logic        rx_err = 1'b0;
  logic        rx_valid = 1'b0;
  logic [47:0] rx_ts = '0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  wire  [1:0]  scan_out;
  wire         fifo_wclk;
  wire  [1:0]  fifo_wen;
  wire  [6:0]  fifo_waddr;
  wire  [63:0] fifo_wdata;
  logic [7:0]  fifo_rptr_gray = '0;
  wire         desc_valid;
  logic        desc_pop = 1'b0;
  wire  [31:0] desc_seq;
  wire  [15:0] desc_feed;
  wire  [47:0] desc_ts;
  wire  [6:0]  desc_addr;
  wire  [10:0] desc_len;
  logic        rate_sel = 1'b0;
  logic        rate_apply = 1'b0;
  logic [3:0]  stat_sel = '0;
  logic        stat_req = 1'b0;
  wire         stat_ack;
  wire  [31:0] stat_value;
  wire  [47:0] bound_ts;
  wire         bound_valid;

  sqm_port u_port (
    .rx_fast_clk(rx_fast_clk),
    .rx_slow_clk(rx_slow_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_keep(rx_keep),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_err(rx_err),
    .rx_valid(rx_valid),
    .rx_ts(rx_ts),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fifo_wclk(fifo_wclk),
    .fifo_wen(fifo_wen),
    .fifo_waddr(fifo_waddr),
    .fifo_wdata(fifo_wdata),
    .fifo_rptr_gray(fifo_rptr_gray),
    .desc_valid(desc_valid),
    .desc_pop(desc_pop),
    .desc_seq(desc_seq),
    .desc_feed(desc_feed),
    .desc_ts(desc_ts),
    .desc_addr(desc_addr),
    .desc_len(desc_len),
    .rate_sel(rate_sel),
    .rate_apply(rate_apply),
    .stat_sel(stat_sel),
    .stat_req(stat_req),
    .stat_ack(stat_ack),
    .stat_value(stat_value),
    .bound_ts(bound_ts),
    .bound_valid(bound_valid)
  );

`ifdef MODE_SWITCH_SDF
  initial $sdf_annotate(`MODE_SWITCH_SDF, u_port);
`endif

  // Random numbers
  logic [31:0] random_state = 32'h6d2b_79f5;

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
    if (failures <= 20) $display("%0.3f ns error: %s", $realtime / 1000.0, reason);
  endfunction

  // Pulse limit
  // Edges fall on the 1 fs grid, but the difference of two realtime values can come out slightly
  // under the exact width. The compare allows half a femtosecond for that, less than one step.
  function automatic bit short_pulse(input realtime width);
    return width < MIN_PULSE - 0.0005;
  endfunction

  // Clock generators
  realtime fast_stretch = 0.0;
  realtime slow_stretch = 0.0;
  realtime fast_rise = 0.0;
  realtime slow_rise = 0.0;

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
    realtime stretch;
    #(173.0);
    forever begin
      rx_fast_clk = 1'b1;
      fast_rise = $realtime;
      #(FAST_PERIOD / 2.0);
      rx_fast_clk = 1'b0;
      stretch = fast_stretch;
      fast_stretch = 0.0;
      #(FAST_PERIOD / 2.0 + stretch);
    end
  end

  initial begin
    realtime stretch;
    #(911.0);
    forever begin
      rx_slow_clk = 1'b1;
      slow_rise = $realtime;
      #(SLOW_PERIOD / 2.0);
      rx_slow_clk = 1'b0;
      stretch = slow_stretch;
      slow_stretch = 0.0;
      #(SLOW_PERIOD / 2.0 + stretch);
    end
  end

  // Pulse widths on fifo_wclk
  // Measured at every edge of the partition's output. Before the check starts, the mux's enable
  // flops (which have no reset) may still hold their power-up state, and those pulses are kept apart.
  bit      pulse_check = 1'b0;
  bit      unknown_check = 1'b0;
  realtime last_edge = -1.0;
  realtime last_rise = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime shortest_high_at = 0.0;
  realtime shortest_low_at = 0.0;
  realtime powerup_shortest = 1.0e9;
  realtime powerup_last_short = 0.0;
  realtime window_shortest = 1.0e9;
  realtime window_longest = 0.0;
  int      short_pulses = 0;
  int      edges = 0;

  // Switch windows against the steady clock
  // With gate delays the rise and fall delays of the clock path differ, so a steady clock's pulses
  // already come out a few ps off half a period. Each point therefore also keeps the shortest
  // pulse inside the switch windows (rate_apply to the status read) apart from the shortest
  // outside them, which shows a pulse that a switch made.
  bit      in_switch = 1'b0;
  realtime steady_shortest = 1.0e9;
  realtime switch_shortest = 1.0e9;
  realtime mux_steady_shortest = 1.0e9;
  realtime mux_switch_shortest = 1.0e9;

  always @(fifo_wclk) begin
    realtime width;
    width = $realtime - last_edge;
    if (last_edge >= 0.0) begin
      if (!pulse_check) begin
        if (width < powerup_shortest) powerup_shortest = width;
        if (short_pulse(width)) powerup_last_short = $realtime;
      end else begin
        edges++;
        if (width < window_shortest) window_shortest = width;
        if (width > window_longest) window_longest = width;
        if (in_switch && width < switch_shortest) switch_shortest = width;
        if (!in_switch && width < steady_shortest) steady_shortest = width;
        if (fifo_wclk !== 1'b0 && fifo_wclk !== 1'b1) fail("fifo_wclk unknown");
        if (fifo_wclk === 1'b0 && width < shortest_high) begin
          shortest_high = width;
          shortest_high_at = $realtime;
        end
        if (fifo_wclk === 1'b1 && width < shortest_low) begin
          shortest_low = width;
          shortest_low_at = $realtime;
        end
        if (short_pulse(width)) begin
          short_pulses++;
          if (fifo_wclk === 1'b1) fail($sformatf("low pulse of %0.3f ps on fifo_wclk, below %0.3f ps", width, MIN_PULSE));
          else fail($sformatf("high pulse of %0.3f ps on fifo_wclk, below %0.3f ps", width, MIN_PULSE));
        end
      end
    end
    last_edge = $realtime;
  end

  // Pulse widths at the rate mux output, before the clock tree
  wire     mux_clock = `MODE_SWITCH_MUX_NET;
  realtime mux_last_edge = -1.0;
  realtime mux_shortest_high = 1.0e9;
  realtime mux_shortest_low = 1.0e9;
  realtime mux_shortest_high_at = 0.0;
  realtime mux_shortest_low_at = 0.0;
  int      mux_short_pulses = 0;
  int      mux_edges = 0;

  always @(mux_clock) begin
    realtime width;
    width = $realtime - mux_last_edge;
    if (pulse_check && mux_last_edge >= 0.0) begin
      mux_edges++;
      if (in_switch && width < mux_switch_shortest) mux_switch_shortest = width;
      if (!in_switch && width < mux_steady_shortest) mux_steady_shortest = width;
      if (mux_clock !== 1'b0 && mux_clock !== 1'b1) fail("rate mux output unknown");
      if (mux_clock === 1'b0 && width < mux_shortest_high) begin
        mux_shortest_high = width;
        mux_shortest_high_at = $realtime;
      end
      if (mux_clock === 1'b1 && width < mux_shortest_low) begin
        mux_shortest_low = width;
        mux_shortest_low_at = $realtime;
      end
      if (short_pulse(width)) begin
        mux_short_pulses++;
        if (mux_clock === 1'b1) fail($sformatf("low pulse of %0.3f ps at the rate mux output, below %0.3f ps", width, MIN_PULSE));
        else fail($sformatf("high pulse of %0.3f ps at the rate mux output, below %0.3f ps", width, MIN_PULSE));
      end
    end
    mux_last_edge = $realtime;
  end

  // Settling on the selected clock
  bit      target_slow = 1'b0;
  int      settled_periods = 0;
  realtime fast_latency = 0.0;

  always @(posedge fifo_wclk) begin
    realtime interval;
    realtime target;
    interval = $realtime - last_rise;
    target = target_slow ? SLOW_PERIOD : FAST_PERIOD;
    if (last_rise >= 0.0 && interval > target - 1.0 && interval < target + 1.0) settled_periods++;
    else settled_periods = 0;
    last_rise = $realtime;
    if (!target_slow && settled_periods > SETTLE_PERIODS) fast_latency = $realtime - fast_rise;
  end

  `include "mode_switch_frames.svh"

  // Frames, numbered from the first sequence number
  // Frame n carries sequence number first_seq + n and is kept here from queueing to the end.
  localparam int MAX_FRAMES = (SWITCHES + 1) * (SHORT_FRAMES + 1);

  logic [31:0] first_seq = '0;
  logic [15:0] frame_feed [MAX_FRAMES];
  int          frame_length [MAX_FRAMES];
  int          frame_gap [MAX_FRAMES];
  int          frame_burst [MAX_FRAMES];
  logic [47:0] frame_ts [MAX_FRAMES];
  int          frame_copies [MAX_FRAMES];
  int          frames_queued = 0;
  int          frames_sent = 0;
  int          frames_popped = 0;
  int          long_sent = 0;
  longint      bytes_sent = 0;
  int          burst_number = 0;
  bit          active_slow = 1'b0;

  // PCS side
  // Words change on the falling edge of the active source, half a period from the sampling edge.
  task automatic word_edge();
    if (active_slow) @(negedge rx_slow_clk);
    else @(negedge rx_fast_clk);
    rx_ts = 48'($time / 1000);
  endtask

  task automatic idle_word();
    word_edge();
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_data = '0;
    rx_keep = '0;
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

    seq = first_seq + 32'(n);
    length = frame_length[n];
    stored = length - 4;
    words = (length + 3) / 4;
    crc = 32'hffff_ffff;
    for (int k = 0; k < words; k++) begin
      word_edge();
      for (int lane = 0; lane < 4; lane++) begin
        j = 4 * k + lane;
        if (j < stored) begin
          value = frame_byte(seq, frame_feed[n], length, j);
          crc = crc_byte(crc, value);
        end else if (j < length) begin
          fcs = ~crc;
          value = fcs[8 * (j - stored) +: 8];
        end else begin
          value = 8'h00;
        end
        rx_data[8 * lane +: 8] = value;
      end
      rx_valid = 1'b1;
      rx_sop = k == 0;
      rx_eop = k == words - 1;
      if (k == words - 1 && length % 4 != 0) rx_keep = 4'((1 << (length % 4)) - 1);
      else rx_keep = 4'hf;
      if (k == 0) begin
        frame_ts[n] = rx_ts;
        frame_burst[n] = burst_number;
        frames_sent++;
        bytes_sent += longint'(stored);
        if (length == LONG_LENGTH) long_sent++;
      end
    end
    repeat (frame_gap[n]) idle_word();
  endtask

  initial begin
    forever begin
      if (frames_sent < frames_queued) send_frame(frames_sent);
      else idle_word();
    end
  end

  // Core side: descriptor pops, frame checks and the FIFO read pointer
  logic [63:0] fifo_model [2][128];
  logic [7:0]  read_pointer = '0;
  logic [7:0]  read_target = '0;
  logic [31:0] next_seq = '0;

  // The write outputs launch on the rising edge and are written on the next one, so the falling
  // edge between them sees exactly what the macros take.
  always @(negedge fifo_wclk) begin
    if (unknown_check && ^fifo_wen === 1'bx) fail("fifo_wen unknown");
    if (fifo_wen[0] === 1'b1) fifo_model[0][fifo_waddr] = fifo_wdata;
    if (fifo_wen[1] === 1'b1) fifo_model[1][fifo_waddr] = fifo_wdata;
  end

  function automatic void check_descriptor();
    int          n;
    int          length;
    int          entries;
    int          mismatches;
    int          first_bad;
    logic [6:0]  entry;
    logic [7:0]  stored;

    frames_popped++;
    entries = (int'(desc_len) + 15) / 16;
    n = int'(desc_seq - first_seq);
    if (^{desc_seq, desc_feed, desc_ts, desc_addr, desc_len} === 1'bx) begin
      fail("descriptor with unknown bits");
    end else if (desc_seq - first_seq >= 32'(frames_sent)) begin
      fail($sformatf("descriptor with unknown sequence %08x", desc_seq));
    end else if (frame_copies[n] > 0) begin
      fail($sformatf("frame %08x duplicated", desc_seq));
      frame_copies[n]++;
    end else begin
      frame_copies[n] = 1;
      length = frame_length[n];
      if (desc_seq !== next_seq) fail($sformatf("frame %08x arrived where %08x was due", desc_seq, next_seq));
      if (int'(desc_len) !== length - 4) fail($sformatf("frame %08x length %0d", desc_seq, desc_len));
      if (desc_feed !== frame_feed[n]) fail($sformatf("frame %08x feed %04x", desc_seq, desc_feed));
      if (desc_ts !== frame_ts[n]) fail($sformatf("frame %08x timestamp %0d, sent at %0d", desc_seq, desc_ts, frame_ts[n]));
      if (desc_addr !== read_target[6:0]) fail($sformatf("frame %08x at entry %0d, expected %0d", desc_seq, desc_addr, read_target[6:0]));
      mismatches = 0;
      first_bad = -1;
      for (int j = 0; j < length - 4; j++) begin
        entry = desc_addr + 7'(j / 16);
        stored = fifo_model[(j % 16) / 8][entry][8 * (j % 8) +: 8];
        if (stored !== frame_byte(desc_seq, frame_feed[n], length, j)) begin
          if (first_bad < 0) first_bad = j;
          mismatches++;
        end
      end
      if (mismatches > 0) fail($sformatf("frame %08x has %0d wrong bytes from byte %0d", desc_seq, mismatches, first_bad));
    end
    next_seq = desc_seq + 32'd1;
    read_target = read_target + 8'(entries);
  endfunction

  // The read pointer steps one entry a cycle, as the top's reader does, so that exactly one
  // Gray bit changes at a time.
  always @(negedge core_clk) begin
    if (read_pointer != read_target) read_pointer = read_pointer + 8'd1;
    fifo_rptr_gray = read_pointer ^ (read_pointer >> 1);
    desc_pop = 1'b0;
    if (unknown_check && (desc_valid !== 1'b0 && desc_valid !== 1'b1)) fail("desc_valid unknown");
    if (unknown_check && (stat_ack !== 1'b0 && stat_ack !== 1'b1)) fail("stat_ack unknown");
    if (desc_valid === 1'b1 && core_rst_n) begin
      check_descriptor();
      desc_pop = 1'b1;
    end
  end

  // Traffic
  task automatic queue_burst();
    for (int k = 0; k <= SHORT_FRAMES; k++) begin
      frame_feed[frames_queued] = 16'h5100 + 16'(burst_number);
      frame_length[frames_queued] = (k == SHORT_FRAMES / 2) ? LONG_LENGTH : SHORT_LENGTH;
      frame_gap[frames_queued] = 2 + int'(random_word() % 32'd6);
      frame_copies[frames_queued] = 0;
      frames_queued++;
    end
  endtask

  // Stopped traffic: every frame sent has been popped and read out
  task automatic wait_idle();
    realtime limit;
    limit = $realtime + IDLE_LIMIT;
    while (frames_popped < frames_queued || read_pointer != read_target) begin
      @(negedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("burst %0d: %0d of %0d frames came out", burst_number, frames_popped, frames_queued));
        break;
      end
    end
    repeat (40) @(negedge core_clk);
  endtask

  // Rate switch as software makes it: RATE_SEL, then APPLY_RATE, then STATUS[1] clear
  task automatic switch_rate(input int number);
    bit      to_slow;
    realtime offset;
    realtime apply_at;

    to_slow = ~active_slow;
    if (to_slow) begin
      slow_stretch = random_fraction() * SLOW_PERIOD;
      repeat (2) @(posedge rx_slow_clk);
    end else begin
      fast_stretch = random_fraction() * FAST_PERIOD;
      repeat (2) @(posedge rx_fast_clk);
    end

    rate_sel = to_slow;
    #(20000.0 + random_fraction() * 3000.0);

    offset = slow_rise - fast_rise;
    while (offset < 0.0) offset += FAST_PERIOD;
    while (offset >= FAST_PERIOD) offset -= FAST_PERIOD;
    window_shortest = 1.0e9;
    window_longest = 0.0;
    apply_at = $realtime;
    target_slow = to_slow;
    in_switch = 1'b1;
    rate_apply = 1'b1;
    #(APPLY_TIME);
    rate_apply = 1'b0;
    #(STATUS_TIME - APPLY_TIME);
    in_switch = 1'b0;

    if (settled_periods < SETTLE_PERIODS) begin
      fail($sformatf("switch %0d: fifo_wclk not on the %s clock 80 ns after rate_apply", number, to_slow ? "slow" : "fast"));
    end
    active_slow = to_slow;
    $display("switch %2d %s: slow edge %6.1f ps after fast edge, core phase %4.2f, pulses %6.1f to %6.1f ps",
             number, to_slow ? "FAST->SLOW" : "SLOW->FAST", offset,
             (apply_at - 317.0) / CORE_PERIOD - $floor((apply_at - 317.0) / CORE_PERIOD),
             window_shortest, window_longest);
  endtask

  // Partition counters through the stat handshake
  task automatic read_counter(input logic [3:0] select, output logic [31:0] value);
    int cycles;
    @(negedge core_clk);
    stat_sel = select;
    stat_req = 1'b1;
    cycles = 0;
    while (stat_ack !== 1'b1 && cycles < 200) begin
      @(negedge core_clk);
      cycles++;
    end
    if (stat_ack !== 1'b1) fail($sformatf("no stat_ack for counter %0d", select));
    value = stat_value;
    stat_req = 1'b0;
    cycles = 0;
    while (stat_ack !== 1'b0 && cycles < 200) begin
      @(negedge core_clk);
      cycles++;
    end
  endtask

  // Watchdog
  initial begin
    #(RUN_LIMIT);
    $display("MODE SWITCH FAIL time-out at %0.1f ns", $realtime / 1000.0);
    $finish;
  end

  // Main sequence
  initial begin
    logic [31:0] frames_ok;
    logic [31:0] bytes_ok;
    logic [31:0] drops;
    int          lost;
    int          seed;
    string       switch_verdict;

    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h6d2b_79f5;
    first_seq = random_word();
    next_seq = first_seq;

    // Both domains in reset with FAST selected
    // The mux's enable flops have no reset and leave their power-up state within 30 ns, so pulses
    // are checked from then on. The reset lasts long enough for the netlist's power-up values to
    // be set and released with every synchronous reset still asserted.
    #(1000.0);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(30000.0);
    pulse_check = 1'b1;
    #(70000.0);
    core_rst_n = 1'b1;
    #(10000.0);
    rx_rst_n = 1'b1;
    unknown_check = 1'b1;
    #(300000.0);

    queue_burst();
    wait_idle();
    for (int number = 1; number <= SWITCHES; number++) begin
      switch_rate(number);
      burst_number = number;
      queue_burst();
      wait_idle();
    end

    // Frames out against frames in
    lost = 0;
    for (int n = 0; n < frames_sent; n++) begin
      if (frame_copies[n] == 0) begin
        if (lost == 0) fail($sformatf("frame %08x of burst %0d lost", first_seq + 32'(n), frame_burst[n]));
        lost++;
      end
    end

    read_counter(4'd0, frames_ok);
    read_counter(4'd1, bytes_ok);
    if (frames_ok !== 32'(frames_sent)) fail($sformatf("frames_ok %0d, sent %0d", frames_ok, frames_sent));
    if (bytes_ok !== 32'(bytes_sent)) fail($sformatf("bytes_ok %0d, sent %0d", bytes_ok, bytes_sent));
    for (int select = 2; select <= 9; select++) begin
      read_counter(4'(select), drops);
      if (drops !== 32'd0) fail($sformatf("drop counter %0d reads %0d", select, drops));
    end

    $display("frames sent %0d (%0d of %0d bytes), descriptors popped %0d, lost %0d, frames_ok %0d",
             frames_sent, long_sent, LONG_LENGTH, frames_popped, lost, frames_ok);
    $display("fifo_wclk: %0d edges checked, shortest high %0.3f ps at %0.3f ns, shortest low %0.3f ps at %0.3f ns, %0d below %0.3f ps",
             edges, shortest_high, shortest_high_at / 1000.0, shortest_low, shortest_low_at / 1000.0,
             short_pulses, MIN_PULSE);
    $display("rate mux output: %0d edges checked, shortest high %0.3f ps at %0.3f ns, shortest low %0.3f ps at %0.3f ns, %0d below %0.3f ps",
             mux_edges, mux_shortest_high, mux_shortest_high_at / 1000.0, mux_shortest_low,
             mux_shortest_low_at / 1000.0, mux_short_pulses, MIN_PULSE);
    switch_verdict = "none shorter than the steady clock";
    if (mux_switch_shortest < mux_steady_shortest - 0.1 || switch_shortest < steady_shortest - 0.1)
      switch_verdict = "shorter than the steady clock";
    $display("switch pulses: shortest %0.1f ps at the rate mux output and %0.1f ps on fifo_wclk, steady clock %0.1f and %0.1f ps, %s",
             mux_switch_shortest, switch_shortest, mux_steady_shortest, steady_shortest, switch_verdict);
    $display("fifo_wclk rises %0.1f ps after rx_fast_clk", fast_latency);
    $display("errors other than short pulses: %0d", failures - short_pulses - mux_short_pulses);
    $display("power-up, before the check: shortest pulse %0.1f ps, last pulse below %0.3f ps at %0.3f ns",
             powerup_shortest, MIN_PULSE, powerup_last_short / 1000.0);
    if (failures == 0) $display("MODE SWITCH PASS");
    else $display("MODE SWITCH FAIL %s (%0d errors)", first_failure, failures);
    $finish;
  end

endmodule
