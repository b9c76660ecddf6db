// Descriptor FIFO from the rx domain to core_clk.
// DEPTH entries of flops are written in the rx domain and read into a show-ahead head register
// on core_clk. Both pointers count modulo 2 * DEPTH and cross as an offset Gray code, value k
// sent as gray(k + OFFSET), which changes one bit per step for any even depth. The rx side
// pointer moves one cycle after its entry is written, together with the last FIFO half. The core
// side also tracks where the last popped frame ends, which is where the writer restarts after
// an rx reset.
module desc_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        scan_en,
  input  logic        core_rst_seen,
  input  logic        write,
  input  logic [31:0] write_seq,
  input  logic [15:0] write_feed,
  input  logic [47:0] write_ts,
  input  logic [6:0]  write_addr,
  input  logic [10:0] write_len,
  output logic        full,
  output logic [$clog2(2 * DEPTH)-1:0] write_count,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_rst_seen,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_seq,
  output logic [15:0] head_feed,
  output logic [47:0] head_ts,
  output logic [6:0]  head_addr,
  output logic [10:0] head_len,
  output logic [$clog2(2 * DEPTH)-1:0] write_count_seen,
  output logic        flush_done,
  output logic [7:0]  restart_entry
);

  localparam int BITS = $clog2(2 * DEPTH);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int OFFSET = ((1 << BITS) - 2 * DEPTH) / 2;
  localparam int WIDTH = 114;
  localparam logic [BITS-1:0] LAST = BITS'(2 * DEPTH - 1);
  localparam logic [BITS-1:0] HALF = BITS'(DEPTH);

  function automatic logic [BITS-1:0] encode(input logic [BITS-1:0] count);
    logic [BITS-1:0] shifted;
    shifted = count + BITS'(OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [BITS-1:0] decode(input logic [BITS-1:0] code);
    logic [BITS-1:0] binary;
    binary[BITS-1] = code[BITS-1];
    for (int i = BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ code[i];
    end
    return binary - BITS'(OFFSET);
  endfunction

  function automatic logic [INDEX_BITS-1:0] slot(input logic [BITS-1:0] count);
    return INDEX_BITS'((count >= HALF) ? count - HALF : count);
  endfunction

  localparam logic [BITS-1:0] ZERO_CODE = encode('0);

  // Storage
  logic [WIDTH-1:0]            entry [DEPTH];
  logic [DEPTH-1:0]            entry_clk;
  logic [INDEX_BITS-1:0]       write_index;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(rx_clk),
      .enable(write & (write_index == INDEX_BITS'(i))),
      .test_enable(scan_en),
      .gclk(entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= {write_seq, write_feed, write_ts, write_addr, write_len};
    end

    assign entry[i] = value;
  end

  // Write pointer
  // Only the core reset clears it. During an rx reset alone it keeps its value, because the
  // core side flushes against it.
  logic            advance;
  logic [BITS-1:0] write_code;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) advance <= 1'b0;
    else advance <= write;
  end

  always_ff @(posedge rx_clk) begin
    if (core_rst_seen) begin
      write_count <= '0;
      write_index <= '0;
      write_code <= ZERO_CODE;
    end else if (advance) begin
      write_count <= (write_count == LAST) ? '0 : write_count + 1'b1;
      write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      write_code <= encode((write_count == LAST) ? '0 : write_count + 1'b1);
    end
  end

  // Gray steps
  // Every step of the write pointer changes one bit, and so does every step of the read pointer
  // outside the resets and the flush, which the other side waits out.
  // The checks start after a first reset of their side, because the state before it is arbitrary
  logic write_checked = 1'b0;
  always_ff @(posedge rx_clk) begin
    if (core_rst_seen) write_checked <= 1'b1;
  end

  a_write_code_step: assert property (@(posedge rx_clk) disable iff (core_rst_seen || !write_checked)
    $past(core_rst_seen) || $countones(write_code ^ $past(write_code)) <= 1)
  else $error("descriptor write pointer changed %0d bits", $countones(write_code ^ $past(write_code)));

  // Full flag on the rx side
  logic [BITS-1:0] read_code;
  logic [BITS-1:0] read_code_seen;
  logic [BITS-1:0] read_count_seen;
  logic [BITS-1:0] read_count_other;

  bit_sync #(.WIDTH(BITS), .RESET_VALUE(ZERO_CODE)) u_read_sync (
    .clk(rx_clk),
    .rst(rx_rst),
    .d(read_code),
    .q(read_code_seen)
  );

  always_ff @(posedge rx_clk) begin
    if (rx_rst) read_count_seen <= '0;
    else read_count_seen <= decode(read_code_seen);
  end

  assign read_count_other = (read_count_seen >= HALF) ? read_count_seen - HALF : read_count_seen + HALF;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) full <= 1'b0;
    else full <= write_count == read_count_other;
  end

  // Write pointer on the core side
  logic [BITS-1:0] write_code_seen;

  bit_sync #(.WIDTH(BITS), .RESET_VALUE(ZERO_CODE)) u_write_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d(write_code),
    .q(write_code_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) write_count_seen <= '0;
    else write_count_seen <= decode(write_code_seen);
  end

  // Read pointer
  // While the rx reset is seen it follows the write pointer, which drops every descriptor
  // not yet moved to the head.
  logic [BITS-1:0]       read_count;
  logic [INDEX_BITS-1:0] read_index;
  logic                  load;

  assign load = (read_count != write_count_seen) & (~head_valid | pop) & ~rx_rst_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_count <= '0;
      read_index <= '0;
      read_code <= ZERO_CODE;
    end else if (rx_rst_seen) begin
      read_count <= write_count_seen;
      read_index <= slot(write_count_seen);
      read_code <= encode(write_count_seen);
    end else if (load) begin
      read_count <= (read_count == LAST) ? '0 : read_count + 1'b1;
      read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      read_code <= encode((read_count == LAST) ? '0 : read_count + 1'b1);
    end
  end

  logic read_checked = 1'b0;
  always_ff @(posedge core_clk) begin
    if (core_rst) read_checked <= 1'b1;
  end

  a_read_code_step: assert property (@(posedge core_clk) disable iff (core_rst || rx_rst_seen || !read_checked)
    $past(core_rst || rx_rst_seen) || $countones(read_code ^ $past(read_code)) <= 1)
  else $error("descriptor read pointer changed %0d bits", $countones(read_code ^ $past(read_code)));

  // Head register
  logic head_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst | rx_rst_seen) head_valid <= 1'b0;
    else if (load) head_valid <= 1'b1;
    else if (pop) head_valid <= 1'b0;
  end

  clock_gate u_head_gate (
    .clk(core_clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_seq, head_feed, head_ts, head_addr, head_len} <= entry[read_index];
  end

  // End of the last popped frame
  logic        popped;
  logic [10:0] popped_len;
  logic [6:0]  popped_entries;

  always_ff @(posedge core_clk) begin
    if (core_rst) popped <= 1'b0;
    else popped <= pop & head_valid;
  end

  always_ff @(posedge core_clk) begin
    popped_len <= head_len;
  end

  assign popped_entries = popped_len[10:4] + {6'd0, |popped_len[3:0]};

  always_ff @(posedge core_clk) begin
    if (core_rst) restart_entry <= 8'd0;
    else if (popped) restart_entry <= restart_entry + {1'b0, popped_entries};
  end

  // Flush done once the rx reset is no longer seen
  always_ff @(posedge core_clk) begin
    if (core_rst) flush_done <= 1'b0;
    else flush_done <= ~rx_rst_seen;
  end

endmodule
