// Frame delimiting and header checks.
// We follow SOP and EOP through the word stream, number the words of each frame and mark
// the SOP that cuts off an open frame. At the EOP word the length checks and the header checks
// (EtherType 0x0800, IPv4 with IHL 5, UDP) are registered with the word, and the feed ID and
// sequence number stay in their registers until the next frame reaches word 10.
module frame_parser (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic        in_err,
  input  logic [31:0] in_data,
  input  logic [3:1]  in_keep,
  input  logic [47:0] in_ts,
  output logic        word_valid,
  output logic        word_sop,
  output logic        word_eop,
  output logic        word_abort,
  output logic [8:0]  word_index,
  output logic [31:0] word_data,
  output logic [47:0] word_ts,
  output logic        frame_err,
  output logic        frame_runt,
  output logic        frame_oversize,
  output logic        frame_unsequenced,
  output logic [10:0] frame_len,
  output logic [31:0] frame_seq,
  output logic [15:0] frame_feed
);

  logic       open;
  logic [8:0] next_index;
  logic       err_seen;
  logic       type_ok;
  logic       udp_ok;

  logic       start;
  logic       take;
  logic [8:0] index;
  logic       err_now;
  logic [2:0] bytes;

  // Word classification
  assign start = in_valid & in_sop;
  assign take = start | (in_valid & open);
  assign index = start ? 9'd0 : next_index;
  assign err_now = in_err | (err_seen & ~start);

  always_ff @(posedge clk) begin
    if (rst) open <= 1'b0;
    else if (take) open <= ~in_eop;
  end

  // Word number, saturating far above the longest frame
  // Every frame starts at word 0, so the reset is for four-state simulation only. Synthesis folds
  // the start into the increment, each bit feeds back on itself, and a power-up X never clears.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= 9'd0;
    end else if (take) begin
      next_index <= (index == 9'd511) ? index : index + 9'd1;
      err_seen <= err_now;
    end
  end

  // Header checks on words 3 and 5
  always_ff @(posedge clk) begin
    if (take) begin
      if (index == 9'd3) type_ok <= in_data[23:0] == 24'h450008;
      else if (start) type_ok <= 1'b0;
      if (index == 9'd5) udp_ok <= in_data[31:24] == 8'd17;
      else if (start) udp_ok <= 1'b0;
    end
  end

  // Feed ID and sequence number, big-endian from byte 42
  logic feed_clk;
  logic seq_clk;

  clock_gate u_feed_gate (
    .clk(clk),
    .enable(take & (index == 9'd10)),
    .test_enable(scan_en),
    .gclk(feed_clk)
  );

  clock_gate u_seq_gate (
    .clk(clk),
    .enable(take & (index == 9'd11)),
    .test_enable(scan_en),
    .gclk(seq_clk)
  );

  always_ff @(posedge feed_clk) begin
    frame_feed <= {in_data[23:16], in_data[31:24]};
  end

  always_ff @(posedge seq_clk) begin
    frame_seq <= {in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]};
  end

  // Bytes in the EOP word
  always_comb begin
    if (in_keep[3]) bytes = 3'd4;
    else if (in_keep[2]) bytes = 3'd3;
    else if (in_keep[1]) bytes = 3'd2;
    else bytes = 3'd1;
  end

  // Word out
  always_ff @(posedge clk) begin
    if (rst) word_valid <= 1'b0;
    else word_valid <= take;
  end

  always_ff @(posedge clk) begin
    word_sop <= start;
    word_eop <= in_eop;
    word_abort <= start & open;
    word_index <= index;
    word_data <= in_data;
    word_ts <= in_ts;
  end

  // Frame checks, valid with the EOP word
  // Length is L = 4 * index + bytes, and L - 4 bytes are stored.
  always_ff @(posedge clk) begin
    frame_err <= err_now;
    frame_runt <= (index < 9'd15) | ((index == 9'd15) & ~in_keep[3]);
    frame_oversize <= (index > 9'd379) | ((index == 9'd379) & in_keep[2]);
    frame_unsequenced <= ~(type_ok & udp_ok);
    frame_len <= {index - 9'd1, 2'b00} + {8'd0, bytes};
  end

endmodule
