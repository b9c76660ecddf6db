// Frame, byte and drop counters with their read handshake.
// The counters live in the rx domain and wrap at 32 bits. A read is a four-phase handshake:
// the core side passes stat_req on with the selection held in a register, the rx side copies
// the selected counter into a hold register and raises its ack, and the core side then
// registers the held value and answers with stat_ack until stat_req falls.
module port_stats (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        scan_en,
  input  logic        count_ok,
  input  logic [10:0] count_len,
  input  logic [7:0]  count_drop,
  input  logic        count_abort,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [3:0]  stat_sel,
  input  logic        stat_req,
  output logic        stat_ack,
  output logic [31:0] stat_value
);

  localparam int COUNTERS = 10;

  // Events
  logic        ok_event;
  logic [10:0] len_event;
  logic [7:0]  drop_event;
  logic        abort_event;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      ok_event <= 1'b0;
      drop_event <= 8'd0;
      abort_event <= 1'b0;
    end else begin
      ok_event <= count_ok;
      drop_event <= count_drop;
      abort_event <= count_abort;
    end
  end

  always_ff @(posedge rx_clk) begin
    len_event <= count_len;
  end

  // Counters
  // An SOP that cuts off a frame and is itself a one-word frame with rx_err ends two frames
  // in one cycle, so drop_rx_err can step by two.
  logic [COUNTERS-1:0]       step;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] count_next;
  logic [COUNTERS-1:0]       count_clk;

  always_comb begin
    step = {drop_event, ok_event, ok_event};
    step[6] = drop_event[4] | abort_event;
    count_next[0] = count[0] + 32'd1;
    count_next[1] = count[1] + {21'd0, len_event};
    for (int i = 2; i < COUNTERS; i++) begin
      count_next[i] = count[i] + 32'd1;
    end
    count_next[6] = count[6] + {30'd0, drop_event[4] & abort_event, drop_event[4] ^ abort_event};
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    clock_gate u_gate (
      .clk(rx_clk),
      .enable(step[i] | rx_rst),
      .test_enable(scan_en),
      .gclk(count_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge count_clk[i]) begin
      if (rx_rst) value <= 32'd0;
      else value <= count_next[i];
    end

    assign count[i] = value;
  end

  // Core side request
  logic       request;
  logic [3:0] select;
  logic       ack_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) request <= 1'b0;
    else request <= stat_req & (request | ~ack_seen);
  end

  always_ff @(posedge core_clk) begin
    if (stat_req & ~request) select <= stat_sel;
  end

  // Rx side capture
  logic        request_seen;
  logic        ack;
  logic        capture;
  logic [31:0] selected;
  logic [31:0] held;
  logic        held_clk;

  bit_sync u_request_sync (
    .clk(rx_clk),
    .rst(rx_rst),
    .d(request),
    .q(request_seen)
  );

  assign capture = request_seen & ~ack;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) ack <= 1'b0;
    else ack <= request_seen;
  end

  // The selection is stable from two cycles before request_seen rises
  always_comb begin
    selected = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (select == 4'(i)) selected = count[i];
    end
  end

  clock_gate u_held_gate (
    .clk(rx_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= selected;
  end

  // Core side answer
  // Once raised, stat_ack stays until stat_req falls, even if an rx reset drops the ack.
  logic load;
  logic value_clk;

  bit_sync u_ack_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d(ack),
    .q(ack_seen)
  );

  assign load = request & stat_req & ack_seen & ~stat_ack;

  always_ff @(posedge core_clk) begin
    if (core_rst) stat_ack <= 1'b0;
    else stat_ack <= request & stat_req & (stat_ack | ack_seen);
  end

  clock_gate u_value_gate (
    .clk(core_clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    stat_value <= held;
  end

endmodule
