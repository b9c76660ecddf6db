// Top-level testbench of sqm_top, selected by +test=NAME
module sqm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int FEEDS = 4;
  localparam real FAST_PERIOD = 1.2412;
  localparam real SLOW_PERIOD = 3.1030;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_CMD = 12'h008;
  localparam bit [11:0] REG_RATE_SEL = 12'h010;
  localparam bit [11:0] REG_PORT_ENABLE = 12'h014;
  localparam bit [11:0] REG_FEED_ENABLE = 12'h018;
  localparam bit [11:0] REG_MERGE_HOLD = 12'h01C;
  localparam bit [11:0] REG_FEED_ID = 12'h020;
  localparam bit [11:0] REG_FEED_HOLD = 12'h030;
  localparam bit [11:0] REG_STAT_SEL = 12'h040;
  localparam bit [11:0] REG_STAT_VALUE = 12'h044;
  localparam bit [11:0] REG_FEED_CNT = 12'h100;
  localparam bit [11:0] REG_MERGE_TIMEOUTS = 12'h200;
  localparam bit [11:0] REG_FEED_TIMEOUTS = 12'h220;
  localparam bit [11:0] REG_EGRESS_FRAMES = 12'h240;
  localparam bit [31:0] ID_VALUE = 32'h5351_4D01;
  localparam bit [31:0] FEED_HOLD_RESET = 32'h04D0_01F0;

  localparam bit [31:0] CMD_APPLY_CORE = 32'h1;
  localparam bit [31:0] CMD_APPLY_RATE = 32'h2;
  localparam bit [31:0] CMD_SNAPSHOT = 32'h4;

  // Frame variants
  localparam int KIND_SEQUENCED = 0;
  localparam int KIND_ETHERTYPE = 1;
  localparam int KIND_VERSION = 2;
  localparam int KIND_PROTOCOL = 3;
  localparam int KIND_BAD_FCS = 4;

  // Model codes
  localparam int FATE_CERTAIN = 0;
  localparam int FATE_CAPACITY = 1;
  localparam int FATE_RESET = 2;
  localparam int FATE_VOID = 3;
  localparam int V_PASS = 1;
  localparam int V_DUPLICATE = 2;
  localparam int V_LATE = 3;
  localparam int V_MISMATCH = 4;
  localparam int V_DISABLED = 5;
  localparam int V_DROPPED = 6;
  localparam int V_ABSENT = 7;
  localparam int V_VOID = 8;

  // Egress ready modes
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;

  // Clocks and resets
  real core_period = 1.0667;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic apb_clk;
  bit clocks_parked = 1'b0;
  logic rx_fast_clk [PORTS];
  logic rx_slow_clk [PORTS];
  bit rx_clock_stop [PORTS];
  // High before the bench drives it low at time 0, so the power-up reset is an edge and the
  // reset synchronizers assert before the first core_clk edge. The engine's latency assertions
  // rely on it, since the state before a reset is arbitrary.
  logic core_rst_n = 1'b1;
  logic presetn = 1'b0;
  logic rx_rst_n [PORTS];
  int phase_seed = 1;

  // PCS side
  logic [31:0] rx_data [PORTS];
  logic [3:0] rx_keep [PORTS];
  logic rx_sop [PORTS];
  logic rx_eop [PORTS];
  logic rx_err [PORTS];
  logic rx_valid [PORTS];
  logic [47:0] rx_ts [PORTS];

  // Egress
  logic [127:0] egress_data;
  logic [15:0] egress_keep;
  logic egress_sop;
  logic egress_eop;
  logic [47:0] egress_ts;
  logic [2:0] egress_port;
  logic egress_valid;
  logic egress_ready = 1'b1;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan held off
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // The APB master follows the clock that the DUT's APB side runs on
  assign apb_clk = scan_mode ? scan_clk : pclk;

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

  sqm_model u_model ();

  // Run bookkeeping
  string test_name = "workload";
  int error_count = 0;
  bit [47:0] ts_base = 48'h0000_1000_0000;

  // Frames on the PCS side
  class tx_frame;
    int port;
    byte unsigned data[];
    int error_word = -1;
    bit open_end;
    bit stray;
    bit stray_eop;
    real start_ns;
    int gap;
    int stall_word = -1;
    int stall_cycles;
    int fate;
    int id = -1;
    bit [47:0] ts;
    real sop_ns;
    real eop_ns = -1.0;
    bit hold_in_reset;
    real queued_ns;
    bit [31:0] seq;
    int feed = -1;
  endclass

  tx_frame tx_queue [PORTS][$];
  tx_frame tx_current [PORTS];
  int tx_word [PORTS];
  int tx_idle [PORTS];
  bit tx_stalled [PORTS];
  bit rx_rate [PORTS];
  longint rx_cycle [PORTS];
  int eop_count [PORTS];
  int fate_floor [PORTS];
  real fate_floor_until [PORTS];
  real rx_reset_at [PORTS];
  real rx_release_at [PORTS];
  real rx_reset_length [PORTS];
  int rx_reset_countdown [PORTS];
  int rx_reset_after_eop [PORTS];
  real rx_reset_time [PORTS];
  real rx_release_time [PORTS];
  real rx_fall_ns [PORTS];

  tx_frame sent[$];
  int sent_index [bit [63:0]];

  // Egress side
  int ready_mode = READY_ON;
  int ready_percent = 50;
  longint core_cycle = 0;
  bit egress_open = 1'b0;
  byte unsigned out_bytes[$];
  bit [47:0] out_ts;
  bit [2:0] out_port;
  longint out_sop_cycle;
  real out_sop_ns;
  longint egress_words = 0;
  int egress_frames_total = 0;
  int egress_frames_since_reset = 0;
  int egress_reset_cycles = 0;
  bit order_check = 1'b1;
  bit order_valid = 1'b0;
  bit [47:0] last_ts;
  bit [2:0] last_port;
  longint out_cycle [int];
  real out_ns [int];
  int port_output_count [PORTS];
  int last_output_id = -1;

  // Bench procedures
  class sqm_bench;

    function void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("[%0.3f ns] ERROR %s: %s", $realtime, test_name, message);
      if (error_count == 40) begin
        $display("BENCH FAIL (%s: stopped after %0d errors)", test_name, error_count);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
    endfunction

    // Shared ns counter seen by every port
    function bit [47:0] ts_now();
      return ts_base + 48'($rtoi($realtime));
    endfunction

    function real clock_phase(int index, real period);
      int unsigned mix;
      mix = (32'(index) * 32'h9E37_79B9) ^ (32'(phase_seed) * 32'h85EB_CA6B);
      mix = mix ^ (mix >> 13);
      return period * real'(mix % 1000) / 1000.0;
    endfunction

    function bit [63:0] frame_key(bit [47:0] ts, int port);
      return {ts, 13'd0, 3'(port)};
    endfunction

    function bit [3:0] keep_for(int bytes);
      case (bytes)
        1: return 4'b0001;
        2: return 4'b0011;
        3: return 4'b0111;
        default: return 4'b1111;
      endcase
    endfunction

    function void register_frame(int p, tx_frame frame);
      int fate;
      fate = frame.fate;
      if ($realtime < fate_floor_until[p] && fate_floor[p] > fate)
        fate = fate_floor[p];
      frame.port = p;
      frame.fate = fate;
      frame.ts = rx_ts[p];
      frame.sop_ns = $realtime;
      frame.id = u_model.state.add_frame(p, frame.ts, frame.data, frame.error_word >= 0 || frame.open_end, fate);
      if (frame.id != sent.size())
        fail("model and bench frame numbering differ");
      sent.push_back(frame);
      sent_index[frame_key(frame.ts, p)] = frame.id;
    endfunction

    // Raise the fate of the port's recent frames, and of those that start before until_ns
    function void mark_port(int p, real since_ns, real until_ns, int fate);
      for (int i = sent.size() - 1; i >= 0; i--) begin
        if (sent[i].sop_ns < since_ns)
          break;
        if (sent[i].port == p && sent[i].fate < fate) begin
          sent[i].fate = fate;
          u_model.state.set_fate(sent[i].id, fate);
        end
      end
      if (fate_floor_until[p] < until_ns || fate_floor[p] < fate) begin
        fate_floor[p] = fate;
        fate_floor_until[p] = until_ns;
      end
    endfunction

    function void on_rx_reset(int p);
      rx_reset_time[p] = $realtime;
      mark_port(p, $realtime - 2000.0, $realtime + rx_reset_length[p] + 1000.0, FATE_RESET);
      u_model.state.rx_reset(p);
    endfunction

    // One rx cycle of port p, driven at the falling edge of its selected clock
    function void rx_step(int p);
      tx_frame frame;
      int words;
      int w;
      rx_cycle[p]++;
      rx_ts[p] = ts_now();
      rx_valid[p] = 1'b0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_err[p] = 1'b0;
      rx_keep[p] = 4'h0;
      rx_data[p] = $urandom();

      if (rx_reset_countdown[p] > 0) begin
        rx_reset_countdown[p]--;
        if (rx_reset_countdown[p] == 0)
          rx_reset_at[p] = $realtime;
      end
      if (rx_reset_at[p] >= 0.0 && $realtime >= rx_reset_at[p]) begin
        rx_rst_n[p] = 1'b0;
        rx_reset_at[p] = -1.0;
        rx_release_at[p] = $realtime + rx_reset_length[p];
        on_rx_reset(p);
      end else if (!rx_rst_n[p] && rx_release_at[p] >= 0.0 && $realtime >= rx_release_at[p] - 0.0005) begin
        rx_rst_n[p] = 1'b1;
        rx_release_at[p] = -1.0;
        rx_release_time[p] = $realtime;
      end

      if (tx_current[p] == null) begin
        if (tx_queue[p].size() == 0 || tx_queue[p][0].start_ns > $realtime)
          return;
        if (tx_queue[p][0].hold_in_reset && !(rx_rst_n[p] && rx_release_time[p] > tx_queue[p][0].queued_ns))
          return;
        tx_current[p] = tx_queue[p].pop_front();
        tx_word[p] = 0;
        tx_idle[p] = tx_current[p].gap;
        tx_stalled[p] = 1'b0;
      end
      frame = tx_current[p];
      if (tx_idle[p] > 0) begin
        tx_idle[p]--;
        return;
      end
      w = tx_word[p];
      if (w == frame.stall_word && !tx_stalled[p] && frame.stall_cycles > 0) begin
        tx_stalled[p] = 1'b1;
        tx_idle[p] = frame.stall_cycles - 1;
        return;
      end

      words = (frame.data.size() + 3) / 4;
      for (int lane = 0; lane < 4; lane++)
        if (4 * w + lane < frame.data.size())
          rx_data[p][8*lane +: 8] = frame.data[4*w + lane];
      rx_keep[p] = (w == words - 1 && !(frame.stray && !frame.stray_eop)) ? keep_for(frame.data.size() - 4 * w) : 4'hF;
      rx_valid[p] = 1'b1;
      rx_sop[p] = (w == 0) && !frame.stray;
      rx_eop[p] = (w == words - 1) && !frame.open_end && (!frame.stray || frame.stray_eop);
      rx_err[p] = (w == frame.error_word);
      if (w == 0 && !frame.stray)
        register_frame(p, frame);
      tx_word[p] = w + 1;
      if (tx_word[p] == words) begin
        frame.eop_ns = $realtime;
        eop_count[p]++;
        tx_current[p] = null;
        if (rx_reset_after_eop[p] >= 0) begin
          rx_reset_countdown[p] = rx_reset_after_eop[p] + 1;
          rx_reset_after_eop[p] = -1;
          if (rx_reset_countdown[p] == 1) begin
            rx_reset_countdown[p] = 0;
            rx_reset_at[p] = $realtime + 0.001;
          end
        end
      end
    endfunction

    function bit tx_busy(int p);
      return tx_queue[p].size() != 0 || tx_current[p] != null;
    endfunction

    function bit any_tx_busy();
      for (int p = 0; p < PORTS; p++)
        if (tx_busy(p) && !rx_clock_stop[p])
          return 1;
      return 0;
    endfunction

    function bit choose_ready();
      case (ready_mode)
        READY_OFF: return 1'b0;
        READY_RANDOM: return $urandom_range(99) < ready_percent;
        default: return 1'b1;
      endcase
    endfunction

    function void finish_frame();
      bit [63:0] key;
      int id;
      tx_frame frame;
      key = frame_key(out_ts, int'(out_port));
      if (!sent_index.exists(key)) begin
        fail($sformatf("egress frame of port %0d ts %h, %0d bytes, matches no frame sent", out_port, out_ts,
                       out_bytes.size()));
        return;
      end
      id = sent_index[key];
      frame = sent[id];
      if (out_bytes.size() != frame.data.size() - 4)
        fail($sformatf("frame %0d (port %0d ts %h) left with %0d bytes, expected %0d", id, out_port, out_ts,
                       out_bytes.size(), frame.data.size() - 4));
      else
        foreach (out_bytes[i])
          if (out_bytes[i] != frame.data[i]) begin
            fail($sformatf("frame %0d (port %0d ts %h) byte %0d is %h, expected %h", id, out_port, out_ts, i,
                           out_bytes[i], frame.data[i]));
            break;
          end
      if (u_model.state.seen_of(id) > 0)
        fail($sformatf("frame %0d (port %0d ts %h) left the egress twice", id, out_port, out_ts));
      u_model.state.note_output(id);
      out_cycle[id] = out_sop_cycle;
      out_ns[id] = out_sop_ns;
      port_output_count[out_port]++;
      last_output_id = id;
      if (order_check && order_valid) begin
        bit [47:0] step;
        step = out_ts - last_ts;
        if (step[47] || (step == 0 && out_port <= last_port))
          fail($sformatf("order: port %0d ts %h left after port %0d ts %h", out_port, out_ts, last_port, last_ts));
      end
      order_valid = 1'b1;
      last_ts = out_ts;
      last_port = out_port;
    endfunction

    function void egress_transfer();
      egress_words++;
      if (egress_sop) begin
        a_sop_closed: assert (!egress_open)
        else $error("egress SOP while port %0d ts %h is still open", out_port, out_ts);
        egress_open = 1'b1;
        out_bytes.delete();
        out_ts = egress_ts;
        out_port = egress_port;
        out_sop_cycle = core_cycle;
        out_sop_ns = $realtime;
      end else begin
        a_word_in_frame: assert (egress_open)
        else $error("egress word without SOP");
        if (!egress_open)
          return;
        if (egress_ts != out_ts || egress_port != out_port)
          fail("egress_ts or egress_port changed inside a frame");
      end
      for (int j = 0; j < 16; j++)
        if (egress_keep[j])
          out_bytes.push_back(egress_data[8*j +: 8]);
      if (egress_eop) begin
        egress_open = 1'b0;
        egress_frames_total++;
        egress_frames_since_reset++;
        finish_frame();
      end
    endfunction

    // Frame contents
    bit [31:0] crc_table [256];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        expected_timeouts[p] = 0;
        expected_feed_timeouts[p] = 0;
      end
      for (int f = 0; f < FEEDS; f++)
        next_number[f] = 0;
      counter_bases_to_zero();
      for (int i = 0; i < 256; i++) begin
        bit [31:0] c;
        c = i;
        for (int k = 0; k < 8; k++)
          c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
        crc_table[i] = c;
      end
    endfunction

    function void put(ref byte unsigned data[], input int index, input byte unsigned value);
      if (index < data.size())
        data[index] = value;
    endfunction

    function void build_frame(ref byte unsigned data[], input bit [15:0] feed_id, input bit [31:0] seq,
                                        input int length, input int kind = KIND_SEQUENCED);
      bit [31:0] crc;
      data = new[length];
      foreach (data[i])
        data[i] = 8'($urandom());
      put(data, 0, 8'h01);
      put(data, 1, 8'h00);
      put(data, 2, 8'h5E);
      put(data, 6, 8'h02);
      put(data, 12, 8'h08);
      put(data, 13, 8'h00);
      put(data, 14, 8'h45);
      put(data, 15, 8'h00);
      put(data, 16, 8'((length - 18) >> 8));
      put(data, 17, 8'(length - 18));
      put(data, 22, 8'd61);
      put(data, 23, 8'd17);
      put(data, 38, 8'((length - 38) >> 8));
      put(data, 39, 8'(length - 38));
      put(data, 42, feed_id[15:8]);
      put(data, 43, feed_id[7:0]);
      put(data, 44, seq[31:24]);
      put(data, 45, seq[23:16]);
      put(data, 46, seq[15:8]);
      put(data, 47, seq[7:0]);
      case (kind)
        KIND_ETHERTYPE: begin
          put(data, 12, 8'h86);
          put(data, 13, 8'hDD);
        end
        KIND_VERSION: put(data, 14, 8'h46);
        KIND_PROTOCOL: put(data, 23, 8'd6);
        default: ;
      endcase
      if (length < 5)
        return;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < length - 4; i++)
        crc = crc_table[(crc ^ data[i]) & 8'hFF] ^ (crc >> 8);
      crc = ~crc;
      for (int i = 0; i < 4; i++)
        data[length - 4 + i] = crc[8*i +: 8];
      if (kind == KIND_BAD_FCS)
        data[length - 1 - $urandom_range(3)] ^= 8'(1 << $urandom_range(7));
    endfunction

    function tx_frame enqueue(int p, const ref byte unsigned data[], input real start_ns = 0.0,
                                        input int gap = 0, input int fate = FATE_CERTAIN);
      tx_frame frame;
      frame = new;
      frame.port = p;
      frame.data = data;
      frame.start_ns = start_ns;
      frame.gap = gap;
      frame.fate = fate;
      frame.queued_ns = $realtime;
      tx_queue[p].push_back(frame);
      return frame;
    endfunction

    // Time on the wire of one frame, with preamble and gap
    function real wire_ns(int p, int length);
      return real'(length + 20) * 8.0 / (rx_rate[p] ? 10.0 : 25.0);
    endfunction

    function int pick_length(int low, int high);
      int roll;
      if (low == high)
        return low;
      roll = $urandom_range(99);
      if (roll < 10)
        return low;
      if (roll < 15)
        return high;
      return $urandom_range(high, low);
    endfunction

    // Numbers first, first+step, ... of feed f on the paths in mask (bit 0 = A, bit 1 = B)
    task feed_stream(int f, bit [1:0] paths, bit [15:0] id, bit [31:0] first, int step, int count,
                               int length_low, int length_high, real start_ns, real load, real offset_b_ns,
                               int fate, output real end_ns);
      real t;
      byte unsigned data[];
      t = start_ns;
      for (int i = 0; i < count; i++) begin
        int length;
        tx_frame frame;
        length = pick_length(length_low, length_high);
        build_frame(data, id, first + 32'(i * step), length);
        if (paths[0]) begin
          frame = enqueue(f, data, t + (offset_b_ns < 0.0 ? -offset_b_ns : 0.0), 0, fate);
          frame.seq = first + 32'(i * step);
          frame.feed = f;
        end
        if (paths[1]) begin
          frame = enqueue(f + 4, data, t + (offset_b_ns > 0.0 ? offset_b_ns : 0.0), 0, fate);
          frame.seq = first + 32'(i * step);
          frame.feed = f;
        end
        t += wire_ns(paths[0] ? f : f + 4, length) / load;
      end
      end_ns = t;
    endtask

    // APB master, driven at the falling edge of pclk (scan_clk in scan mode)
    real apb_last_end = -1.0;

    task apb_transfer(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                      output bit slverr, input bit immediate = 1'b0);
      int waits;
      if (!immediate && $realtime != apb_last_end)
        @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      @(posedge apb_clk);
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        #(PCLK_PERIOD / 2.0 - 0.05);
        if (apb_pready)
          break;
        waits++;
        if (waits > 64) begin
          fail($sformatf("APB access to %h never completed", address));
          break;
        end
        @(negedge apb_clk);
      end
      rdata = apb_prdata;
      slverr = apb_pslverr;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_last_end = $realtime;
    endtask

    task apb_write(bit [11:0] address, bit [31:0] value, input bit immediate = 1'b0);
      bit [31:0] rdata;
      bit slverr;
      apb_transfer(1'b1, address, value, rdata, slverr, immediate);
      if (slverr)
        fail($sformatf("APB write to %h answered with pslverr", address));
    endtask

    task apb_read(bit [11:0] address, output bit [31:0] value, input bit immediate = 1'b0);
      bit slverr;
      apb_transfer(1'b0, address, 32'h0, value, slverr, immediate);
      if (slverr)
        fail($sformatf("APB read of %h answered with pslverr", address));
    endtask

    task apb_expect(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      apb_read(address, value);
      if (value !== expected)
        fail($sformatf("%s (%h) reads %h, expected %h", what, address, value, expected));
    endtask

    task apb_expect_error(bit [11:0] address, bit write);
      bit [31:0] value;
      bit slverr;
      apb_transfer(write, address, 32'hDEAD_BEEF, value, slverr);
      if (!slverr)
        fail($sformatf("unmapped %s of %h gave no pslverr", write ? "write" : "read", address));
    endtask

    task wait_status_clear(bit [31:0] mask, string what, int limit = 400);
      bit [31:0] status;
      for (int i = 0; i < limit; i++) begin
        apb_read(REG_STATUS, status);
        if ((status & mask) == 0)
          return;
      end
      fail($sformatf("STATUS bits %h (%s) never cleared, STATUS %h", mask, what, status));
    endtask

    // Configuration, as the APB shadows and the core working copies
    bit [7:0] shadow_rate = 8'h00;
    bit [7:0] shadow_ports = 8'hFF;
    bit [3:0] shadow_feeds = 4'hF;
    bit [15:0] shadow_hold = 16'd2048;
    bit [31:0] shadow_feed_hold = FEED_HOLD_RESET;
    bit [31:0] work_feed_hold = FEED_HOLD_RESET;
    bit [15:0] shadow_id [FEEDS] = '{16'd0, 16'd1, 16'd2, 16'd3};
    bit [7:0] work_ports = 8'hFF;
    bit [3:0] work_feeds = 4'hF;
    bit [15:0] work_id [FEEDS] = '{16'd0, 16'd1, 16'd2, 16'd3};

    function void shadows_to_defaults();
      shadow_rate = 8'h00;
      shadow_ports = 8'hFF;
      shadow_feeds = 4'hF;
      shadow_hold = 16'd2048;
      shadow_feed_hold = FEED_HOLD_RESET;
      for (int f = 0; f < FEEDS; f++)
        shadow_id[f] = 16'(f);
    endfunction

    function void counter_bases_to_zero();
      for (int f = 0; f < FEEDS; f++)
        for (int k = 0; k < 6; k++) begin
          base_snap[f][k] = 0;
          base_model[f][k] = 0;
          base_slack[f][k] = 0;
        end
    endfunction

    function void work_to_defaults();
      work_ports = 8'hFF;
      work_feeds = 4'hF;
      work_feed_hold = FEED_HOLD_RESET;
      for (int f = 0; f < FEEDS; f++)
        work_id[f] = 16'(f);
    endfunction

    // Frames that ended before the command are tested with the old configuration
    task apply_core();
      real start;
      start = $realtime;
      apb_write(REG_CMD, CMD_APPLY_CORE);
      wait_status_clear(32'h1, "core apply");
      for (int id = checked_upto; id < sent.size(); id++)
        if (sent[id].eop_ns >= 0.0 && sent[id].eop_ns < start)
          u_model.state.set_ready(id);
      u_model.state.decide(1'b1);
      work_ports = shadow_ports;
      work_feeds = shadow_feeds;
      work_id = shadow_id;
      work_feed_hold = shadow_feed_hold;
      u_model.state.set_config(work_ports, work_feeds, work_id[0], work_id[1], work_id[2], work_id[3]);
    endtask

    task configure(bit [7:0] ports, bit [3:0] feeds, bit [15:0] id0, bit [15:0] id1, bit [15:0] id2,
                             bit [15:0] id3, bit [15:0] hold = 16'd2048);
      shadow_ports = ports;
      shadow_feeds = feeds;
      shadow_id = '{id0, id1, id2, id3};
      shadow_hold = hold;
      apb_write(REG_PORT_ENABLE, 32'(ports));
      apb_write(REG_FEED_ENABLE, 32'(feeds));
      apb_write(REG_MERGE_HOLD, 32'(hold));
      for (int f = 0; f < FEEDS; f++)
        apb_write(REG_FEED_ID + 12'(4 * f), 32'(shadow_id[f]));
      apply_core();
    endtask

    // FEED_HOLD limits in core cycles, FAST and SLOW
    task set_feed_hold(int fast, int slow);
      shadow_feed_hold = {4'd0, 12'(slow), 4'd0, 12'(fast)};
      apb_write(REG_FEED_HOLD, shadow_feed_hold);
      apply_core();
    endtask

    // Rate change, with traffic stopped
    task set_rates(bit [7:0] rates);
      shadow_rate = rates;
      apb_write(REG_RATE_SEL, 32'(rates));
      apb_write(REG_CMD, CMD_APPLY_RATE);
      wait_status_clear(32'h2, "rate apply");
      #60.0;
      for (int p = 0; p < PORTS; p++)
        rx_rate[p] = rates[p];
      #30.0;
    endtask

    // Counters
    bit [31:0] snap_feed [FEEDS][6];
    bit [31:0] snap_timeouts [PORTS];
    bit [31:0] snap_feed_timeouts [PORTS];
    bit [31:0] snap_egress;
    int checked_upto = 0;
    int expected_timeouts [PORTS];
    int expected_feed_timeouts [PORTS];
    bit [31:0] base_snap [FEEDS][6];
    bit [31:0] base_model [FEEDS][6];
    int base_slack [FEEDS][6];

    task take_snapshot(bit everything = 1'b1);
      apb_write(REG_CMD, CMD_SNAPSHOT);
      wait_status_clear(32'h4, "snapshot");
      for (int f = 0; f < FEEDS; f++)
        for (int k = 0; k < 6; k++)
          if (everything || f == 0)
            apb_read(REG_FEED_CNT + 12'(32 * f + 4 * k), snap_feed[f][k]);
      if (!everything)
        return;
      for (int p = 0; p < PORTS; p++)
        apb_read(REG_MERGE_TIMEOUTS + 12'(4 * p), snap_timeouts[p]);
      for (int p = 0; p < PORTS; p++)
        apb_read(REG_FEED_TIMEOUTS + 12'(4 * p), snap_feed_timeouts[p]);
      apb_read(REG_EGRESS_FRAMES, snap_egress);
    endtask

    function longint decisions(int f);
      return longint'(snap_feed[f][0]) + longint'(snap_feed[f][1]) + longint'(snap_feed[f][2]) +
             longint'(snap_feed[f][4]);
    endfunction

    task read_stat(int p, int k, output bit [31:0] value);
      apb_write(REG_STAT_SEL, {25'd0, 3'(p), 4'(k)});
      wait_status_clear(32'h8, "partition counter read");
      apb_read(REG_STAT_VALUE, value);
    endtask

    // Quiet: nothing left to send and the egress idle for a while
    task wait_tx_done(real limit_ns = 2.0e6);
      real deadline;
      deadline = $realtime + limit_ns;
      while (any_tx_busy()) begin
        #20.0;
        if ($realtime > deadline) begin
          fail("traffic did not drain");
          return;
        end
      end
    endtask

    task quiesce(int idle_cycles = 300);
      int idle;
      wait_tx_done();
      idle = 0;
      for (int i = 0; idle < idle_cycles; i++) begin
        @(negedge core_clk);
        idle = (egress_valid === 1'b1) ? 0 : idle + 1;
        if (i > 400000) begin
          fail("egress never went idle");
          return;
        end
      end
    endtask

    function string describe(int id);
      return $sformatf("frame %0d port %0d ts %h seq %h sent at %0.1f ns fate %0d verdict %0d seen %0d", id,
                       sent[id].port, sent[id].ts, u_model.state.seq_of(id), sent[id].sop_ns, u_model.state.fate_of(id),
                       u_model.state.verdict_of(id), u_model.state.seen_of(id));
    endfunction

    task check_frames(string tag);
      int wrong;
      u_model.state.decide();
      if ($test$plusargs("verdicts"))
        for (int id = checked_upto; id < sent.size(); id++)
          $display("  %s", describe(id));
      wrong = 0;
      for (int id = checked_upto; id < sent.size(); id++) begin
        int verdict;
        int seen;
        verdict = u_model.state.verdict_of(id);
        seen = u_model.state.seen_of(id);
        if (verdict == V_VOID)
          continue;
        if ((verdict == V_PASS) != (seen == 1)) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("%s: %s %s", tag, verdict == V_PASS ? "expected on egress, missing:" :
                           "not expected on egress:", describe(id)));
        end
      end
      if (wrong > 8)
        fail($sformatf("%s: %0d frames in all differ from the model", tag, wrong));
      checked_upto = sent.size();
    endtask

    function void compare_feed(string tag, int f);
      string names [6] = '{"passed", "duplicate", "late", "gap", "mismatch", "disabled"};
      for (int k = 0; k < 6; k++) begin
        bit [31:0] expected;
        bit [31:0] over;
        int slack;
        expected = u_model.state.feed_count[f][k] - base_model[f][k];
        slack = u_model.state.feed_slack[f][k] - base_slack[f][k];
        over = (snap_feed[f][k] - base_snap[f][k]) - expected;
        if (over > 32'(slack))
          fail($sformatf("%s: feed %0d %s counter grew by %0d, model %0d (+%0d)", tag, f, names[k],
                         snap_feed[f][k] - base_snap[f][k], expected, slack));
        base_snap[f][k] = snap_feed[f][k];
        base_model[f][k] = u_model.state.feed_count[f][k];
        base_slack[f][k] = u_model.state.feed_slack[f][k];
      end
    endfunction

    task check_feed_counters(string tag);
      take_snapshot();
      for (int f = 0; f < FEEDS; f++)
        compare_feed(tag, f);
      if (snap_egress != 32'(egress_frames_since_reset))
        fail($sformatf("%s: EGRESS_FRAMES is %0d, %0d frames seen", tag, snap_egress, egress_frames_since_reset));
      for (int p = 0; p < PORTS; p++)
        if (snap_timeouts[p] != 32'(expected_timeouts[p]))
          fail($sformatf("%s: MERGE_TIMEOUTS[%0d] is %0d, expected %0d", tag, p, snap_timeouts[p],
                         expected_timeouts[p]));
      for (int p = 0; p < PORTS; p++)
        if (snap_feed_timeouts[p] != 32'(expected_feed_timeouts[p]))
          fail($sformatf("%s: FEED_TIMEOUTS[%0d] is %0d, expected %0d", tag, p, snap_feed_timeouts[p],
                         expected_feed_timeouts[p]));
    endtask

    // Directed cases on feed 0: frames and feed 0's counters only
    task check_feed0(string tag, int idle_cycles = 300);
      quiesce(idle_cycles);
      check_frames(tag);
      take_snapshot(1'b0);
      note($sformatf("%s: passed %0d, duplicate %0d, late %0d, gap %0d", tag, snap_feed[0][0] - base_snap[0][0],
                     snap_feed[0][1] - base_snap[0][1], snap_feed[0][2] - base_snap[0][2],
                     snap_feed[0][3] - base_snap[0][3]));
      compare_feed(tag, 0);
    endtask

    // Figures of a directed case: feed 0's counts since its fresh start, and the frames that leave
    function void expect_case(string tag, int from_id, tx_frame leaving[$], int passed, int duplicate, int late,
                                        int gap);
      string names [4] = '{"passed", "duplicate", "late", "gap"};
      int expected [4];
      expected = '{passed, duplicate, late, gap};
      for (int k = 0; k < 4; k++)
        if (snap_feed[0][k] != 32'(expected[k]))
          fail($sformatf("%s: feed 0 %s is %0d, the case expects %0d", tag, names[k], snap_feed[0][k], expected[k]));
      for (int id = from_id; id < sent.size(); id++) begin
        bit listed;
        listed = 1'b0;
        foreach (leaving[i])
          if (leaving[i].id == id)
            listed = 1'b1;
        if (u_model.state.seen_of(id) != int'(listed))
          fail($sformatf("%s: %s %s", tag, listed ? "expected on egress once:" : "not expected on egress:",
                         describe(id)));
      end
    endfunction

    task fresh_start();
      core_reset_pulse(40.0);
      wait_status_clear(32'hF00, "fill after a core reset");
    endtask

    function tx_frame send_bad(int p, bit [31:0] seq, real start_ns);
      byte unsigned data[];
      tx_frame frame;
      build_frame(data, work_id[p % FEEDS], seq, 64, KIND_BAD_FCS);
      frame = enqueue(p, data, start_ns);
      return frame;
    endfunction

    // Counters in the mask are read; with bit 15 set so is every other counter that the model says may be nonzero
    task check_port_counters(string tag, bit [7:0] ports, bit [15:0] counters);
      string names [10] = '{"frames_ok", "bytes_ok", "drop_fcs", "drop_runt", "drop_oversize", "drop_unsequenced",
                            "drop_rx_err", "drop_fifo_full", "drop_desc_full", "drop_not_ready"};
      u_model.state.port_ranges();
      for (int p = 0; p < PORTS; p++) begin
        longint sum;
        if (!ports[p])
          continue;
        sum = 0;
        for (int k = 0; k < 10; k++) begin
          bit [31:0] value;
          if (!counters[k] && !(counters[15] && u_model.state.port_high[p][k] != 0))
            continue;
          read_stat(p, k, value);
          if (k != 1)
            sum += longint'(value);
          if (longint'(value) < u_model.state.port_low[p][k] || longint'(value) > u_model.state.port_high[p][k])
            fail($sformatf("%s: port %0d %s is %0d, model %0d..%0d", tag, p, names[k], value,
                           u_model.state.port_low[p][k], u_model.state.port_high[p][k]));
        end
        if (counters[15] && (sum < u_model.state.port_sum_low[p] || sum > u_model.state.port_sum_high[p]))
          fail($sformatf("%s: port %0d counts %0d frames in all, model %0d..%0d", tag, p, sum,
                         u_model.state.port_sum_low[p], u_model.state.port_sum_high[p]));
      end
    endtask

    task checkpoint(string tag, int idle_cycles = 300, bit [7:0] ports = 8'h00,
                              bit [15:0] counters = 16'h0003);
      quiesce(idle_cycles);
      check_frames(tag);
      check_feed_counters(tag);
      if (ports != 0)
        check_port_counters(tag, ports, counters);
      note($sformatf("%s checked: %0d frames sent, %0d left the egress, %0d errors", tag, sent.size(),
                     egress_frames_total, error_count));
    endtask

    // Bench state back to power-up, for a test that follows another in the same run
    function void clear_bench();
      stop_traffic();
      sent.delete();
      sent_index.delete();
      out_cycle.delete();
      out_ns.delete();
      checked_upto = 0;
      last_output_id = -1;
      ready_mode = READY_ON;
      ready_percent = 50;
      shadows_to_defaults();
      work_to_defaults();
      counter_bases_to_zero();
      for (int p = 0; p < PORTS; p++) begin
        expected_timeouts[p] = 0;
        expected_feed_timeouts[p] = 0;
        rx_clock_stop[p] = 1'b0;
        rx_rate[p] = 1'b0;
        rx_reset_at[p] = -1.0;
        rx_release_at[p] = -1.0;
        rx_reset_countdown[p] = 0;
        rx_reset_after_eop[p] = -1;
        fate_floor[p] = FATE_CERTAIN;
        fate_floor_until[p] = -1.0;
      end
    endfunction

    // Power-up: every reset low, then released past its minimum
    task init_dut(bit [47:0] base);
      bit [31:0] status;
      clear_bench();
      ts_base = base;
      u_model.state.reset_all(base - 48'd1_000_000);
      for (int p = 0; p < PORTS; p++)
        rx_rst_n[p] = 1'b0;
      core_rst_n = 1'b0;
      presetn = 1'b0;
      #30.0;
      for (int p = 0; p < PORTS; p++)
        rx_rst_n[p] = 1'b1;
      #(15.0);
      core_rst_n = 1'b1;
      #(10.0);
      presetn = 1'b1;
      #(20.0);
      apb_expect(REG_ID, ID_VALUE, "ID");
      wait_status_clear(32'hFFFF_FFFF, "fill after reset");
    endtask

    function bit [15:0] run_feed_id(int f);
      return 16'hA000 + 16'(f * 16'h0111) + 16'(phase_seed & 16'h000F);
    endfunction

    // Test helpers
    bit [31:0] next_number [FEEDS];

    function tx_frame send_number(int p, bit [31:0] seq, int length = 64, real start_ns = 0.0,
                                            int fate = FATE_CERTAIN, int gap = 0);
      byte unsigned data[];
      tx_frame frame;
      build_frame(data, work_id[p % FEEDS], seq, length);
      frame = enqueue(p, data, start_ns, gap, fate);
      frame.seq = seq;
      frame.feed = p % FEEDS;
      return frame;
    endfunction

    function void stop_traffic();
      for (int p = 0; p < PORTS; p++) begin
        tx_queue[p].delete();
        tx_current[p] = null;
      end
    endfunction

    // Reset of one rx domain, asserted and released at falling edges of its clock
    task rx_reset_now(int p, real length_ns = 24.0);
      real start;
      start = $realtime;
      rx_reset_length[p] = length_ns;
      rx_reset_at[p] = $realtime;
      while (!(rx_release_time[p] > start))
        #1.0;
    endtask

    // A path held down in rx reset
    task rx_hold(int p, bit down);
      if (down) begin
        rx_reset_length[p] = 1.0e9;
        on_rx_reset(p);
        rx_rst_n[p] = 1'b0;
      end else begin
        rx_rst_n[p] = 1'b1;
        rx_release_time[p] = $realtime;
        mark_port(p, $realtime, $realtime + 1000.0, FATE_RESET);
      end
    endtask

    task core_reset_pulse(real length_ns = 40.0);
      for (int p = 0; p < PORTS; p++)
        mark_port(p, $realtime - 2000.0, $realtime + length_ns + 1000.0, FATE_RESET);
      u_model.state.core_reset();
      work_to_defaults();
      counter_bases_to_zero();
      for (int p = 0; p < PORTS; p++) begin
        expected_timeouts[p] = 0;
        expected_feed_timeouts[p] = 0;
      end
      core_rst_n = 1'b0;
      #(length_ns);
      core_rst_n = 1'b1;
    endtask

    function void expect_seen(tx_frame frame, string what);
      if (frame.id < 0)
        fail($sformatf("%s: the frame never started", what));
      else if (u_model.state.seen_of(frame.id) != 1)
        fail($sformatf("%s: missing, %s", what, describe(frame.id)));
    endfunction

    // Every number sent on feed f since from_id leaves exactly once
    function void check_numbers_once(string tag, int from_id, int f);
      int count [bit [31:0]];
      bit [31:0] seq;
      int wrong;
      for (int id = from_id; id < sent.size(); id++)
        if (sent[id].feed == f)
          count[sent[id].seq] += u_model.state.seen_of(id);
      wrong = 0;
      if (count.first(seq))
        do
          if (count[seq] != 1) begin
            wrong++;
            if (wrong <= 5)
              fail($sformatf("%s: feed %0d number %h left the egress %0d times", tag, f, seq, count[seq]));
          end
        while (count.next(seq));
    endfunction

    function int port_frames_since(int from_id, int p, bit seen_only);
      int total;
      total = 0;
      for (int id = from_id; id < sent.size(); id++)
        if (sent[id].port == p && (!seen_only || u_model.state.seen_of(id) > 0))
          total++;
      return total;
    endfunction

    task wait_output(tx_frame frame, real limit_ns = 20000.0);
      real deadline;
      deadline = $realtime + limit_ns;
      while (frame.id < 0 || u_model.state.seen_of(frame.id) == 0) begin
        @(negedge core_clk);
        if ($realtime > deadline) begin
          fail("a frame did not leave the egress in time");
          return;
        end
      end
    endtask

    task wait_ns(real ns);
      #(ns);
    endtask

    // One line per review case, after its checks
    function void case_done(string name, int errors_before);
      $display("CASE %s: %s", name, error_count == errors_before ? "checked" : "FAILED");
    endfunction

    // Sustained load and the two throughput figures
    task test_workload();
      real t0;
      real end_ns;
      longint words_start;
      int outputs_start [PORTS];
      real rate;
      init_dut(48'h0000_2345_6789_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));

      // Distinct numbers on every port, egress held until every FIFO is full
      ready_mode = READY_OFF;
      t0 = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b01, work_id[f], 32'd0, 2, 250, 64, 64, t0 + 3.3 * f, 1.0, 0.0, FATE_CAPACITY, end_ns);
        feed_stream(f, 2'b10, work_id[f], 32'd1, 2, 250, 64, 64, t0 + 13.1 + 3.3 * f, 1.0, 0.0, FATE_CAPACITY,
                    end_ns);
      end
      #1000.0;
      ready_mode = READY_ON;
      repeat (600)
        @(posedge core_clk);
      words_start = egress_words;
      outputs_start = port_output_count;
      repeat (4096)
        @(posedge core_clk);
      rate = real'(egress_words - words_start) / 4096.0;
      $display("FIGURE egress_words_per_cycle %0.4f", rate);
      if (rate < 1.0)
        fail($sformatf("egress carried %0.4f words per cycle, at least 1.0 required", rate));
      for (int p = 0; p < PORTS; p++) begin
        if (port_output_count[p] == outputs_start[p])
          fail($sformatf("port %0d delivered nothing while the egress was measured", p));
        if (!tx_busy(p))
          fail($sformatf("port %0d ran out of traffic before the measurement ended", p));
      end
      checkpoint("line rate on eight ports", 300, 8'hFF, 16'h8181);

      tas_figure();
    endtask

    // Feed 0's descriptor FIFOs fill during the bank fill after an enable, when nothing is popped; the
    // slope between two marker frames is the test-and-set rate on that backlog
    task tas_figure();
      bit [31:0] base;
      tx_frame marker_first;
      tx_frame marker_last;
      tx_frame frame;
      longint start_count;
      longint after;
      longint span;
      real t;
      real rate;
      configure(8'hFF, 4'hE, shadow_id[0], shadow_id[1], shadow_id[2], shadow_id[3]);
      quiesce(100);
      take_snapshot(1'b0);
      start_count = decisions(0);

      // The enable completes 15 ns after this edge, and the first frame ends 20 ns later inside the fill
      base = 32'd200000;
      shadow_feeds = 4'hF;
      apb_write(REG_FEED_ENABLE, 32'hF);
      @(negedge pclk);
      t = $realtime + 15.0;
      marker_first = send_number(0, base, 64, t);
      for (int i = 1; i < 13; i++)
        frame = send_number(0, base - 32'(2 * i), 64, t);
      for (int i = 1; i < 13; i++)
        frame = send_number(4, base - 32'(2 * i + 1), 64, t + 3.0);
      marker_last = send_number(4, base + 1, 64, t + 3.0);
      apb_write(REG_CMD, CMD_APPLY_CORE, 1'b1);
      wait_status_clear(32'h1, "core apply");
      u_model.state.decide(1'b1);
      work_feeds = shadow_feeds;
      u_model.state.set_config(work_ports, work_feeds, work_id[0], work_id[1], work_id[2], work_id[3]);

      quiesce(300);
      take_snapshot(1'b0);
      after = decisions(0);
      if (after - start_count != 26)
        fail($sformatf("feed 0 made %0d decisions on a backlog of 26", after - start_count));
      if (marker_first.id >= 0 && marker_last.id >= 0 && out_cycle.exists(marker_first.id) &&
          out_cycle.exists(marker_last.id)) begin
        span = out_cycle[marker_last.id] - out_cycle[marker_first.id];
        note($sformatf("backlog of %0d decisions, markers %0d core cycles apart", after - start_count, span));
        rate = span > 0 ? real'(after - start_count - 1) / real'(span) : 0.0;
        $display("FIGURE tas_decisions_per_cycle %0.4f", rate);
        if (rate < 0.5)
          fail($sformatf("feed 0 made %0.4f decisions per cycle, at least 0.5 required", rate));
      end else begin
        fail("a marker frame of the backlog did not leave the egress");
        $display("FIGURE tas_decisions_per_cycle 0.0");
      end
      checkpoint("feed 0 backlog", 300, 8'h11, 16'h8181);
    endtask

    // A and B copies at line rate: close together, far apart, one path down
    task test_ab_lossless();
      real t;
      real end_ns;
      int first_id;
      real close_offset [FEEDS] = '{0.0, 1.5, -2.0, 0.4};
      real far_offset [FEEDS] = '{1000.0, 1000.0, -1000.0, -1000.0};
      bit [1:0] down_paths [FEEDS] = '{2'b01, 2'b01, 2'b10, 2'b01};
      real slow_offset [FEEDS] = '{-1.0, 2.0, 0.0, 25.0};
      init_dut(48'h0000_0BAD_F00D_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));

      first_id = sent.size();
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 25, 64, 256, t + 2.7 * f, 1.0, close_offset[f],
                    FATE_CERTAIN, end_ns);
        next_number[f] += 25;
      end
      quiesce(300);
      check_frames("copies close together");
      for (int f = 0; f < FEEDS; f++)
        check_numbers_once("copies close together", first_id, f);

      first_id = sent.size();
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 25, 64, 256, t + 2.7 * f, 1.0, far_offset[f],
                    FATE_CERTAIN, end_ns);
        next_number[f] += 25;
      end
      quiesce(300);
      check_frames("copies far apart");
      for (int f = 0; f < FEEDS; f++)
        check_numbers_once("copies far apart", first_id, f);

      // Path B of feed 0 idle, path B of feed 1 held in reset, path A of feed 2 idle, path B of feed 3
      // with its clock stopped and the port disabled
      rx_hold(5, 1'b1);
      configure(8'h7F, 4'hF, shadow_id[0], shadow_id[1], shadow_id[2], shadow_id[3]);
      rx_clock_stop[7] = 1'b1;
      first_id = sent.size();
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, down_paths[f], work_id[f], next_number[f], 1, 25, 64, 256, t + 2.7 * f, 1.0, 0.0,
                    FATE_CERTAIN, end_ns);
        next_number[f] += 25;
      end
      checkpoint("one path down");
      for (int f = 0; f < FEEDS; f++)
        check_numbers_once("one path down", first_id, f);
      rx_clock_stop[7] = 1'b0;
      configure(8'hFF, 4'hF, shadow_id[0], shadow_id[1], shadow_id[2], shadow_id[3]);
      rx_hold(5, 1'b0);
      #1000.0;

      first_id = sent.size();
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 12, 64, 128, t + 2.7 * f, 1.0, 0.7, FATE_CERTAIN,
                    end_ns);
        next_number[f] += 12;
      end
      quiesce(300);
      check_frames("both paths again");
      for (int f = 0; f < FEEDS; f++)
        check_numbers_once("both paths again", first_id, f);

      set_rates(8'hFF);
      first_id = sent.size();
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 8, 64, 256, t + 3.1 * f, 1.0, slow_offset[f],
                    FATE_CERTAIN, end_ns);
        next_number[f] += 8;
      end
      checkpoint("copies in SLOW", 300, 8'hFF, 16'h0003);
      for (int f = 0; f < FEEDS; f++)
        check_numbers_once("copies in SLOW", first_id, f);
    endtask

    // Sizes, every drop reason of the partition, feed ID mismatch, disabled ports and feeds
    int good_lengths [19] = '{64, 65, 66, 67, 68, 100, 127, 128, 129, 255, 256, 257, 511, 700, 1514, 1515, 1516,
                              1517, 1518};
    int runt_lengths [12] = '{63, 62, 61, 60, 48, 47, 33, 17, 5, 4, 3, 1};
    int oversize_lengths [5] = '{1519, 1520, 1521, 1522, 1600};

    function int good_length();
      int pick;
      pick = $urandom_range(99);
      if (pick < 4)
        return good_lengths[14 + $urandom_range(4)];
      return good_lengths[$urandom_range(13)];
    endfunction

    function void send_variant(int p, bit [31:0] seq, real start_ns);
      byte unsigned data[];
      tx_frame frame;
      int roll;
      int length;
      bit [15:0] id;
      id = work_id[p % FEEDS];
      roll = $urandom_range(99);
      if (roll < 60) begin
        length = good_length();
        build_frame(data, id, seq, length);
        frame = enqueue(p, data, start_ns);
        if ($urandom_range(4) == 0) begin
          frame.stall_word = $urandom_range((length + 3) / 4 - 1);
          frame.stall_cycles = $urandom_range(5, 1);
        end
      end else if (roll < 65) begin
        return;
      end else if (roll < 69) begin
        build_frame(data, id, seq, good_length(), KIND_BAD_FCS);
        frame = enqueue(p, data, start_ns);
      end else if (roll < 73) begin
        build_frame(data, id, seq, runt_lengths[$urandom_range(11)]);
        frame = enqueue(p, data, start_ns);
      end else if (roll < 76) begin
        build_frame(data, id, seq, oversize_lengths[$urandom_range(4)]);
        frame = enqueue(p, data, start_ns);
      end else if (roll < 83) begin
        build_frame(data, id, seq, good_length(), roll < 79 ? KIND_ETHERTYPE : (roll < 81 ? KIND_VERSION :
                    KIND_PROTOCOL));
        frame = enqueue(p, data, start_ns);
      end else if (roll < 87) begin
        length = good_length();
        build_frame(data, id, seq, length);
        frame = enqueue(p, data, start_ns);
        case ($urandom_range(2))
          0: frame.error_word = 0;
          1: frame.error_word = $urandom_range((length + 3) / 4 - 1);
          default: frame.error_word = (length + 3) / 4 - 1;
        endcase
      end else if (roll < 90) begin
        build_frame(data, id ^ 16'h0100, seq, good_length());
        frame = enqueue(p, data, start_ns);
      end else if (roll < 94) begin
        // Cut short without EOP: the SOP of the good copy behind it ends it as an rx_err drop
        build_frame(data, id, seq, 64 + $urandom_range(200));
        data = new[4 * $urandom_range(30, 1)] (data);
        frame = enqueue(p, data, start_ns);
        frame.open_end = 1'b1;
        build_frame(data, id, seq, good_length());
        frame = enqueue(p, data, 0.0, $urandom_range(2));
      end else begin
        // Words with no frame open, then the frame
        build_frame(data, id, seq, 4 * $urandom_range(5, 1));
        frame = enqueue(p, data, start_ns);
        frame.stray = 1'b1;
        frame.stray_eop = $urandom_range(1);
        build_frame(data, id, seq, good_length());
        frame = enqueue(p, data, 0.0, $urandom_range(3));
      end
    endfunction

    task test_sizes_errors();
      real t;
      real end_ns;
      bit [31:0] value;
      byte unsigned data[];
      tx_frame frame;
      init_dut(48'h0000_7777_0000_0000);

      // Register reset values and access rules
      apb_expect(REG_STATUS, 32'h0, "STATUS");
      apb_expect(REG_CMD, 32'h0, "CMD");
      apb_expect(REG_RATE_SEL, 32'h00, "RATE_SEL");
      apb_expect(REG_PORT_ENABLE, 32'hFF, "PORT_ENABLE");
      apb_expect(REG_FEED_ENABLE, 32'hF, "FEED_ENABLE");
      apb_expect(REG_MERGE_HOLD, 32'd2048, "MERGE_HOLD");
      for (int f = 0; f < FEEDS; f++)
        apb_expect(REG_FEED_ID + 12'(4 * f), 32'(f), "FEED_ID");
      apb_expect(REG_STAT_SEL, 32'h0, "STAT_SEL");
      apb_expect(REG_STAT_VALUE, 32'h0, "STAT_VALUE");
      apb_expect(REG_FEED_CNT + 12'h064, 32'h0, "FEED_CNT[3][1]");
      apb_expect(REG_MERGE_TIMEOUTS + 12'h01C, 32'h0, "MERGE_TIMEOUTS[7]");
      apb_expect(REG_EGRESS_FRAMES, 32'h0, "EGRESS_FRAMES");
      apb_expect_error(12'h00C, 1'b0);
      apb_expect_error(12'h048, 1'b0);
      apb_expect_error(12'h0FC, 1'b1);
      apb_expect_error(12'h260, 1'b0);
      apb_expect_error(12'hFFC, 1'b1);
      apb_expect_error(12'h118, 1'b0);
      apb_expect_error(12'h13C, 1'b1);
      apb_write(REG_ID, 32'h0);
      apb_expect(REG_ID, ID_VALUE, "ID after a write");
      apb_write(REG_MERGE_HOLD, 32'h0000_5A5A);
      apb_expect(REG_MERGE_HOLD, 32'h0000_5A5A, "MERGE_HOLD");
      apb_write(REG_FEED_ID + 12'h8, 32'h0000_C3C3);
      apb_expect(REG_FEED_ID + 12'h8, 32'h0000_C3C3, "FEED_ID[2]");
      apb_write(REG_PORT_ENABLE, 32'h0000_005A);
      apb_expect(REG_PORT_ENABLE, 32'h0000_005A, "PORT_ENABLE");
      apb_write(REG_CMD, 32'h0);
      apb_expect(REG_CMD, 32'h0, "CMD after a write");

      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));

      // rx_err on the first, a middle and the last word of otherwise good frames, on every port
      t = $realtime + 20.0;
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 3; k++) begin
          build_frame(data, work_id[p % FEEDS], next_number[p % FEEDS], 128);
          frame = enqueue(p, data, t + 1.1 * p);
          frame.error_word = 15 * k + k / 2;
          next_number[p % FEEDS]++;
        end

      t = $realtime + 400.0;
      for (int f = 0; f < FEEDS; f++) begin
        real start;
        start = t + 7.3 * f;
        for (int slot = 0; slot < 20; slot++) begin
          send_variant(f, next_number[f], start);
          send_variant(f + 4, next_number[f], start + 8.0);
          next_number[f]++;
          start += 130.0;
        end
      end

      // Good-FCS frames of 2,112 bytes, past the word count's saturation and the FIFO's 128 entries, then a
      // minimum frame. A count that wrapped at 512 words would see a 64-byte frame and pass it.
      for (int f = 0; f < FEEDS; f++) begin
        for (int path = 0; path < 2; path++) begin
          build_frame(data, work_id[f], next_number[f], 2112);
          frame = enqueue(f + 4 * path, data, 0.0, 2);
          build_frame(data, work_id[f], next_number[f] + 1, 64);
          frame = enqueue(f + 4 * path, data, 0.0, 1);
        end
        next_number[f] += 2;
      end
      checkpoint("sizes and errors", 300);

      // Port 7 and feed 2 disabled, then enabled again
      configure(8'h7F, 4'b1011, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));
      t = $realtime + 20.0;
      for (int f = 2; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 8, 64, 300, t, 0.5, 6.0, FATE_CERTAIN, end_ns);
        next_number[f] += 8;
      end
      checkpoint("port 7 and feed 2 disabled");
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f] - 3, 1, 8, 64, 300, t, 0.5, -6.0, FATE_CERTAIN, end_ns);
        next_number[f] += 5;
      end
      checkpoint("enabled again", 300, 8'hFF, 16'h8003);
      read_stat(3, 12, value);
      if (value != 0)
        fail($sformatf("partition counter 12 of port 3 reads %0d", value));
      read_stat(6, 15, value);
      if (value != 0)
        fail($sformatf("partition counter 15 of port 6 reads %0d", value));
    endtask

    // Window rules: wraps, late, duplicates, jumps
    bit [31:0] step_seq [FEEDS][$];
    int step_paths [FEEDS][$];

    // paths: 1 = A, 2 = B, 3 = both, 5 = A twice, 9 = A with a wrong feed ID and B right
    function void step(int f, bit [31:0] seq, int paths = 3);
      step_seq[f].push_back(seq);
      step_paths[f].push_back(paths);
    endfunction

    function void run_steps(int f, real start_ns, real spacing_ns);
      real t;
      byte unsigned data[];
      tx_frame frame;
      t = start_ns;
      foreach (step_seq[f][i]) begin
        bit [31:0] seq;
        int paths;
        seq = step_seq[f][i];
        paths = step_paths[f][i];
        build_frame(data, work_id[f], seq, 64 + $urandom_range(3) * 16);
        if (paths == 9) begin
          byte unsigned wrong[];
          build_frame(wrong, work_id[f] ^ 16'h0001, seq, 64);
          frame = enqueue(f, wrong, t);
          frame = enqueue(f + 4, data, t + 2.0);
        end else begin
          if (paths & 1)
            frame = enqueue(f, data, t);
          if (paths & 2)
            frame = enqueue(f + 4, data, t + 2.0);
          if (paths == 5)
            frame = enqueue(f, data, t + 25.0);
        end
        t += spacing_ns;
      end
      step_seq[f].delete();
      step_paths[f].delete();
    endfunction

    task test_window();
      real t;
      tx_frame frame;
      tx_frame leaving[$];
      bit [31:0] last_number [FEEDS];
      bit [31:0] behind_block [5] = '{32'd9000, 32'd16500, 32'd9001, 32'd9002, 32'd9003};
      real end_ns;
      int first_id;
      bit [31:0] s;
      bit [31:0] h;
      init_dut(48'hFFFF_FFFF_FFFF - 48'd1499);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));

      // Feed 0: across the 32-bit wrap, reordered pairs, a repeat on one path, late and before-start numbers
      s = 32'hFFFF_FFD8;
      for (int i = 0; i < 30; i++)
        if (i == 5 || i == 12)
          step(0, s + 32'(i + 1));
        else if (i == 6 || i == 13)
          step(0, s + 32'(i - 1));
        else
          step(0, s + 32'(i), i == 20 ? 1 : 3);
      step(0, s + 29, 5);
      h = s + 30;
      step(0, h - 1 - 32'd16384, 1);
      step(0, h - 1 - 32'd16320, 2);
      step(0, h - 32'd40000, 3);
      for (int i = 30; i < 50; i++)
        step(0, s + 32'(i));

      // Feed 1: jumps of 100 and 300 words, numbers behind a jump, jumps of exactly 256 and 257 words
      for (int i = 0; i < 20; i++)
        step(1, 32'd1000 + 32'(i));
      step(1, 32'd1019 + 32'd6400);
      for (int i = 1; i <= 5; i++)
        step(1, 32'd7419 + 32'(i));
      step(1, 32'd1030);
      step(1, 32'd1010);
      step(1, 32'd7424 + 32'd19200);
      for (int i = 1; i <= 4; i++)
        step(1, 32'd26624 + 32'(i));
      step(1, 32'd26628 - 32'd12800);
      step(1, 32'd26628 - 32'd12801, 2);
      step(1, 32'd26628 + 32'd16384);
      step(1, 32'd26628 + 32'd16384 + 32'd16448);
      step(1, 32'd26628 + 32'd16384 + 32'd16448 + 32'h4000_0000);
      for (int i = 1; i <= 3; i++)
        step(1, 32'd26628 + 32'd16384 + 32'd16448 + 32'h4000_0000 + 32'(i));

      // Feed 2: a second jump over words still stale from the first
      for (int i = 0; i < 10; i++)
        step(2, 32'd5000 + 32'(i));
      step(2, 32'd5009 + 32'd12800, 1);
      step(2, 32'd5009 + 32'd12800 + 32'd6400);
      step(2, 32'd22407);
      step(2, 32'd22408, 2);
      for (int i = 1; i <= 4; i++)
        step(2, 32'd24209 + 32'(i));
      step(2, 32'd24213 + 32'd9600);
      for (int i = 1; i <= 3; i++)
        step(2, 32'd33813 + 32'(i));

      // Feed 2: word 741 held in slot 229, then jumps from slots 16 and 112 move it out of the window,
      // and word 997 in the same slot passes with the same bit
      step(2, 32'd741 * 64 + 7);
      step(2, 32'd880 * 64 + 1);
      step(2, 32'd1010 * 64 + 2);
      step(2, 32'd997 * 64 + 7);

      // Feed 3: the signed boundaries of the distance, repeats and a wrong feed ID
      s = 32'h7FFF_FFF0;
      for (int i = 0; i < 10; i++)
        step(3, s + 32'(i));
      h = s + 10;
      step(3, h + 32'h7FFF_FFFF);
      h = h + 32'h7FFF_FFFF + 1;
      step(3, h - 32'h8000_0000);
      for (int i = 0; i < 5; i++)
        step(3, h + 32'(i), i == 2 ? 5 : 3);
      step(3, h + 5, 9);
      step(3, h + 6);
      step(3, h + 3, 2);

      // Feed 3: three jumps of 625 words, so that the gap count carries from its low half into its high half
      for (int i = 1; i <= 3; i++)
        step(3, h + 6 + 32'(40000 * i));

      for (int f = 0; f < FEEDS; f++) begin
        last_number[f] = step_seq[f][$];
        run_steps(f, $realtime + 20.0 + 5.3 * f, 40.0);
      end
      checkpoint("window rules", 1500, 8'hFF, 16'h0003);

      // Every feed disabled, then enabled: feed 0 runs in order on both paths from a number across the
      // 32-bit wrap, with no gap, and the others start again with the last number that they passed
      configure(8'hFF, 4'h0, shadow_id[0], shadow_id[1], shadow_id[2], shadow_id[3]);
      s = 32'hFFFF_FF00;
      step(0, s - 10);
      step(0, s - 9, 1);
      run_steps(0, $realtime + 10.0, 30.0);
      quiesce(100);
      configure(8'hFF, 4'hF, shadow_id[0], shadow_id[1], shadow_id[2], shadow_id[3]);
      first_id = sent.size();
      feed_stream(0, 2'b11, work_id[0], s, 1, r1_count, 64, 64, $realtime + 20.0, 1.0, 0.6, FATE_CERTAIN, end_ns);
      for (int f = 1; f < FEEDS; f++) begin
        step(f, last_number[f]);
        step(f, last_number[f] + 1);
        run_steps(f, $realtime + 20.0 + 5.3 * f, 40.0);
      end
      checkpoint("in-order run after an enable", 600, 8'h11, 16'h0003);
      check_numbers_once("in-order run after an enable", first_id, 0);
      if (snap_feed[0][3] != 0)
        fail($sformatf("feed 0 counted %0d gaps in an in-order run", snap_feed[0][3]));

      // T2: numbers below the first, port B's 1,000 later and in the same nanosecond as port A's 1,001
      for (int variant = 0; variant < 2; variant++) begin
        fresh_start();
        first_id = sent.size();
        t = $realtime + 20.0;
        frame = send_bad(0, 32'd1000, t);
        leaving = {send_number(0, 32'd1001, 64, t + 30.0)};
        frame = send_number(4, 32'd1000, 64, variant ? t + 30.0 : t + 130.0);
        frame = send_number(4, 32'd1001, 64, t + 230.0);
        check_feed0($sformatf("T2 variant %0d", variant));
        expect_case($sformatf("T2 variant %0d", variant), first_id, leaving, 1, 2, 0, 0);
      end

      // T3: a number late after it was counted as a gap
      fresh_start();
      first_id = sent.size();
      t = $realtime + 20.0;
      leaving = {send_number(0, 32'd0, 64, t)};
      frame = send_number(4, 32'd0, 64, t + 1.0);
      frame = send_bad(0, 32'd1, t + 40.0);
      leaving.push_back(send_number(0, 32'd16448, 64, t + 70.0));
      frame = send_number(4, 32'd1, 64, t + 120.0);
      frame = send_number(4, 32'd16448, 64, t + 150.0);
      check_feed0("T3", 700);
      expect_case("T3", first_id, leaving, 2, 2, 1, 127);

      // T4: a second jump over stale words, at line rate and with 700 idle cycles between the jumps
      for (int variant = 0; variant < 2; variant++) begin
        bit [31:0] numbers [5] = '{32'd0, 32'd6400, 32'd25600, 32'd9280, 32'd9279};
        fresh_start();
        first_id = sent.size();
        leaving.delete();
        t = $realtime + 20.0;
        for (int i = 0; i < 5; i++) begin
          if (variant && i == 2)
            t += 700.0 * core_period;
          frame = send_number(0, numbers[i], 64, t);
          if (i < 4)
            leaving.push_back(frame);
          frame = send_number(4, numbers[i], 64, t + 1.0);
          t += wire_ns(0, 64);
        end
        check_feed0($sformatf("T4 variant %0d", variant), 700);
        expect_case($sformatf("T4 variant %0d", variant), first_id, leaving, 4, 4, 2, 9278);
      end

      // Numbers behind H in the 16,384-number block below H's: 9,000 (word 140) starts, 16,500 (word
      // 257) jumps, and 9,001 to 9,003 are still inside the window
      fresh_start();
      first_id = sent.size();
      leaving.delete();
      t = $realtime + 20.0;
      foreach (behind_block[i]) begin
        leaving.push_back(send_number(0, behind_block[i], 64, t));
        frame = send_number(4, behind_block[i], 64, t + 1.0);
        t += wire_ns(0, 64);
      end
      check_feed0("behind H across a block boundary", 700);
      expect_case("behind H across a block boundary", first_id, leaving, 5, 5, 0, 0);

      // Feed 2 disabled and enabled again between two runs of the same numbers. The fill clears every
      // bank word, so the second run passes as the first did.
      for (int round = 0; round < 2; round++) begin
        bit [31:0] words [8] = '{32'd2, 32'd20, 32'd64, 32'd100, 32'd128, 32'd160, 32'd191, 32'd250};
        configure(8'hFF, 4'hB, shadow_id[0], shadow_id[1], shadow_id[2], shadow_id[3]);
        configure(8'hFF, 4'hF, shadow_id[0], shadow_id[1], shadow_id[2], shadow_id[3]);
        wait_status_clear(32'hF00, "fill after a feed enable");
        first_id = sent.size();
        foreach (words[i])
          step(2, 32'h0040_0000 + words[i] * 64 + 32'd5);
        run_steps(2, $realtime + 20.0, 40.0);
        checkpoint($sformatf("the same numbers after a feed enable, round %0d", round), 300);
        check_numbers_once("the same numbers after a feed enable", first_id, 2);
      end
    endtask

    // Core reset alone: in mid-traffic, in each cycle of a frame's way across, under an in-order run
    int r1_count = 200;

    task test_core_reset();
      bit [31:0] held;
      real t;
      real end_ns;
      int first_id;
      tx_frame frame;
      tx_frame probe;
      tx_frame longest [PORTS];
      bit [31:0] value;
      init_dut(48'h0000_00C0_0000_0000);

      // Nine 256-byte frames move every port's frame pointer to entry 144, then a maximum frame is
      // open across a core reset. The writer marks it not_ready, whatever entries it has reached.
      t = $realtime + 20.0;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 9; i++) begin
          frame = send_number(p, next_number[p % FEEDS], 256, t + 1.3 * p);
          next_number[p % FEEDS]++;
        end
        longest[p] = send_number(p, next_number[p % FEEDS], 1518, t + 1.3 * p);
        next_number[p % FEEDS]++;
      end
      for (int p = 0; p < PORTS; p++)
        while (longest[p].id < 0)
          #5.0;
      #100.0;
      core_reset_pulse(40.0);
      wait_tx_done();
      for (int p = 0; p < PORTS; p++) begin
        read_stat(p, 9, value);
        if (value != 1)
          fail($sformatf("port %0d counted %0d not_ready drops for one frame open across a core reset", p, value));
      end
      checkpoint("frame open across a core reset", 300);

      // Mid-traffic, with a command and a frame in the first cycle after the reset ends
      t = $realtime + 20.0;
      for (int f = 0; f < 3; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 20, 64, 256, t + 4.1 * f, 0.7, 1.3, FATE_CERTAIN,
                    end_ns);
        next_number[f] += 20;
      end
      ready_mode = READY_RANDOM;
      #500.0;
      @(negedge pclk);
      core_reset_pulse(40.0);
      probe = send_number(3, next_number[3], 64, $realtime - 1.0);
      next_number[3]++;
      apb_write(REG_CMD, CMD_SNAPSHOT, 1'b1);
      wait_status_clear(32'h4, "snapshot right after the core reset");
      ready_mode = READY_ON;
      checkpoint("core reset in mid-traffic", 400, 8'hFF, 16'h0201);

      // Reset 0 to 16 core cycles after a frame's end
      for (int k = 0; k < 5; k++) begin
        frame = send_number(1, next_number[1], 64 + 16 * k, $realtime + 5.0);
        frame = send_number(5, next_number[1], 64 + 16 * k, $realtime + 6.0);
        next_number[1]++;
        while (frame.eop_ns < 0.0)
          @(negedge core_clk);
        repeat (4 * k)
          @(posedge core_clk);
        #(0.1 * k);
        core_reset_pulse(40.0);
        wait_status_clear(32'hF00, "fill after a core reset");
        probe = send_number(1, next_number[1], 64, $realtime + 2.0);
        frame = send_number(5, next_number[1], 64, $realtime + 3.0);
        next_number[1]++;
        quiesce(200);
        expect_seen(probe, $sformatf("first frame after a core reset %0d cycles after an EOP", 4 * k));
      end
      check_frames("core reset after an EOP");

      // Commands crossing into the core while it leaves reset; the snapshot registers hold through it
      take_snapshot(1'b0);
      held = snap_feed[0][0];
      for (int k = 0; k < 4; k++) begin
        fork
          core_reset_pulse(40.0);
          begin
            #(10.0 + 6.0 * k);
            apb_write(REG_CMD, k % 2 ? CMD_SNAPSHOT : CMD_APPLY_CORE);
          end
        join
        wait_status_clear(32'hF07, "command across a core reset");
        if (k == 0)
          apb_expect(REG_FEED_CNT, held, "FEED_CNT[0][0] after a core reset without a snapshot");
        work_to_defaults();
        u_model.state.set_config(work_ports, work_feeds, work_id[0], work_id[1], work_id[2], work_id[3]);
      end
      checkpoint("commands across a core reset", 300);

      // An in-order run on both paths of feed 1 straight through a core reset: no false gaps
      t = $realtime + 20.0;
      feed_stream(1, 2'b11, work_id[1], 32'd500000, 1, r1_count + 40, 64, 64, t, 1.0, 1.1, FATE_CERTAIN, end_ns);
      #(40.0 * 26.88);
      core_reset_pulse(40.0);
      checkpoint("in-order run through a core reset", 600, 8'h22, 16'h0003);
      if (snap_feed[1][3] != 0)
        fail($sformatf("feed 1 counted %0d gaps in an in-order run", snap_feed[1][3]));
    endtask

    // Each rx reset alone: mid-traffic, with passed frames waiting or streaming, in each cycle after an EOP
    task test_rx_resets();
      real t;
      real end_ns;
      int first_id;
      tx_frame frame;
      tx_frame probe;
      tx_frame big;
      bit [31:0] value;
      longint low;
      longint high;
      longint target;
      init_dut(48'h0000_0333_0000_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));

      // Every port in turn while all eight carry distinct numbers
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b01, work_id[f], next_number[f], 2, 24, 64, 200, t + 3.1 * f, 0.6, 0.0, FATE_CERTAIN, end_ns);
        feed_stream(f, 2'b10, work_id[f], next_number[f] + 1, 2, 24, 64, 200, t + 11.0 + 3.1 * f, 0.6, 0.0,
                    FATE_CERTAIN, end_ns);
        next_number[f] += 48;
      end
      #200.0;
      for (int p = 0; p < PORTS; p++) begin
        rx_reset_now(p, 24.0);
        #(180.0 + 13.0 * p);
      end
      checkpoint("each rx reset in mid-traffic", 300);

      // Passed frames of port 0 waiting for the egress when port 0 resets
      first_id = sent.size();
      ready_mode = READY_OFF;
      feed_stream(0, 2'b11, work_id[0], next_number[0], 1, 6, 64, 256, $realtime + 10.0, 0.8, 200.0, FATE_CERTAIN,
                  end_ns);
      next_number[0] += 6;
      // Port 4 carries the B copies 200 ns later. Until each has arrived, port 0's head can wait
      // for it in the feed order, and a head still unpopped at the reset is flushed, as specified.
      while (tx_busy(0) || tx_busy(4))
        #5.0;
      #60.0;
      rx_reset_now(0, 24.0);
      mark_port(0, $realtime - 3000.0, $realtime + 2000.0, FATE_RESET);
      #300.0;
      ready_mode = READY_ON;
      quiesce(300);
      check_frames("rx reset with passed frames waiting");
      check_numbers_once("rx reset with passed frames waiting", first_id, 0);
      for (int id = first_id; id < sent.size(); id++)
        if (sent[id].port == 0 && u_model.state.seen_of(id) != 1)
          fail($sformatf("committed frame of port 0 lost in its rx reset: %s", describe(id)));

      // A passed frame of port 0 half way out of the egress when port 0 resets
      first_id = sent.size();
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      t = $realtime + 10.0;
      big = send_number(0, next_number[0], 1518, t);
      frame = send_number(4, next_number[0], 1518, t + 200.0);
      next_number[0]++;
      for (int i = 0; i < 4; i++) begin
        frame = send_number(0, next_number[0], 64, t);
        frame = send_number(4, next_number[0], 64, t + 200.0);
        next_number[0]++;
      end
      while (big.id < 0)
        #5.0;
      while (!(egress_open && out_port == 3'd0 && out_ts == big.ts))
        @(negedge core_clk);
      target = egress_words + 20;
      while (egress_words < target)
        @(negedge core_clk);
      rx_reset_now(0, 24.0);
      mark_port(0, $realtime - 3000.0, $realtime + 2000.0, FATE_RESET);
      ready_mode = READY_ON;
      quiesce(300);
      expect_seen(big, "frame streaming during the rx reset of its port");
      check_frames("rx reset while a frame streams");
      check_numbers_once("rx reset while a frame streams", first_id, 0);

      // Every port reset 0 to 7 rx cycles after the EOP of its second frame, twelve times over, so
      // that the flush meets most values of the descriptor pointers. A frame starts 0 to 5 rx cycles
      // after the reset ends. In the first two the reset is still releasing, so that frame is
      // ignored, later it may pass, and it never counts as not_ready. A frame 150 ns later passes.
      for (int k = 0; k < 12; k++) begin
        int eops [PORTS];
        tx_frame probes [PORTS];
        tx_frame following [PORTS];
        for (int p = 0; p < PORTS; p++) begin
          eops[p] = eop_count[p];
          for (int i = 0; i < 2; i++) begin
            frame = send_number(p, next_number[p % FEEDS], 64 + 4 * ((k + i) % 8), $realtime + 5.0 + 1.3 * p);
            next_number[p % FEEDS]++;
          end
          rx_reset_length[p] = 24.0;
        end
        for (int p = 0; p < PORTS; p++) begin
          while (eop_count[p] == eops[p])
            @(negedge core_clk);
          rx_reset_after_eop[p] = (k + p) % 8;
          probes[p] = send_number(p, next_number[p % FEEDS], 64, 0.0, FATE_CERTAIN, (k + p) % 6);
          probes[p].hold_in_reset = 1'b1;
          next_number[p % FEEDS]++;
        end
        for (int p = 0; p < PORTS; p++) begin
          while (probes[p].id < 0)
            #5.0;
          following[p] = send_number(p, next_number[p % FEEDS], 64, $realtime + 150.0);
          next_number[p % FEEDS]++;
        end
        quiesce(80);
        for (int p = 0; p < PORTS; p++) begin
          expect_seen(following[p], $sformatf("frame after an rx reset of port %0d %0d cycles past an EOP", p,
                                              (k + p) % 8));
          if (probes[p].gap < 2 && u_model.state.seen_of(probes[p].id) != 0)
            fail($sformatf("frame %0d rx cycles after an rx reset of port %0d left the egress", probes[p].gap, p));
        end
      end
      checkpoint("rx reset after an EOP", 300);

      // A counter read of port 3 across its rx reset
      for (int k = 0; k < 4; k++) begin
        frame = send_number(3, next_number[3], 64, $realtime + 5.0);
        next_number[3]++;
        quiesce(100);
        u_model.state.port_ranges();
        low = u_model.state.port_low[3][0];
        high = u_model.state.port_high[3][0];
        fork
          read_stat(3, 0, value);
          begin
            #(5.0 + 12.0 * k);
            rx_reset_now(3, 24.0);
          end
        join
        if (value != 0 && (longint'(value) < low || longint'(value) > high))
          fail($sformatf("port 3 frames_ok read across its reset is %0d, expected 0 or %0d..%0d", value, low, high));
        read_stat(3, 0, value);
        if (value != 0)
          fail($sformatf("port 3 frames_ok is %0d after its reset", value));
      end

      // A 150 ns rx reset of port 3 starting in each rx cycle around the capture of a drop_rx_err read, in
      // half-cycle steps from 40 ns after a pclk edge. The partition answers zero only after the reset ends,
      // so a read that completes inside the reset carries the count from before it.
      for (int k = 0; k < 24; k++) begin
        real done_ns;
        real offset;
        offset = 40.0 + 0.62 * real'(k % 8);
        frame = send_number(3, next_number[3], 4, $realtime + 2.0);
        frame.error_word = 0;
        next_number[3]++;
        #40.0;
        @(negedge pclk);
        fork
          begin
            read_stat(3, 6, value);
            done_ns = $realtime;
          end
          begin
            #(offset);
            rx_reset_now(3, 150.0);
          end
        join
        if (done_ns < rx_release_time[3] && value != 1)
          fail($sformatf("port 3 drop_rx_err read %0d while its rx reset ran, expected 1 (reset %0.2f ns into the read)",
                         value, offset));
        #100.0;
      end
      checkpoint("rx resets", 300, 8'hFF, 16'h0003);

      // No frame of this run met a core side that was not ready
      for (int p = 0; p < PORTS; p++) begin
        read_stat(p, 9, value);
        if (value != 0)
          fail($sformatf("port %0d counted %0d not_ready drops without a core reset", p, value));
      end
    endtask

    // presetn alone: no frame lost, no rate or configuration change, an access in its first cycle after
    task presetn_pulse();
      @(negedge pclk);
      presetn = 1'b0;
      #45.0;
      @(negedge pclk);
      presetn = 1'b1;
      shadows_to_defaults();
    endtask

    task expect_shadow_defaults(string tag);
      apb_expect(REG_RATE_SEL, 32'h00, {tag, ": RATE_SEL"});
      apb_expect(REG_PORT_ENABLE, 32'hFF, {tag, ": PORT_ENABLE"});
      apb_expect(REG_FEED_ENABLE, 32'hF, {tag, ": FEED_ENABLE"});
      apb_expect(REG_MERGE_HOLD, 32'd2048, {tag, ": MERGE_HOLD"});
      apb_expect(REG_FEED_HOLD, FEED_HOLD_RESET, {tag, ": FEED_HOLD"});
      for (int f = 0; f < FEEDS; f++)
        apb_expect(REG_FEED_ID + 12'(4 * f), 32'(f), {tag, ": FEED_ID"});
      apb_expect(REG_STAT_SEL, 32'h0, {tag, ": STAT_SEL"});
    endtask

    task test_apb_reset();
      real t;
      real end_ns;
      bit [31:0] value;
      bit [31:0] command;
      init_dut(48'h0000_0A9B_0000_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3), 16'd3000);

      // FAST, first access a read
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 20, 64, 300, t + 2.3 * f, 0.6, 1.7, FATE_CERTAIN, end_ns);
        next_number[f] += 20;
      end
      #500.0;
      presetn_pulse();
      apb_read(REG_ID, value, 1'b1);
      if (value != ID_VALUE)
        fail($sformatf("ID read in the first cycle after presetn gave %h", value));
      expect_shadow_defaults("after presetn");
      apb_expect(REG_FEED_CNT, 32'h0, "FEED_CNT[0][0] before the first snapshot after presetn");
      apb_expect(REG_STAT_VALUE, 32'h0, "STAT_VALUE after presetn");
      checkpoint("presetn in FAST traffic", 300, 8'hFF, 16'h0004);

      // SLOW, first access a write
      set_rates(8'hFF);
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 10, 64, 300, t + 2.3 * f, 0.6, -2.9, FATE_CERTAIN,
                    end_ns);
        next_number[f] += 10;
      end
      #800.0;
      presetn_pulse();
      apb_write(REG_FEED_ID + 12'h4, 32'h0000_1234, 1'b1);
      apb_expect(REG_FEED_ID + 12'h4, 32'h0000_1234, "FEED_ID[1] written in the first cycle after presetn");
      shadow_id[1] = 16'h1234;
      apb_expect(REG_RATE_SEL, 32'h00, "RATE_SEL after presetn");
      checkpoint("presetn in SLOW traffic", 300, 8'hFF, 16'h0004);

      // presetn in each of the first cycles of every command, with every command idempotent
      set_rates(8'h00);
      configure(8'hFF, 4'hF, 16'd0, 16'd1, 16'd2, 16'd3);
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 20, 64, 200, t + 2.3 * f, 0.3, 0.9, FATE_CERTAIN, end_ns);
        next_number[f] += 20;
      end
      for (int k = 0; k < 12; k++) begin
        case (k % 4)
          0: apb_write(REG_CMD, CMD_APPLY_CORE);
          1: apb_write(REG_CMD, CMD_APPLY_RATE);
          2: apb_write(REG_CMD, CMD_SNAPSHOT);
          default: apb_write(REG_STAT_SEL, 32'h0000_0050);
        endcase
        repeat (k / 4)
          @(negedge pclk);
        presetn_pulse();
        wait_status_clear(32'h0000_000F, $sformatf("busy after presetn in command %0d", k));
        case (k % 4)
          0: apply_core();
          1: begin
            apb_write(REG_CMD, CMD_APPLY_RATE);
            wait_status_clear(32'h2, "rate apply");
          end
          2: take_snapshot(1'b0);
          default: begin
            apb_expect(REG_STAT_VALUE, 32'h0, "STAT_VALUE after presetn during its read");
            u_model.state.port_ranges();
            read_stat(5, 0, value);
            if (longint'(value) + 4 < u_model.state.port_low[5][0] || longint'(value) > u_model.state.port_high[5][0] + 40)
              fail($sformatf("port 5 frames_ok read after presetn is %0d", value));
          end
        endcase
      end
      checkpoint("presetn across commands", 300, 8'hFF, 16'h0001);
      withdrawn_counter_reads();
    endtask

    // presetn while a counter read waits on a partition that cannot answer yet: port 6 held in rx reset,
    // then port 2 with its rx clock stopped at each point of the handshake. The read is withdrawn, and the
    // next read returns its own counter.
    task withdrawn_counter_reads();
      bit [31:0] value;
      bit [31:0] status;
      rx_hold(6, 1'b1);
      apb_write(REG_STAT_SEL, 32'h0000_0060);
      #200.0;
      apb_read(REG_STATUS, status);
      if (!status[3])
        fail("a counter read of a port in rx reset finished before the reset ended");
      presetn_pulse();
      wait_status_clear(32'h8, "counter read withdrawn by presetn");
      apb_expect(REG_STAT_VALUE, 32'h0, "STAT_VALUE after a withdrawn read");
      rx_hold(6, 1'b0);
      #300.0;
      read_stat(6, 0, value);
      if (value != 0)
        fail($sformatf("port 6 frames_ok is %0d after its rx reset", value));

      for (int k = 0; k < 8; k++) begin
        fork
          apb_write(REG_STAT_SEL, 32'h0000_0020);
          begin
            #(22.0 + 3.0 * k);
            rx_clock_stop[2] = 1'b1;
          end
        join
        #100.0;
        presetn_pulse();
        wait_status_clear(32'h8, $sformatf("counter read withdrawn, clock stopped at %0d ns", 22 + 3 * k));
        apb_expect(REG_STAT_VALUE, 32'h0, "STAT_VALUE after a withdrawn read");
        rx_clock_stop[2] = 1'b0;
        #100.0;
        u_model.state.port_ranges();
        read_stat(2, 1, value);
        if (longint'(value) < u_model.state.port_low[2][1] || longint'(value) > u_model.state.port_high[2][1])
          fail($sformatf("port 2 bytes_ok read after a withdrawn frames_ok read is %0d, model %0d..%0d", value,
                         u_model.state.port_low[2][1], u_model.state.port_high[2][1]));
      end

      // Port 7's rx clock stops four edges into a read, after its partition copied the counter and before
      // it saw the request fall. The next read has to wait for the clock, since the first one's
      // acknowledge is still up.
      rx_clock_stop[7] = 1'b1;
      #50.0;
      apb_write(REG_STAT_SEL, 32'h0000_0070);
      #200.0;
      rx_edges(7, 4);
      wait_status_clear(32'h8, "counter read of port 7 across four rx edges");
      u_model.state.port_ranges();
      apb_read(REG_STAT_VALUE, value);
      if (longint'(value) < u_model.state.port_low[7][0] || longint'(value) > u_model.state.port_high[7][0])
        fail($sformatf("port 7 frames_ok read across four rx edges is %0d, model %0d..%0d", value,
                       u_model.state.port_low[7][0], u_model.state.port_high[7][0]));
      apb_write(REG_STAT_SEL, 32'h0000_0071);
      #300.0;
      apb_read(REG_STATUS, status);
      if (!status[3])
        fail("a counter read of port 7 finished while its rx clock was stopped");
      rx_clock_stop[7] = 1'b0;
      wait_status_clear(32'h8, "counter read of port 7 after its clock returned");
      apb_read(REG_STAT_VALUE, value);
      if (longint'(value) < u_model.state.port_low[7][1] || longint'(value) > u_model.state.port_high[7][1])
        fail($sformatf("port 7 bytes_ok read after its clock returned is %0d, model %0d..%0d", value,
                       u_model.state.port_low[7][1], u_model.state.port_high[7][1]));
      checkpoint("withdrawn counter reads", 300);
    endtask

    // Count rising edges of port p's selected rx clock, then stop it high
    task rx_edges(int p, int count);
      bit last;
      bit now;
      int seen;
      rx_clock_stop[p] = 1'b0;
      last = rx_rate[p] ? rx_slow_clk[p] : rx_fast_clk[p];
      seen = 0;
      while (seen < count) begin
        #0.05;
        now = rx_rate[p] ? rx_slow_clk[p] : rx_fast_clk[p];
        if (now && !last)
          seen++;
        last = now;
      end
      rx_clock_stop[p] = 1'b1;
    endtask

    // Every reset together at its minimum length, from a random state
    task test_resets_together();
      real t;
      real end_ns;
      real since;
      int first_id;
      init_dut(48'h0000_5EED_0000_0000);
      for (int iteration = 0; iteration < 3; iteration++) begin
        since = $realtime;
        set_rates(8'($urandom()));
        configure(8'hFF, 4'hF, 16'($urandom()), 16'($urandom()), 16'($urandom()), 16'($urandom()),
                  16'($urandom_range(4000, 1500)));
        t = $realtime + 20.0;
        for (int f = 0; f < FEEDS; f++) begin
          feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 16, 64, 400, t + 2.3 * f, 0.7,
                      real'($urandom_range(60)) / 10.0 - 3.0, FATE_CERTAIN, end_ns);
          next_number[f] += 16;
        end
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        #(200.0 + real'($urandom_range(600)));
        if (iteration == 1)
          apb_write(REG_CMD, CMD_SNAPSHOT);

        // All resets at once; the PCS stops too
        for (int p = 0; p < PORTS; p++)
          mark_port(p, since, $realtime, FATE_VOID);
        stop_traffic();
        u_model.state.core_reset();
        for (int p = 0; p < PORTS; p++)
          u_model.state.rx_reset(p);
        shadows_to_defaults();
        work_to_defaults();
        counter_bases_to_zero();
        for (int p = 0; p < PORTS; p++) begin
          expected_timeouts[p] = 0;
          expected_feed_timeouts[p] = 0;
          rx_rst_n[p] = 1'b0;
          rx_rate[p] = 1'b0;
        end
        core_rst_n = 1'b0;
        presetn = 1'b0;
        case (iteration)
          0: begin
            #24.0;
            for (int p = 0; p < PORTS; p++)
              rx_rst_n[p] = 1'b1;
            #16.0;
            core_rst_n = 1'b1;
            #10.0;
            presetn = 1'b1;
          end
          1: begin
            #50.0;
            for (int p = 0; p < PORTS; p++)
              rx_rst_n[p] = 1'b1;
            core_rst_n = 1'b1;
            presetn = 1'b1;
          end
          default: begin
            #50.0;
            presetn = 1'b1;
            #8.0;
            core_rst_n = 1'b1;
            for (int p = 0; p < PORTS; p++) begin
              #(real'($urandom_range(30)) / 10.0);
              rx_rst_n[p] = 1'b1;
            end
          end
        endcase
        ready_mode = READY_ON;
        #20.0;
        apb_expect(REG_ID, ID_VALUE, "ID after every reset");
        wait_status_clear(32'hFFFF_FFFF, "fill after every reset");
        expect_shadow_defaults("after every reset");
        checked_upto = sent.size();

        first_id = sent.size();
        t = $realtime + 20.0;
        for (int f = 0; f < FEEDS; f++) begin
          feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 8, 64, 300, t + 2.3 * f, 0.6, 1.1, FATE_CERTAIN,
                      end_ns);
          next_number[f] += 8;
        end
        checkpoint($sformatf("after every reset, round %0d", iteration), 300, iteration == 2 ? 8'h81 : 8'hFF,
                   iteration == 2 ? 16'h0387 : 16'h0001);
        for (int f = 0; f < FEEDS; f++)
          check_numbers_once("after every reset", first_id, f);
      end
      scan_clock_check();
    endtask

    // Scan mode with scan_en low and every functional clock parked low, so that the APB side, the core and
    // each partition's rx side can only run on scan_clk. Every reset follows, as after a scan test.
    task scan_clock_check();
      bit [31:0] feed_before [FEEDS][6];
      bit [31:0] egress_before;
      bit [31:0] frames_before [PORTS];
      bit [31:0] value;
      real t;
      real end_ns;
      int first_id;
      take_snapshot();
      feed_before = snap_feed;
      egress_before = snap_egress;
      for (int p = 0; p < PORTS; p++)
        read_stat(p, 0, frames_before[p]);

      // Park, then switch while every clock is low
      @(negedge scan_clk);
      clocks_parked = 1'b1;
      #(SCAN_PERIOD);
      @(negedge scan_clk);
      scan_mode = 1'b1;
      #1.0;

      apb_expect(REG_ID, ID_VALUE, "ID in scan mode");
      take_snapshot();
      for (int f = 0; f < FEEDS; f++)
        for (int k = 0; k < 6; k++)
          if (snap_feed[f][k] != feed_before[f][k])
            fail($sformatf("feed %0d counter %0d snapshot in scan mode is %0d, before it %0d", f, k, snap_feed[f][k],
                           feed_before[f][k]));
      if (snap_egress != egress_before)
        fail($sformatf("EGRESS_FRAMES snapshot in scan mode is %0d, before it %0d", snap_egress, egress_before));
      for (int p = 0; p < PORTS; p++) begin
        read_stat(p, 0, value);
        if (value != frames_before[p])
          fail($sformatf("port %0d frames_ok read in scan mode is %0d, before it %0d", p, value, frames_before[p]));
      end

      @(negedge scan_clk);
      scan_mode = 1'b0;
      #1.0;
      clocks_parked = 1'b0;

      // Every reset at its minimum length, then traffic
      u_model.state.core_reset();
      for (int p = 0; p < PORTS; p++)
        u_model.state.rx_reset(p);
      shadows_to_defaults();
      work_to_defaults();
      counter_bases_to_zero();
      for (int p = 0; p < PORTS; p++) begin
        expected_timeouts[p] = 0;
        expected_feed_timeouts[p] = 0;
        rx_rst_n[p] = 1'b0;
        rx_rate[p] = 1'b0;
      end
      core_rst_n = 1'b0;
      presetn = 1'b0;
      #50.0;
      for (int p = 0; p < PORTS; p++)
        rx_rst_n[p] = 1'b1;
      core_rst_n = 1'b1;
      presetn = 1'b1;
      #20.0;
      wait_status_clear(32'hFFFF_FFFF, "fill after a scan visit");
      checked_upto = sent.size();
      first_id = sent.size();
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++) begin
        feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 6, 64, 300, t + 2.3 * f, 0.6, 1.1, FATE_CERTAIN, end_ns);
        next_number[f] += 6;
      end
      checkpoint("after a scan visit", 300, 8'hFF, 16'h0001);
      for (int f = 0; f < FEEDS; f++)
        check_numbers_once("after a scan visit", first_id, f);
    endtask

    // Ten rate switches with traffic stopped, frames after each
    task test_rate_switch();
      bit [7:0] rates [10] = '{8'hFF, 8'h00, 8'h0F, 8'hF0, 8'h55, 8'hAA, 8'h3C, 8'hC3, 8'hFF, 8'h00};
      real t;
      real end_ns;
      int first_id;
      init_dut(48'h0000_0DA7_0000_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));
      for (int i = 0; i < 10; i++) begin
        set_rates(rates[i]);
        first_id = sent.size();
        t = $realtime + 20.0;
        for (int f = 0; f < FEEDS; f++) begin
          feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 4, 64, 128, t + 2.3 * f, 0.9, 1.0, FATE_CERTAIN,
                      end_ns);
          next_number[f] += 4;
        end
        quiesce(150);
        check_frames($sformatf("after rate switch to %h", rates[i]));
        for (int f = 0; f < FEEDS; f++)
          check_numbers_once("after a rate switch", first_id, f);
      end
      checkpoint("rate switches", 300, 8'hFF, 16'h0005);
    endtask

    // FIFO limits: four maximum frames at once on one path, a held egress, a descriptor FIFO held full
    task test_fifo_limits();
      real t;
      real end_ns;
      int first_id;
      tx_frame frame;
      byte unsigned data[];
      bit [31:0] value;
      longint dropped;
      init_dut(48'h0000_0F1F_0000_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));

      // Paths B down, back-to-back maximum frames starting together on paths A
      for (int p = 4; p < PORTS; p++)
        rx_hold(p, 1'b1);
      first_id = sent.size();
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++)
        for (int r = 0; r < 5; r++)
          frame = send_number(f, next_number[f] + 32'(r), 1518, t, FATE_CAPACITY);
      for (int f = 0; f < FEEDS; f++)
        next_number[f] += 5;
      quiesce(400);
      check_frames("maximum frames on four paths A");
      check_port_counters("maximum frames on four paths A", 8'h0F, 16'h8181);
      for (int p = 0; p < 4; p++)
        note($sformatf("port %0d: %0d of %0d maximum frames dropped at the FIFO", p,
                       port_frames_since(first_id, p, 1'b0) - port_frames_since(first_id, p, 1'b1),
                       port_frames_since(first_id, p, 1'b0)));
      for (int p = 4; p < PORTS; p++)
        rx_hold(p, 1'b0);
      #1200.0;

      // The same with both paths up: no number lost
      first_id = sent.size();
      t = $realtime + 20.0;
      for (int f = 0; f < FEEDS; f++)
        for (int r = 0; r < 5; r++) begin
          build_frame(data, work_id[f], next_number[f] + 32'(r), 1518);
          frame = enqueue(f, data, t, 0, FATE_CAPACITY);
          frame.seq = next_number[f] + 32'(r);
          frame.feed = f;
          frame = enqueue(f + 4, data, t + 1.0, 0, FATE_CAPACITY);
          frame.seq = next_number[f] + 32'(r);
          frame.feed = f;
        end
      for (int f = 0; f < FEEDS; f++)
        next_number[f] += 5;
      quiesce(400);
      check_frames("maximum frames on both paths");
      for (int f = 0; f < FEEDS; f++)
        check_numbers_once("maximum frames on both paths", first_id, f);

      // Two 1,028-byte frames fill a FIFO's 128 entries exactly while port 3's older frame, stalled in
      // reception, holds the merge. The last word of each holds only FCS bytes. A stall this long
      // inside a frame looks like a stopped clock to the feed-order timeout, so it is off here.
      set_feed_hold(0, 0);
      first_id = sent.size();
      t = $realtime + 20.0;
      frame = send_number(3, next_number[3], 256, t);
      frame.stall_word = 8;
      frame.stall_cycles = 700;
      next_number[3]++;
      for (int p = 0; p < PORTS; p++)
        if (p != 3)
          for (int r = 0; r < 2; r++) begin
            frame = send_number(p, next_number[p % FEEDS], 1028, t + 2.0);
            next_number[p % FEEDS]++;
          end
      quiesce(300);
      check_frames("two frames filling each FIFO");
      for (int p = 0; p < PORTS; p++)
        if (p != 3 && port_frames_since(first_id, p, 1'b1) != 2)
          fail($sformatf("port %0d delivered %0d of the two frames that fill its FIFO", p,
                         port_frames_since(first_id, p, 1'b1)));
      set_feed_hold(FEED_HOLD_RESET[11:0], FEED_HOLD_RESET[27:16]);

      // Egress held while six ports run at line rate: FIFO-full drops
      first_id = sent.size();
      ready_mode = READY_OFF;
      t = $realtime + 20.0;
      for (int f = 1; f < FEEDS; f++) begin
        feed_stream(f, 2'b01, work_id[f], next_number[f], 2, 45, 64, 64, t + 3.1 * f, 1.0, 0.0, FATE_CAPACITY, end_ns);
        feed_stream(f, 2'b10, work_id[f], next_number[f] + 1, 2, 45, 64, 64, t + 9.7 + 3.1 * f, 1.0, 0.0,
                    FATE_CAPACITY, end_ns);
        next_number[f] += 90;
      end
      #1200.0;
      ready_mode = READY_ON;
      quiesce(300);
      check_frames("egress held");
      dropped = 0;
      for (int p = 0; p < PORTS; p++)
        dropped += port_frames_since(first_id, p, 1'b0) - port_frames_since(first_id, p, 1'b1);
      note($sformatf("%0d frames dropped while the egress was held", dropped));
      if (dropped == 0)
        fail("holding the egress caused no FIFO drop");

      // Port 4 stalls inside a frame, so port 0 of the same feed cannot be tested: descriptor-full drops,
      // again with the feed-order timeout off
      set_feed_hold(0, 0);
      first_id = sent.size();
      t = $realtime + 20.0;
      frame = send_number(4, next_number[0], 256, t, FATE_CAPACITY);
      frame.stall_word = 8;
      frame.stall_cycles = 600;
      for (int i = 1; i <= 30; i++)
        frame = send_number(0, next_number[0] + 32'(i), 64, t + 5.0, FATE_CAPACITY);
      next_number[0] += 31;
      checkpoint("FIFO limits", 300, 8'hFF, 16'h8181);
      read_stat(0, 8, value);
      note($sformatf("port 0 descriptor-full drops: %0d", value));
      if (value == 0)
        fail("a stalled partner frame caused no descriptor-full drop on port 0");
      set_feed_hold(FEED_HOLD_RESET[11:0], FEED_HOLD_RESET[27:16]);
    endtask

    // Time order of the merge: a maximum frame against minimum frames, and a stopped PCS clock
    task test_merge_order();
      real t;
      real end_ns;
      real wait_ns;
      tx_frame frame;
      tx_frame path_b;
      bit [31:0] value;
      int count;
      int big_ports [3] = '{0, 1, 3};
      int first_id;
      int errors_before;
      init_dut(48'hFFFF_FFFF_FFFF - 48'd1199);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));

      for (int rate = 0; rate < 2; rate++) begin
        if (rate)
          set_rates(8'hFF);

        // Maximum frames on feeds 0, 1 and 3, minimum frames on port 2 for the whole wait, B copies on
        // port 6 behind in FAST and ahead in SLOW
        t = $realtime + 20.0;
        first_id = sent.size();
        errors_before = error_count;
        for (int i = 0; i < 3; i++) begin
          frame = send_number(big_ports[i], next_number[big_ports[i]], 1518, t + 0.5 * i);
          next_number[big_ports[i]]++;
        end
        wait_ns = wire_ns(1, 1518) + 3.0 * 95.0 * core_period;
        count = $rtoi(wait_ns / wire_ns(2, 64)) + 1;
        feed_stream(2, 2'b11, work_id[2], next_number[2], 1, count, 64, 64, t + 5.0, 1.0, rate ? -3.0 : 3.0,
                    FATE_CERTAIN, end_ns);
        next_number[2] += count;
        quiesce(300);
        check_frames($sformatf("three maximum frames against minimum frames on port 2, %s", rate ? "SLOW" : "FAST"));

        // The first of these runs must carry frames of several ports on both sides of the timestamp wrap
        if (rate == 0) begin
          bit [7:0] before_wrap;
          bit [7:0] after_wrap;
          int left_before;
          int left_after;
          before_wrap = 8'h00;
          after_wrap = 8'h00;
          left_before = 0;
          left_after = 0;
          for (int id = first_id; id < sent.size(); id++)
            if (sent[id].ts[47]) begin
              before_wrap[sent[id].port] = 1'b1;
              left_before += u_model.state.seen_of(id);
            end else begin
              after_wrap[sent[id].port] = 1'b1;
              left_after += u_model.state.seen_of(id);
            end
          if ($countones(before_wrap) < 2 || $countones(after_wrap) < 2 || left_before == 0 || left_after == 0)
            fail($sformatf("L5: frames of ports %b before and %b after the timestamp wrap, %0d and %0d on egress",
                           before_wrap, after_wrap, left_before, left_after));
          case_done("L5 order across the 48-bit timestamp wrap", errors_before);
        end

        // The same within one feed: port 4 waits on port 0's maximum frame in its descriptor FIFO
        t = $realtime + 20.0;
        frame = send_number(0, next_number[0], 1518, t);
        next_number[0]++;
        count = $rtoi(wire_ns(0, 1518) / wire_ns(4, 64)) + 1;
        for (int i = 0; i < count; i++) begin
          frame = send_number(4, next_number[0], 64, t + 5.0 + real'(i) * wire_ns(4, 64));
          next_number[0]++;
        end
        quiesce(300);
        check_frames($sformatf("maximum frame on port 0, minimum frames on port 4, %s", rate ? "SLOW" : "FAST"));
      end
      set_rates(8'h00);
      checkpoint("maximum against minimum frames", 300, 8'h5F, 16'h8181);

      // Port 3 clock stopped: the merge leaves it out after MERGE_HOLD cycles. The third round's
      // 16,400 takes the count past bit 14 before the timeout.
      for (int round = 0; round < 3; round++) begin
        real stopped;
        if (round)
          configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3),
                    round == 1 ? 16'd300 : 16'd16400);
        t = $realtime + 20.0;
        for (int f = 0; f < 3; f++) begin
          feed_stream(f, 2'b11, work_id[f], next_number[f], 1, round ? 4 : 8, 64, 200, t + 2.3 * f, 0.15, 1.3,
                      FATE_CERTAIN, end_ns);
          next_number[f] += round ? 4 : 8;
        end
        #300.0;
        rx_clock_stop[3] = 1'b1;
        stopped = $realtime;
        expected_timeouts[3]++;
        #(round == 2 ? 18500.0 : round ? 900.0 : 2800.0);
        rx_clock_stop[3] = 1'b0;
        quiesce(300);
        note($sformatf("port 3 clock stopped for %0.0f ns", $realtime - stopped));
        frame = send_number(3, next_number[3], 64, $realtime + 10.0);
        next_number[3]++;
        checkpoint($sformatf("stopped clock, MERGE_HOLD %0d", round == 2 ? 16400 : round ? 300 : 2048), 300);
      end

      // Port 6 clock stopped with the feed-order timeout off (FEED_HOLD 0), so that only the merge
      // leaves it out, after 16,400 cycles, while port 2 carries feed 2's numbers alone
      begin
        real stopped;
        set_feed_hold(0, 0);
        t = $realtime + 20.0;
        for (int f = 0; f < 3; f++) begin
          feed_stream(f, 2'b11, work_id[f], next_number[f], 1, 4, 64, 200, t + 2.3 * f, 0.15, 1.3,
                      FATE_CERTAIN, end_ns);
          next_number[f] += 4;
        end
        #300.0;
        rx_clock_stop[6] = 1'b1;
        stopped = $realtime;
        expected_timeouts[6]++;
        #18500.0;
        rx_clock_stop[6] = 1'b0;
        quiesce(300);
        note($sformatf("port 6 clock stopped for %0.0f ns", $realtime - stopped));
        checkpoint("port 6 stopped, MERGE_HOLD 16400, FEED_HOLD 0", 300);
        set_feed_hold(496, 1232);
      end

      // Port 6 stopped holds a passed head of feed 0 for about 600 cycles, port 1's rx reset ends and
      // its unbounded key takes the merge's oldest place for a few cycles, and port 6 holds it again
      // for 600. MERGE_HOLD counts consecutive cycles, so at 1,000 port 6 is never left out.
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3), 16'd1000);
      rx_clock_stop[6] = 1'b1;
      #50.0;
      frame = send_number(0, next_number[0], 64, $realtime + 20.0);
      path_b = send_number(4, next_number[0], 64, $realtime + 22.0);
      next_number[0]++;
      while (frame.eop_ns < 0.0)
        #1.0;
      #(frame.eop_ns + 625.0 * core_period - $realtime);
      rx_reset_now(1, 24.0);
      #(600.0 * core_period);
      rx_clock_stop[6] = 1'b0;
      quiesce(300);
      frame = send_number(2, next_number[2], 64, $realtime + 10.0);
      frame = send_number(6, next_number[2], 64, $realtime + 12.0);
      next_number[2]++;
      checkpoint("port 6 holding the merge twice, MERGE_HOLD 1000", 300);

      // MERGE_HOLD 1: port 6 stopped is left out only once a passed head waits on it, and that counts
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3), 16'd1);
      rx_clock_stop[6] = 1'b1;
      #500.0;
      frame = send_number(0, next_number[0], 64, $realtime + 20.0);
      path_b = send_number(4, next_number[0], 64, $realtime + 22.0);
      next_number[0]++;
      expected_timeouts[6]++;
      quiesce(300);
      rx_clock_stop[6] = 1'b0;
      #200.0;
      frame = send_number(2, next_number[2], 64, $realtime + 10.0);
      frame = send_number(6, next_number[2], 64, $realtime + 12.0);
      next_number[2]++;
      checkpoint("port 6 stopped, MERGE_HOLD 1", 300);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));
    endtask

    // Cases of the second review: copies in order behind a full verdict queue, drops behind a waiting
    // passed frame, a bound held inside the test-and-set pipeline
    task test_review_cases();
      real t;
      real end_ns;
      bit [31:0] base;
      int first_id;
      tx_frame frame;
      tx_frame leaving[$];
      tx_frame passed;
      int offsets [4] = '{0, 20, 40, 60};
      int order_b [4] = '{1, 0, 3, 2};
      int l3_errors;
      init_dut(48'h0000_4E71_0000_0000);
      configure(8'hFF, 4'hF, run_feed_id(0), run_feed_id(1), run_feed_id(2), run_feed_id(3));

      // Port 1's verdict queue full of passed frames, port 5 younger and held
      ready_mode = READY_OFF;
      t = $realtime + 10.0;
      for (int i = 0; i < 16; i++)
        frame = send_number(1, next_number[1] + 32'(i), 64, t);
      next_number[1] += 16;
      wait_tx_done();
      #100.0;
      base = next_number[1];
      next_number[1] += 16;
      t = $realtime + 10.0;
      for (int q = 0; q < 4; q++)
        for (int j = 0; j < 4; j++) begin
          frame = send_number(1, base + 32'(4 * q + j), 64, t + 80.0 * q + offsets[j]);
          frame = send_number(5, base + 32'(4 * q + order_b[j]), 64, t + 80.0 * q + offsets[j] + 5.0);
        end
      wait_tx_done();
      #500.0;
      ready_mode = READY_ON;
      checkpoint("copies tested in order behind a full verdict queue", 300);

      // Duplicates behind a passed frame that waits for the egress, then more frames to fill the FIFO
      feed_stream(2, 2'b11, work_id[2], next_number[2], 1, 15, 64, 64, $realtime + 10.0, 0.5, 1.0, FATE_CERTAIN,
                  end_ns);
      base = next_number[2];
      next_number[2] += 15;
      quiesce(200);
      ready_mode = READY_OFF;
      t = $realtime + 10.0;
      passed = send_number(2, next_number[2], 256, t);
      next_number[2]++;
      for (int i = 0; i < 15; i++)
        frame = send_number(2, base + 32'(i), 64, t);
      for (int i = 0; i < 8; i++) begin
        frame = send_number(2, next_number[2], 256, t, FATE_CAPACITY);
        next_number[2]++;
      end
      wait_tx_done();
      #400.0;
      ready_mode = READY_ON;
      quiesce(300);
      expect_seen(passed, "passed frame with duplicates behind it");
      check_frames("duplicates behind a waiting passed frame");

      // L1: duplicates freed between passed frames while the egress is held, the FIFO never full
      begin
        bit [31:0] full_before;
        bit [31:0] full_after;
        int errors_before;
        int pattern [8] = '{1, 0, 0, 1, 0, 1, 1, 1};
        tx_frame kept[$];
        errors_before = error_count;
        read_stat(2, 7, full_before);
        ready_mode = READY_OFF;
        t = $realtime + 10.0;
        for (int i = 0; i < 8; i++)
          if (pattern[i]) begin
            kept.push_back(send_number(2, next_number[2], 256, t));
            next_number[2]++;
          end else
            frame = send_number(2, base + 32'(i), 64, t);
        wait_tx_done();
        #150.0;
        ready_mode = READY_ON;
        quiesce(100);
        check_frames("L1 duplicates between waiting passed frames");
        foreach (kept[i])
          expect_seen(kept[i], $sformatf("L1 passed frame %0d of port 2", i));
        read_stat(2, 7, full_after);
        if (full_after != full_before)
          fail($sformatf("L1: port 2 counted %0d FIFO-full drops with at most 92 of 128 entries in use",
                         full_after - full_before));
        case_done("L1 dropped frames freed behind a waiting passed frame", errors_before);
      end

      // Port 0's frame held in the test-and-set pipeline behind duplicates, port 1's frame close in time
      for (int i = 0; i < 9; i++) begin
        real delta;
        delta = real'(i) - 4.0;
        t = $realtime + 10.0;
        for (int d = 0; d < 3; d++)
          frame = send_number(4, base + 32'(d), 64, t - 5.0);
        frame = send_number(0, next_number[0], 64, t + 55.0);
        next_number[0]++;
        frame = send_number(1, next_number[1], 64, t + 55.0 + delta);
        next_number[1]++;
        quiesce(60);
      end

      // L2: port 0 leads port 4 by 100 ns while port 1's maximum frame holds the merge
      begin
        tx_frame ahead [6];
        tx_frame behind [6];
        int errors_before;
        errors_before = error_count;
        first_id = sent.size();
        t = $realtime + 10.0;
        frame = send_number(1, next_number[1], 1518, t);
        next_number[1]++;
        for (int i = 0; i < 6; i++) begin
          ahead[i] = send_number(0, next_number[0] + 32'(i), 64, t + 5.0 + real'(i) * wire_ns(0, 64));
          behind[i] = send_number(4, next_number[0] + 32'(i), 64, t + 105.0 + real'(i) * wire_ns(4, 64));
        end
        next_number[0] += 6;
        quiesce(100);
        check_frames("L2 later copies behind a maximum frame");
        check_numbers_once("L2", first_id, 0);
        for (int i = 0; i < 6; i++) begin
          expect_seen(ahead[i], $sformatf("L2 number s+%0d from port 0", i));
          if (behind[i].id >= 0 && u_model.state.seen_of(behind[i].id) != 0)
            fail($sformatf("L2: number s+%0d left from port 4, not from port 0", i));
          if (i > 0 && out_cycle.exists(ahead[i].id) && out_cycle.exists(ahead[i - 1].id) &&
              out_cycle[ahead[i].id] <= out_cycle[ahead[i - 1].id])
            fail($sformatf("L2: number s+%0d left before s+%0d", i, i - 1));
        end
        case_done("L2 first copies in order while a later copy waits", errors_before);
      end

      // L3: feeds 1 to 3 start maximum frames together, feed 0 sends minimum frames at line rate on both paths
      begin
        int count;
        bit [31:0] gaps_before;
        l3_errors = error_count;
        gaps_before = u_model.state.feed_count[0][3];
        first_id = sent.size();
        t = $realtime + 10.0;
        for (int f = 1; f < FEEDS; f++) begin
          frame = send_number(f, next_number[f], 1518, t + 0.5 * real'(f));
          next_number[f]++;
        end
        count = $rtoi((wire_ns(1, 1518) + 3.0 * 95.0 * core_period) / wire_ns(0, 64)) + 1;
        feed_stream(0, 2'b11, work_id[0], next_number[0], 1, count, 64, 64, t + 5.0, 1.0, 1.0, FATE_CERTAIN, end_ns);
        next_number[0] += count;
        quiesce(100);
        check_frames("L3 minimum frames during three maximum frames");
        check_numbers_once("L3", first_id, 0);
        if (u_model.state.feed_count[0][3] != gaps_before)
          fail($sformatf("L3: the model counts %0d gaps on feed 0", u_model.state.feed_count[0][3] - gaps_before));
      end

      // L4: port 0's frame (ts 100) popped into the test-and-set pipeline while port 1's head (ts 110)
      // waits; a longer port 0 frame moves the pop across the wait
      begin
        tx_frame older [12];
        tx_frame younger [12];
        int errors_before;
        real start;
        errors_before = error_count;
        start = $realtime + 10.0;
        for (int k = 0; k < 12; k++) begin
          older[k] = send_number(0, next_number[0], 96 + 4 * k, start + 100.0 * k);
          next_number[0]++;
          younger[k] = send_number(1, next_number[1], 64, start + 100.0 * k + 10.0);
          next_number[1]++;
        end
        quiesce(100);
        check_frames("L4 bound inside the test-and-set pipeline");
        for (int k = 0; k < 12; k++) begin
          expect_seen(older[k], "L4 port 0 frame");
          expect_seen(younger[k], "L4 port 1 frame");
          if (out_cycle.exists(older[k].id) && out_cycle.exists(younger[k].id) &&
              out_cycle[older[k].id] > out_cycle[younger[k].id])
            fail($sformatf("L4: port 1 ts %h left before port 0 ts %h (port 0 frame of %0d bytes)", younger[k].ts,
                           older[k].ts, 96 + 4 * k));
        end
        case_done("L4 merge bound held through the test-and-set pipeline", errors_before);
      end

      // The checkpoint holds feed 0's gap counter to the model's count of zero
      checkpoint("second review cases", 300, 8'h07, 16'h8181);
      case_done("L3 no loss on both paths behind three maximum frames", l3_errors);

      // T1: the bound of the frame in reception holds port 4's earlier-ending copy
      for (int variant = 0; variant < 2; variant++) begin
        fresh_start();
        first_id = sent.size();
        t = $realtime + 20.0;
        leaving = {send_number(0, 32'd100, 1518, t)};
        frame = send_number(4, variant ? 32'd101 : 32'd100, 64, t + 20.0);
        if (variant)
          leaving.push_back(frame);
        check_feed0($sformatf("T1 variant %0d", variant));
        expect_case($sformatf("T1 variant %0d", variant), first_id, leaving, 1 + variant, 1 - variant, 0, 0);
      end

      // T5: port 4's copy tested in the slot after port 0's, then a number behind H
      fresh_start();
      first_id = sent.size();
      t = $realtime + 20.0;
      leaving = {send_number(0, 32'd320, 64, t)};
      frame = send_number(4, 32'd320, 64, t + 1.0);
      frame = send_bad(0, 32'd321, t + 60.0);
      leaving.push_back(send_number(0, 32'd322, 64, t + 100.0));
      leaving.push_back(send_number(4, 32'd321, 64, t + 150.0));
      frame = send_number(4, 32'd322, 64, t + 200.0);
      check_feed0("T5");
      expect_case("T5", first_id, leaving, 3, 2, 0, 0);

      // T6: a core reset just after the last pop must not let its pending write land after the fill
      for (int delay = 6; delay <= 12; delay += 6) begin
        int eops;
        fresh_start();
        eops = eop_count[4];
        feed_stream(0, 2'b11, work_id[0], 32'd640, 1, 10, 64, 64, $realtime + 20.0, 1.0, 1.0, FATE_CERTAIN, end_ns);
        while (eop_count[4] < eops + 10)
          @(negedge core_clk);
        repeat (delay)
          @(posedge core_clk);
        fresh_start();
        first_id = sent.size();
        leaving.delete();
        t = $realtime + 20.0;
        for (int i = 0; i < 3; i++) begin
          bit [31:0] numbers [3] = '{32'd704, 32'd650, 32'd651};
          frame = send_number(0, numbers[i], 64, t);
          if (i == 0)
            leaving.push_back(frame);
          frame = send_number(4, numbers[i], 64, t + 1.0);
          t += 40.0;
        end
        check_feed0($sformatf("T6, reset %0d cycles after the last EOP", delay), 700);
        expect_case($sformatf("T6, reset %0d cycles after the last EOP", delay), first_id, leaving, 1, 5, 0, 0);
      end

      // T7: the lowest stale word touched 0 to 8 core cycles after the jump that left it stale
      for (int delay = 0; delay <= 8; delay++) begin
        fresh_start();
        first_id = sent.size();
        t = $realtime + 20.0;
        leaving = {send_number(0, 32'd0, 64, t)};
        frame = send_number(4, 32'd0, 64, t + 1.0);
        leaving.push_back(send_number(0, 32'd6400, 64, t + 60.0));
        leaving.push_back(send_number(4, 32'd100, 64, t + 60.0 + real'(delay) * core_period));
        frame = send_number(0, 32'd100, 64, t + 60.0);
        check_feed0($sformatf("T7, touch %0d cycles after the jump", delay), 600);
        expect_case($sformatf("T7, touch %0d cycles after the jump", delay), first_id, leaving, 3, 2, 0, 0);
      end

      // L6: every port at SLOW, then one reset of each domain alone at its minimum length
      begin
        int errors_before;
        string name;
        tx_frame probes [PORTS];
        errors_before = error_count;
        set_rates(8'hFF);
        for (int step = 0; step < 3; step++) begin
          name = step == 0 ? "rx3_rst_n" : step == 1 ? "core_rst_n" : "presetn";
          case (step)
            0: begin
              rx_reset_now(3, 24.0);
              #150.0;
            end
            1: begin
              core_reset_pulse(40.0);
              wait_status_clear(32'hF00, "fill after a core reset");
            end
            default: presetn_pulse();
          endcase
          apb_expect(REG_RATE_SEL, step == 2 ? 32'h00 : 32'hFF, {"L6 after ", name, ": RATE_SEL"});
          t = $realtime + 10.0;
          for (int p = 0; p < PORTS; p++)
            probes[p] = send_number(p, next_number[p % FEEDS] + 32'(p / FEEDS), 64, t + 1.3 * real'(p));
          for (int f = 0; f < FEEDS; f++)
            next_number[f] += 2;
          quiesce(100);
          for (int p = 0; p < PORTS; p++)
            expect_seen(probes[p], $sformatf("L6 SLOW frame of port %0d after %s alone", p, name));
        end
        check_frames("L6 SLOW traffic after single-domain resets");
        case_done("L6 rate held through single-domain resets", errors_before);
      end
    endtask

`include "feed_timeout_cases.svh"
`include "port_event_cases.svh"

  endclass

  sqm_bench bench = new;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", phase_seed));
    #(bench.clock_phase(20, core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = clocks_parked ? 1'b0 : ~core_clk;
    end
  end

  initial begin
    #(bench.clock_phase(21, PCLK_PERIOD));
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = clocks_parked ? 1'b0 : ~pclk;
    end
  end

  initial forever begin
    #(SCAN_PERIOD / 2.0);
    scan_clk = ~scan_clk;
  end

  // Every port's clocks share one phase: ports never meet in the rx domain, and coincident edges keep the
  // simulation within its time budget
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    initial begin
      rx_fast_clk[p] = 1'b0;
      rx_clock_stop[p] = 1'b0;
      #(bench.clock_phase(0, FAST_PERIOD));
      forever begin
        #(FAST_PERIOD / 2.0);
        if (clocks_parked)
          rx_fast_clk[p] = 1'b0;
        else if (!rx_clock_stop[p])
          rx_fast_clk[p] = ~rx_fast_clk[p];
      end
    end

    initial begin
      rx_slow_clk[p] = 1'b0;
      #(bench.clock_phase(8, SLOW_PERIOD));
      forever begin
        #(SLOW_PERIOD / 2.0);
        if (clocks_parked)
          rx_slow_clk[p] = 1'b0;
        else if (!rx_clock_stop[p])
          rx_slow_clk[p] = ~rx_slow_clk[p];
      end
    end

    initial begin
      rx_rst_n[p] = 1'b0;
      rx_rate[p] = 1'b0;
      rx_valid[p] = 1'b0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_err[p] = 1'b0;
      rx_keep[p] = 4'h0;
      rx_data[p] = '0;
      rx_ts[p] = ts_base;
      rx_reset_at[p] = -1.0;
      rx_release_at[p] = -1.0;
      rx_reset_length[p] = 24.0;
      rx_reset_countdown[p] = 0;
      rx_reset_after_eop[p] = -1;
      rx_reset_time[p] = 0.0;
      rx_release_time[p] = 0.0;
      rx_fall_ns[p] = -1.0;
      fate_floor[p] = FATE_CERTAIN;
      fate_floor_until[p] = -1.0;
      tx_word[p] = 0;
      tx_idle[p] = 0;
      tx_stalled[p] = 1'b0;
      rx_cycle[p] = 0;
      eop_count[p] = 0;
      port_output_count[p] = 0;
      forever begin
        if (rx_rate[p])
          @(negedge rx_slow_clk[p]);
        else
          @(negedge rx_fast_clk[p]);
        bench.rx_step(p);

        // A reset edge that the class code places inside this rx cycle. Verilator takes a write
        // from class code into the DUT only at the next event, so the pin is driven from here.
        if (rx_fall_ns[p] >= 0.0 && rx_fall_ns[p] < $realtime + (rx_rate[p] ? SLOW_PERIOD : FAST_PERIOD)) begin
          #(rx_fall_ns[p] - $realtime);
          rx_rst_n[p] = 1'b0;
          rx_fall_ns[p] = -1.0;
        end
      end
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Ready is driven and words are taken at the falling edge, half a cycle clear of the DUT's edge
  always @(negedge core_clk) begin
    bit ready;
    ready = bench.choose_ready();
    egress_ready = ready;
    if (!core_rst_n) begin
      egress_open = 1'b0;
      order_valid = 1'b0;
      egress_frames_since_reset = 0;
      egress_reset_cycles++;
      a_idle_in_reset: assert (egress_reset_cycles < 3 || !egress_valid)
      else $error("egress_valid high during core reset");
    end else begin
      egress_reset_cycles = 0;
      a_no_bubble: assert (!egress_open || egress_valid)
      else $error("egress_valid fell inside the frame of port %0d ts %h", out_port, out_ts);
      if (egress_valid && ready)
        bench.egress_transfer();
    end
  end

  // Egress protocol
  a_hold: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    egress_valid && !egress_ready |=> egress_valid && $stable(egress_data) && $stable(egress_keep) &&
      $stable(egress_sop) && $stable(egress_eop) && $stable(egress_ts) && $stable(egress_port))
  else $error("egress word changed or withdrawn before it was taken");

  a_keep_full: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    egress_valid && !egress_eop |-> egress_keep == 16'hFFFF)
  else $error("egress_keep %h on a word that is not the last", egress_keep);

  a_keep_contiguous: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    egress_valid && egress_eop |-> egress_keep != 16'h0 && ((egress_keep + 16'h1) & egress_keep) == 16'h0)
  else $error("egress_keep %h on the last word is not contiguous from byte 0", egress_keep);

  // APB trace for debugging
  initial
    if ($test$plusargs("apb_trace"))
      forever begin
        @(posedge pclk);
        $display("%0.2f psel %b pen %b paddr %h pready %b prdata %h presetn %b", $realtime, apb_psel, apb_penable,
                 apb_paddr, apb_pready, apb_prdata, presetn);
      end

  // One run may chain several tests, as +test=NAME+NAME
  string test_names[$];
  string run_name;

  function real watchdog_ns(string name);
    case (name)
      "resets_together", "review_cases", "rx_resets": return 50000.0;
      "core_reset", "window": return 40000.0 + 40.0 * bench.r1_count;
      "feed_timeout": return 400000.0;
      "merge_order": return 100000.0;
      default: return 40000.0;
    endcase
  endfunction

  initial begin : main
    real limit_ns;
    int start;
    void'($value$plusargs("test=%s", run_name));
    if (run_name == "")
      run_name = test_name;
    void'($value$plusargs("r1=%d", bench.r1_count));
    void'($urandom(32'(phase_seed) * 32'd7919 + 32'(run_name.len())));
    start = 0;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == "+") begin
        test_names.push_back(run_name.substr(start, i - 1));
        start = i + 1;
      end
    limit_ns = 0.0;
    foreach (test_names[i])
      limit_ns += watchdog_ns(test_names[i]);
    fork
      begin
        #(limit_ns);
        $display("[%0.3f ns] ERROR %s: watchdog expired", $realtime, test_name);
        $display("BENCH FAIL (%s: watchdog)", test_name);
        $finish;
      end
    join_none

    foreach (test_names[i]) begin
      test_name = test_names[i];
      case (test_name)
        "workload": bench.test_workload();
        "ab_lossless": bench.test_ab_lossless();
        "sizes_errors": bench.test_sizes_errors();
        "window": bench.test_window();
        "core_reset": bench.test_core_reset();
        "rx_resets": bench.test_rx_resets();
        "apb_reset": bench.test_apb_reset();
        "resets_together": bench.test_resets_together();
        "rate_switch": bench.test_rate_switch();
        "fifo_limits": bench.test_fifo_limits();
        "merge_order": bench.test_merge_order();
        "review_cases": bench.test_review_cases();
        "feed_timeout": bench.test_feed_timeout();
        "enable_in_frame": bench.test_enable_in_frame();
        "counter_withdraw": bench.test_counter_withdraw();
        "rx_reset_split": bench.test_rx_reset_split();
        "reset_at_pop": bench.test_reset_at_pop();
        "bound_after_reset": bench.test_bound_after_reset();
        default: bench.fail($sformatf("unknown test %s", test_name));
      endcase
      bench.note($sformatf("%0d frames sent, %0d left the egress, %0.1f us simulated", sent.size(),
                           egress_frames_total, $realtime / 1000.0));
    end

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%s: %0d errors)", run_name, error_count);
    $finish;
  end

endmodule
