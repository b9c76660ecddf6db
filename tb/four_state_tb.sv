// Four-state run of the sqm_top netlist: no control output may be unknown once the resets are out
`timescale 1ps / 1ps

module four_state_tb;

  localparam int PORTS = 8;
  localparam realtime CORE_PERIOD = 1066.7;
  localparam realtime FAST_PERIOD = 1241.2;
  localparam realtime SLOW_PERIOD = 3103.0;
  localparam realtime APB_PERIOD = 10000.0;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam realtime RESET_TIME = 200000.0;
  localparam realtime SETTLE_TIME = 100000.0;
  localparam realtime RUN_TIME = 2000000.0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_fast_clk [PORTS];
  logic rx_slow_clk [PORTS];
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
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
  logic         egress_ready = 1'b0;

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
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Clocks, each PCS pair with its own phase
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD / 2.0) pclk = ~pclk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  for (genvar p = 0; p < PORTS; p++) begin : g_pcs
    initial begin
      rx_fast_clk[p] = 1'b0;
      #(97.0 * p + 131.0);
      forever #(FAST_PERIOD / 2.0) rx_fast_clk[p] = ~rx_fast_clk[p];
    end

    initial begin
      rx_slow_clk[p] = 1'b0;
      #(233.0 * p + 59.0);
      forever #(SLOW_PERIOD / 2.0) rx_slow_clk[p] = ~rx_slow_clk[p];
    end

    // Random words on the FAST clock, which the rate select picks after reset. Frames come out
    // short or with a bad FCS and are dropped, which is enough to move the write side.
    initial begin
      logic [31:0] draw;
      rx_rst_n[p] = 1'b0;
      rx_data[p] = '0;
      rx_keep[p] = '0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_err[p] = 1'b0;
      rx_valid[p] = 1'b0;
      rx_ts[p] = '0;
      forever begin
        @(negedge rx_fast_clk[p]);
        draw = random_word();
        rx_data[p] = random_word();
        rx_valid[p] = draw[0] | draw[1];
        rx_sop[p] = draw[7:2] == 6'd0;
        rx_eop[p] = draw[13:8] == 6'd0;
        rx_keep[p] = rx_eop[p] ? 4'hf >> draw[15:14] : 4'hf;
        rx_err[p] = draw[23:16] == 8'd0;
        rx_ts[p] = 48'($time / 1000);
      end
    end
  end

  // Sink that stalls at random
  always @(negedge core_clk) egress_ready = random_word() % 4 != 0;

  // Resets, all asserted from time zero and released apart from each other and from clock edges
  realtime release_time = 0.0;

  initial begin
    #(RESET_TIME);
    presetn = 1'b1;
    #(1317.0);
    core_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      #(411.0);
      rx_rst_n[p] = 1'b1;
    end
    release_time = $realtime;
  end

  // APB accesses
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && $realtime < release_time + RUN_TIME);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    wait (release_time > 0.0);
    #(SETTLE_TIME);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b1, 12'h01C, 32'd1000);
    apb_access(1'b0, 12'h01C, '0);
    apb_access(1'b0, 12'h0F0, '0);
    apb_access(1'b1, 12'h008, 32'h4);
    apb_access(1'b0, 12'h100, '0);
    apb_access(1'b1, 12'h040, 32'h13);
    apb_access(1'b0, 12'h044, '0);
  end

  // Control outputs
  // Every output is control except egress_data and egress_ts, which have no reset value and are
  // meaningful only with egress_valid. egress_keep, egress_sop, egress_eop and egress_port are 0
  // until the first word, so they are checked in every cycle. scan_out shows the last flop of
  // each chain outside shift mode and is checked too, because an unknown pin reaches the
  // chip-level simulation.
  localparam int CONTROLS = 20 + 16 + 3 + 1 + 1 + 1 + 32 + 1 + 1;

  wire [CONTROLS-1:0] controls = {scan_out, egress_keep, egress_port, egress_sop, egress_eop,
                                  egress_valid, apb_prdata, apb_pready, apb_pslverr};

  function automatic string control_name(input int bit_index);
    if (bit_index < 1) return "apb_pslverr";
    if (bit_index < 2) return "apb_pready";
    if (bit_index < 34) return $sformatf("apb_prdata[%0d]", bit_index - 2);
    if (bit_index < 35) return "egress_valid";
    if (bit_index < 36) return "egress_eop";
    if (bit_index < 37) return "egress_sop";
    if (bit_index < 40) return $sformatf("egress_port[%0d]", bit_index - 37);
    if (bit_index < 56) return $sformatf("egress_keep[%0d]", bit_index - 40);
    return $sformatf("scan_out[%0d]", bit_index - 56);
  endfunction

  // Checked at every falling edge of core_clk, the fastest clock, once the resets have settled
  int          cycles = 0;
  int          unknown_samples = 0;
  bit          unknown [CONTROLS];
  realtime     first_unknown [CONTROLS];

  always @(negedge core_clk) begin
    if (release_time > 0.0 && $realtime >= release_time + SETTLE_TIME) begin
      cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          unknown_samples++;
          if (!unknown[i]) first_unknown[i] = $realtime;
          unknown[i] = 1'b1;
        end
      end
    end
  end

  initial begin
    int outputs;
    wait (release_time > 0.0);
    #(SETTLE_TIME + RUN_TIME);
    outputs = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i]) begin
        outputs++;
        if (outputs <= 40) begin
          $display("%s unknown, first at %0.3f ns", control_name(i), first_unknown[i] / 1000.0);
        end
      end
    end
    $display("FOUR STATE %s: %0d control outputs checked in %0d cycles, %0d unknown (%0d samples)",
             outputs == 0 && cycles > 0 ? "PASS" : "FAIL", CONTROLS, cycles, outputs, unknown_samples);
    $finish;
  end

endmodule
