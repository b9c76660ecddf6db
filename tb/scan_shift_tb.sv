// Scan shift through every chain of the sqm_port or sqm_top netlist
`timescale 1ps / 1ps

module scan_shift_tb;

  parameter bit TOP = 1'b0;
  localparam int CHAINS = TOP ? 20 : 2;
  localparam int MARGIN = 256;
  localparam int MAX_CYCLES = 20000;
  localparam realtime PERIOD = 10000.0;

  // Shift mode, every other input quiet
  logic              scan_clk = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  if (TOP) begin : g_top
    sqm_top dut (
      .core_clk(1'b0),
      .core_rst_n(1'b1),
      .pclk(1'b0),
      .presetn(1'b1),
      .scan_clk(scan_clk),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .rx0_fast_clk(1'b0),
      .rx0_slow_clk(1'b0),
      .rx0_rst_n(1'b1),
      .rx0_data(32'd0),
      .rx0_keep(4'd0),
      .rx0_sop(1'b0),
      .rx0_eop(1'b0),
      .rx0_err(1'b0),
      .rx0_valid(1'b0),
      .rx0_ts(48'd0),
      .rx1_fast_clk(1'b0),
      .rx1_slow_clk(1'b0),
      .rx1_rst_n(1'b1),
      .rx1_data(32'd0),
      .rx1_keep(4'd0),
      .rx1_sop(1'b0),
      .rx1_eop(1'b0),
      .rx1_err(1'b0),
      .rx1_valid(1'b0),
      .rx1_ts(48'd0),
      .rx2_fast_clk(1'b0),
      .rx2_slow_clk(1'b0),
      .rx2_rst_n(1'b1),
      .rx2_data(32'd0),
      .rx2_keep(4'd0),
      .rx2_sop(1'b0),
      .rx2_eop(1'b0),
      .rx2_err(1'b0),
      .rx2_valid(1'b0),
      .rx2_ts(48'd0),
      .rx3_fast_clk(1'b0),
      .rx3_slow_clk(1'b0),
      .rx3_rst_n(1'b1),
      .rx3_data(32'd0),
      .rx3_keep(4'd0),
      .rx3_sop(1'b0),
      .rx3_eop(1'b0),
      .rx3_err(1'b0),
      .rx3_valid(1'b0),
      .rx3_ts(48'd0),
      .rx4_fast_clk(1'b0),
      .rx4_slow_clk(1'b0),
      .rx4_rst_n(1'b1),
      .rx4_data(32'd0),
      .rx4_keep(4'd0),
      .rx4_sop(1'b0),
      .rx4_eop(1'b0),
      .rx4_err(1'b0),
      .rx4_valid(1'b0),
      .rx4_ts(48'd0),
      .rx5_fast_clk(1'b0),
      .rx5_slow_clk(1'b0),
      .rx5_rst_n(1'b1),
      .rx5_data(32'd0),
      .rx5_keep(4'd0),
      .rx5_sop(1'b0),
      .rx5_eop(1'b0),
      .rx5_err(1'b0),
      .rx5_valid(1'b0),
      .rx5_ts(48'd0),
      .rx6_fast_clk(1'b0),
      .rx6_slow_clk(1'b0),
      .rx6_rst_n(1'b1),
      .rx6_data(32'd0),
      .rx6_keep(4'd0),
      .rx6_sop(1'b0),
      .rx6_eop(1'b0),
      .rx6_err(1'b0),
      .rx6_valid(1'b0),
      .rx6_ts(48'd0),
      .rx7_fast_clk(1'b0),
      .rx7_slow_clk(1'b0),
      .rx7_rst_n(1'b1),
      .rx7_data(32'd0),
      .rx7_keep(4'd0),
      .rx7_sop(1'b0),
      .rx7_eop(1'b0),
      .rx7_err(1'b0),
      .rx7_valid(1'b0),
      .rx7_ts(48'd0),
      .egress_data(),
      .egress_keep(),
      .egress_sop(),
      .egress_eop(),
      .egress_ts(),
      .egress_port(),
      .egress_valid(),
      .egress_ready(1'b0),
      .apb_psel(1'b0),
      .apb_penable(1'b0),
      .apb_pwrite(1'b0),
      .apb_paddr(12'd0),
      .apb_pwdata(32'd0),
      .apb_prdata(),
      .apb_pready(),
      .apb_pslverr()
    );
  end else begin : g_port
    // The partition's core flops have no scan mux of their own: in shift mode the top's
    // core_clock_mux hands them scan_clk on core_clk, so the bench does the same.
    sqm_port dut (
      .rx_fast_clk(1'b0),
      .rx_slow_clk(1'b0),
      .rx_rst_n(1'b1),
      .rx_data(32'd0),
      .rx_keep(4'd0),
      .rx_sop(1'b0),
      .rx_eop(1'b0),
      .rx_err(1'b0),
      .rx_valid(1'b0),
      .rx_ts(48'd0),
      .core_clk(scan_clk),
      .core_rst_n(1'b1),
      .scan_clk(scan_clk),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .fifo_wclk(),
      .fifo_wen(),
      .fifo_waddr(),
      .fifo_wdata(),
      .fifo_rptr_gray(8'd0),
      .desc_valid(),
      .desc_pop(1'b0),
      .desc_seq(),
      .desc_feed(),
      .desc_ts(),
      .desc_addr(),
      .desc_len(),
      .rate_sel(1'b0),
      .rate_apply(1'b0),
      .stat_sel(4'd0),
      .stat_req(1'b0),
      .stat_ack(),
      .stat_value(),
      .bound_ts(),
      .bound_valid()
    );
  end

  // Expected chains, one line each: scan_in bit, shift cycles, inversion
  int expected_cycles [CHAINS];
  bit expected_inverted [CHAINS];
  bit listed [CHAINS];
  int cycles = 0;

  initial begin
    string path;
    int file;
    int index;
    int length;
    int inverted;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot read %s", path);
    while ($fscanf(file, "%d %d %d\n", index, length, inverted) == 3) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "scan shift: chain %0d out of range", index);
      expected_cycles[index] = length;
      expected_inverted[index] = inverted[0];
      listed[index] = 1'b1;
      if (length + MARGIN > cycles) cycles = length + MARGIN;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) $fatal(1, "scan shift: chain %0d missing from %s", c, path);
    end
    if (cycles > MAX_CYCLES) $fatal(1, "scan shift: %0d cycles is more than the bench holds", cycles);
  end

  // Patterns, one random sequence a chain
  // Runs of 1 to 32 equal bits toggle a chain's flops a tenth as often as random bits, which
  // keeps the event count of a whole-chip netlist within reach, and still fit only one latency.
  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];

  initial begin
    logic [31:0] state;
    logic        level;
    int          run;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h85eb_ca6b);
      level = 1'b0;
      run = 0;
      for (int j = 0; j < MAX_CYCLES; j++) begin
        if (run == 0) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          run = 1 + int'(state[4:0]);
          level = ~level;
        end
        pattern[c][j] = level;
        run--;
      end
    end
  end

  initial begin
    forever begin
      #(PERIOD / 2.0);
      scan_clk = 1'b1;
      #(PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  end

  // Strobe and apply after the falling edge, so that a chain of N flops shows its first bit
  // after N cycles whichever edge its flops use
  initial begin
    #(PERIOD / 4.0);
    if (cycles == 0) $fatal(1, "scan shift: no chains");
    for (int j = 0; j < cycles; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][j] = scan_out[c];
        scan_in[c] = pattern[c][j];
      end
      #(PERIOD);
    end
    $display("scan shift: %0d cycles shifted at %0t", cycles, $time);
    report();
    $finish;
  end

  // Latency of the pattern at one chain's output, or -1 when it never appears whole
  function automatic int latency(input int c, input bit inverted);
    logic [MAX_CYCLES-1:0] sent;
    logic [MAX_CYCLES-1:0] seen;
    int j;
    sent = pattern[c];
    seen = observed[c];
    for (int d = 0; d <= cycles - MARGIN / 4; d++) begin
      j = cycles - 1;
      while (j >= d) begin
        if (seen[j] !== (sent[j - d] ^ inverted)) break;
        j--;
      end
      if (j < d) return d;
    end
    return -1;
  endfunction

  task automatic report();
    int passed;
    passed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int whole;
      int flipped;
      string polarity;
      string verdict;
      whole = latency(c, 1'b0);
      flipped = latency(c, 1'b1);
      polarity = expected_inverted[c] ? "inverted" : "whole";
      if ((expected_inverted[c] ? flipped : whole) == expected_cycles[c]) begin
        verdict = "PASS";
        passed++;
      end else if (whole < 0 && flipped < 0) begin
        verdict = "FAIL, the pattern never came out";
      end else if (whole >= 0) begin
        verdict = $sformatf("FAIL, came out whole after %0d cycles", whole);
      end else begin
        verdict = $sformatf("FAIL, came out inverted after %0d cycles", flipped);
      end
      $display("scan_in[%0d] -> scan_out[%0d]: %0d cycles expected, %s: %s", c, c, expected_cycles[c],
               polarity, verdict);
    end
    $display("SCAN SHIFT %s: %0d/%0d chains passed", passed == CHAINS ? "PASS" : "FAIL", passed, CHAINS);
  endtask

endmodule
