// Merge bound of the port, crossed to core_clk with the descriptor write pointer.
// In the rx domain the bound is the SOP timestamp of the oldest frame that is neither dropped
// nor visible as a descriptor yet, else the timestamp of the word at the writer. A toggle
// handshake copies it to core_clk together with the write pointer of the same cycle, and the
// core side publishes it once its synchronized write pointer has reached that pointer.
module time_bound #(
  parameter int DEPTH = 16
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        scan_en,
  input  logic        core_rst_seen,
  input  logic        commit,
  input  logic [47:0] commit_ts,
  input  logic        frame_pending,
  input  logic [47:0] frame_ts,
  input  logic [47:0] stream_ts,
  input  logic [$clog2(2 * DEPTH)-1:0] write_count,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_rst_seen,
  input  logic [$clog2(2 * DEPTH)-1:0] write_count_seen,
  output logic [47:0] bound_ts,
  output logic        bound_valid
);

  localparam int BITS = $clog2(2 * DEPTH);
  localparam logic [BITS-1:0] HALF = BITS'(DEPTH);

  // Committed frame until its write pointer step
  logic        pending;
  logic [47:0] pending_ts;
  logic        pending_clk;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) pending <= 1'b0;
    else pending <= commit;
  end

  clock_gate u_pending_gate (
    .clk(rx_clk),
    .enable(commit),
    .test_enable(scan_en),
    .gclk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_ts <= commit_ts;
  end

  // Oldest first
  logic [47:0] bound;

  always_comb begin
    if (pending) bound = pending_ts;
    else if (frame_pending) bound = frame_ts;
    else bound = stream_ts;
  end

  // Rx side of the handshake
  // The request toggles only while no transfer is open, and only the core reset clears it, so
  // that a lone reset on either side never makes a false toggle.
  logic            request;
  logic            ack;
  logic            ack_seen;
  logic            launch;
  logic [47:0]     sent_ts;
  logic [BITS-1:0] sent_count;
  logic            sent_clk;

  bit_sync u_ack_sync (
    .clk(rx_clk),
    .rst(1'b0),
    .d(ack),
    .q(ack_seen)
  );

  assign launch = (request == ack_seen) & ~rx_rst & ~core_rst_seen;

  always_ff @(posedge rx_clk) begin
    if (core_rst_seen) request <= 1'b0;
    else if (launch) request <= ~request;
  end

  clock_gate u_sent_gate (
    .clk(rx_clk),
    .enable(launch),
    .test_enable(scan_en),
    .gclk(sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    sent_ts <= bound;
    sent_count <= write_count;
  end

  // Core side of the handshake
  logic            request_seen;
  logic            capture;
  logic            staged;
  logic [47:0]     staged_ts;
  logic [BITS-1:0] staged_count;
  logic            staged_clk;

  bit_sync u_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d(request),
    .q(request_seen)
  );

  assign capture = request_seen != ack;

  always_ff @(posedge core_clk) begin
    if (core_rst) ack <= 1'b0;
    else ack <= request_seen;
  end

  clock_gate u_staged_gate (
    .clk(core_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_ts <= sent_ts;
    staged_count <= sent_count;
  end

  // Publish once the descriptors written before the capture are visible
  // Pointers count modulo 2 * DEPTH and the staged one is never more than DEPTH ahead.
  logic reached;
  logic publish;
  logic published;
  logic bound_clk;

  always_comb begin
    if (write_count_seen >= staged_count) reached = (write_count_seen - staged_count) < HALF;
    else reached = (staged_count - write_count_seen) > HALF;
  end

  assign publish = staged & reached;

  always_ff @(posedge core_clk) begin
    if (core_rst | rx_rst_seen) staged <= 1'b0;
    else if (capture) staged <= 1'b1;
    else if (publish) staged <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | rx_rst_seen) published <= 1'b0;
    else if (publish) published <= 1'b1;
  end

  clock_gate u_bound_gate (
    .clk(core_clk),
    .enable(publish),
    .test_enable(scan_en),
    .gclk(bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    bound_ts <= staged_ts;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) bound_valid <= 1'b0;
    else bound_valid <= (published | publish) & ~rx_rst_seen;
  end

endmodule
