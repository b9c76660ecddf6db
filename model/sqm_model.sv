// Reference model of the sequence-number merger: partition checks, window verdicts, counters
module sqm_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int FEEDS = 4;

  // Partition outcome, numbered as the port counters
  localparam int OUT_OK = 0;
  localparam int OUT_FCS = 2;
  localparam int OUT_RUNT = 3;
  localparam int OUT_OVERSIZE = 4;
  localparam int OUT_UNSEQUENCED = 5;
  localparam int OUT_RX_ERR = 6;

  // Port counters
  localparam int CNT_FRAMES_OK = 0;
  localparam int CNT_BYTES_OK = 1;
  localparam int CNT_FIFO_FULL = 7;
  localparam int CNT_DESC_FULL = 8;
  localparam int CNT_NOT_READY = 9;

  // Feed counters
  localparam int FEED_PASSED = 0;
  localparam int FEED_DUPLICATE = 1;
  localparam int FEED_LATE = 2;
  localparam int FEED_GAP = 3;
  localparam int FEED_MISMATCH = 4;
  localparam int FEED_DISABLED = 5;

  // Verdicts
  localparam int V_PENDING = 0;
  localparam int V_PASS = 1;
  localparam int V_DUPLICATE = 2;
  localparam int V_LATE = 3;
  localparam int V_MISMATCH = 4;
  localparam int V_DISABLED = 5;
  localparam int V_DROPPED = 6;
  localparam int V_ABSENT = 7;
  localparam int V_VOID = 8;

  // How sure the bench is that a frame reaches the test-and-set
  localparam int FATE_CERTAIN = 0;
  localparam int FATE_CAPACITY = 1;
  localparam int FATE_RESET = 2;
  localparam int FATE_VOID = 3;

  class model_frame;
    int id;
    int port;
    bit [47:0] ts;
    int length;
    int outcome;
    bit [15:0] feed_id;
    bit [31:0] seq;
    int fate;
    int seen;
    int verdict;
    bit ready;
    bit late;
  endclass

  class merger_model;

    model_frame frames[$];
    int pending[$];

    // Working copies of the core configuration
    bit [7:0] port_enable;
    bit [3:0] feed_enable;
    bit [15:0] feed_id[FEEDS];

    // Window state per feed
    bit started[FEEDS];
    bit [31:0] high[FEEDS];
    bit [63:0] bank[FEEDS][256];

    bit [31:0] feed_count[FEEDS][6];
    int feed_slack[FEEDS][6];

    // First frame of each port's counter epoch
    int port_epoch[PORTS];
    bit [47:0] ts_reference;

    // Port counter ranges, filled by port_ranges()
    longint unsigned port_low[PORTS][16];
    longint unsigned port_high[PORTS][16];
    longint unsigned port_sum_low[PORTS];
    longint unsigned port_sum_high[PORTS];

    int copies [bit [34:0]];

    bit [31:0] crc_table[256];

    function new();
      for (int i = 0; i < 256; i++) begin
        bit [31:0] c;
        c = i;
        for (int k = 0; k < 8; k++)
          c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
        crc_table[i] = c;
      end
      reset_all(48'h0);
    endfunction

    function bit [31:0] crc_register(const ref byte unsigned data[], input int count);
      bit [31:0] c;
      c = 32'hFFFF_FFFF;
      for (int i = 0; i < count; i++)
        c = crc_table[(c ^ data[i]) & 8'hFF] ^ (c >> 8);
      return c;
    endfunction

    function void reset_all(bit [47:0] reference);
      frames.delete();
      pending.delete();
      copies.delete();
      ts_reference = reference;
      for (int p = 0; p < PORTS; p++)
        port_epoch[p] = 0;
      core_reset_state();
    endfunction

    function void core_reset_state();
      port_enable = 8'hFF;
      feed_enable = 4'hF;
      for (int f = 0; f < FEEDS; f++) begin
        feed_id[f] = 16'(f);
        restart_feed(f);
        for (int k = 0; k < 6; k++) begin
          feed_count[f][k] = 0;
          feed_slack[f][k] = 0;
        end
      end
    endfunction

    function void restart_feed(int f);
      started[f] = 0;
      high[f] = 0;
      for (int w = 0; w < 256; w++)
        bank[f][w] = '1;
    endfunction

    function void set_config(bit [7:0] ports, bit [3:0] feeds, bit [15:0] id0, bit [15:0] id1,
                                       bit [15:0] id2, bit [15:0] id3);
      for (int f = 0; f < FEEDS; f++)
        if (feeds[f] && !feed_enable[f])
          restart_feed(f);
      port_enable = ports;
      feed_enable = feeds;
      feed_id[0] = id0;
      feed_id[1] = id1;
      feed_id[2] = id2;
      feed_id[3] = id3;
    endfunction

    // Frame entry
    function int add_frame(int port, bit [47:0] ts, const ref byte unsigned data[], input bit rx_err,
                                     input int fate);
      model_frame frame;
      int length;
      frame = new;
      length = data.size();
      frame.id = frames.size();
      frame.port = port;
      frame.ts = ts;
      frame.length = length;
      frame.fate = fate;
      frame.seen = 0;
      frame.verdict = V_PENDING;
      frame.ready = 0;
      frame.late = 0;
      frame.feed_id = 0;
      frame.seq = 0;
      if (rx_err)
        frame.outcome = OUT_RX_ERR;
      else if (length < 64)
        frame.outcome = OUT_RUNT;
      else if (length > 1518)
        frame.outcome = OUT_OVERSIZE;
      else if (crc_register(data, length) != 32'hDEBB_20E3)
        frame.outcome = OUT_FCS;
      else if (!(data[12] == 8'h08 && data[13] == 8'h00 && data[14] == 8'h45 && data[23] == 8'd17))
        frame.outcome = OUT_UNSEQUENCED;
      else begin
        frame.outcome = OUT_OK;
        frame.feed_id = {data[42], data[43]};
        frame.seq = {data[44], data[45], data[46], data[47]};
        copies[{3'(port % FEEDS), frame.seq}]++;
      end
      frames.push_back(frame);
      pending.push_back(frame.id);
      return frame.id;
    endfunction

    function void set_fate(int id, int fate);
      if (frames[id].verdict == V_PENDING)
        frames[id].fate = fate;
    endfunction

    // A frame that reached the test-and-set before a configuration change
    function void set_ready(int id);
      frames[id].ready = 1;
    endfunction

    // A descriptor that the late test drops after a timeout or an enable: counted as late, the window
    // untouched
    function void set_late(int id);
      frames[id].late = 1;
    endfunction

    function void note_output(int id);
      frames[id].seen++;
    endfunction

    function int seen_of(int id);
      return frames[id].seen;
    endfunction

    function bit [31:0] seq_of(int id);
      return frames[id].seq;
    endfunction

    function int verdict_of(int id);
      return frames[id].verdict;
    endfunction

    function int outcome_of(int id);
      return frames[id].outcome;
    endfunction

    function int fate_of(int id);
      return frames[id].fate;
    endfunction

    // Sort key: timestamp relative to the run's reference, then port
    function bit [63:0] order_key(int id);
      bit [47:0] offset;
      offset = frames[id].ts - ts_reference;
      return {13'd0, offset, frames[id].port[2:0]};
    endfunction

    // Window rules of one feed for number s
    function int window_test(int f, bit [31:0] s);
      bit [31:0] distance;
      bit [25:0] head_word;
      bit [25:0] word;
      bit [25:0] span;
      bit [7:0] slot;
      slot = s[13:6];
      if (!started[f]) begin
        started[f] = 1;
        bank[f][slot] = (s[5:0] == 6'd63) ? '1 : ((64'd1 << (s[5:0] + 1)) - 64'd1);
        high[f] = s + 1;
        return V_PASS;
      end
      distance = s - high[f];
      head_word = 26'((high[f] - 1) >> 6);
      word = 26'(s >> 6);
      if (distance[31]) begin
        span = head_word - word;
        if (span >= 256)
          return V_LATE;
        if (bank[f][slot][s[5:0]])
          return V_DUPLICATE;
        bank[f][slot][s[5:0]] = 1'b1;
        return V_PASS;
      end
      span = word - head_word;
      if (span != 0) begin
        int retire;
        retire = (span >= 256) ? 256 : int'(span);
        for (int i = 1; i <= retire; i++) begin
          bit [7:0] old_slot;
          old_slot = 8'(head_word + 26'(i));
          feed_count[f][FEED_GAP] += 32'(64 - $countones(bank[f][old_slot]));
          bank[f][old_slot] = '0;
        end
        if (span > 256)
          feed_count[f][FEED_GAP] += 32'(64 * (longint'(span) - 256));
      end
      bank[f][slot][s[5:0]] = 1'b1;
      high[f] = s + 1;
      return V_PASS;
    endfunction

    // Decide every pending frame (or only those marked ready), each feed in (timestamp, port) order
    function void decide(bit only_ready = 0);
      int order[bit [63:0]];
      int later[$];
      bit [63:0] key;
      foreach (pending[i])
        if (!only_ready || frames[pending[i]].ready)
          order[order_key(pending[i])] = pending[i];
        else
          later.push_back(pending[i]);
      pending = later;
      if (order.first(key))
        do
          decide_one(frames[order[key]]);
        while (order.next(key));
    endfunction

    function void decide_one(model_frame frame);
      int f;
      f = frame.port % FEEDS;
      if (frame.fate == FATE_VOID) begin
        frame.verdict = V_VOID;
        return;
      end
      if (frame.outcome != OUT_OK) begin
        frame.verdict = V_DROPPED;
        return;
      end
      if (frame.fate != FATE_CERTAIN && frame.seen == 0) begin
        frame.verdict = V_ABSENT;
        feed_slack[f][FEED_DUPLICATE]++;
        feed_slack[f][FEED_LATE]++;
        feed_slack[f][FEED_MISMATCH]++;
        feed_slack[f][FEED_DISABLED]++;
        return;
      end
      if (!port_enable[frame.port] || !feed_enable[f])
        frame.verdict = V_DISABLED;
      else if (frame.late)
        frame.verdict = V_LATE;
      else if (frame.feed_id != feed_id[f])
        frame.verdict = V_MISMATCH;
      else
        frame.verdict = window_test(f, frame.seq);
      case (frame.verdict)
        V_PASS: feed_count[f][FEED_PASSED]++;
        V_DUPLICATE: feed_count[f][FEED_DUPLICATE]++;
        V_LATE: feed_count[f][FEED_LATE]++;
        V_MISMATCH: feed_count[f][FEED_MISMATCH]++;
        V_DISABLED: feed_count[f][FEED_DISABLED]++;
        default: ;
      endcase
    endfunction

    // Core reset: frames still pending belong to the old epoch, whose state is cleared
    function void core_reset();
      decide();
      core_reset_state();
    endfunction

    function void rx_reset(int port);
      port_epoch[port] = frames.size();
    endfunction

    // Port counters since the port's last rx reset, as ranges
    function void port_ranges();
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 16; k++) begin
          port_low[p][k] = 0;
          port_high[p][k] = 0;
        end
        port_sum_low[p] = 0;
        port_sum_high[p] = 0;
      end
      foreach (frames[i]) begin
        model_frame frame;
        int p;
        frame = frames[i];
        p = frame.port;
        if (i < port_epoch[p] || frame.fate == FATE_VOID)
          continue;
        if (frame.fate == FATE_CERTAIN || (frame.outcome == OUT_OK && frame.seen > 0)) begin
          count_exact(p, frame);
          port_sum_low[p]++;
          port_sum_high[p]++;
        end else if (frame.fate == FATE_CAPACITY) begin
          port_sum_low[p]++;
          port_sum_high[p]++;
          if (frame.outcome != OUT_OK)
            count_exact(p, frame);
          else begin
            port_high[p][CNT_FIFO_FULL]++;
            port_high[p][CNT_DESC_FULL]++;
            if (has_copy(frame)) begin
              port_high[p][CNT_FRAMES_OK]++;
              port_high[p][CNT_BYTES_OK] += longint'(frame.length - 4);
            end
          end
        end else begin
          port_sum_high[p]++;
          port_high[p][frame.outcome == OUT_OK ? CNT_FRAMES_OK : frame.outcome]++;
          if (frame.outcome == OUT_OK)
            port_high[p][CNT_BYTES_OK] += longint'(frame.length - 4);
          port_high[p][CNT_FIFO_FULL]++;
          port_high[p][CNT_DESC_FULL]++;
          port_high[p][CNT_NOT_READY]++;
        end
      end
    endfunction

    function void count_exact(int p, model_frame frame);
      if (frame.outcome == OUT_OK) begin
        port_low[p][CNT_FRAMES_OK]++;
        port_high[p][CNT_FRAMES_OK]++;
        port_low[p][CNT_BYTES_OK] += longint'(frame.length - 4);
        port_high[p][CNT_BYTES_OK] += longint'(frame.length - 4);
      end else begin
        port_low[p][frame.outcome]++;
        port_high[p][frame.outcome]++;
      end
    endfunction

    // Another frame of the same feed with the same number, so this one may have been a duplicate
    function bit has_copy(model_frame frame);
      return copies[{3'(frame.port % FEEDS), frame.seq}] > 1;
    endfunction

  endclass

  merger_model state = new;

endmodule
