// Egress side of the merge: granted frames become entry reads, and returning words become the
// 128-bit valid/ready output with keep, SOP, EOP, timestamp and port. Reads are issued against
// credits, one for each skid slot and one for each of the two output registers, so every word on
// the spine has a place while egress_ready is low. egress_ready only moves the output head and clears
// the slot it leaves; everything else sees the transfer a cycle later, which keeps the pin's short
// budget off the wide paths. A frame record is kept from the grant until the frame's EOP word is
// loaded into an output register.
module egress_assembler #(
  parameter int CREDITS = 10,
  parameter int RECORD_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         frame_valid,
  input  logic [2:0]   frame_port,
  input  logic [47:0]  frame_ts,
  input  logic [6:0]   frame_addr,
  input  logic [10:0]  frame_len,
  output logic         frame_ready,
  output logic         issue_idle,

  output logic         cmd_valid,
  output logic [2:0]   cmd_port,
  output logic [6:0]   cmd_addr,
  output logic         cmd_last,

  input  logic         word_valid,
  input  logic [127:0] word_data,

  output logic [127:0] egress_data,
  output logic [15:0]  egress_keep,
  output logic         egress_sop,
  output logic         egress_eop,
  output logic [47:0]  egress_ts,
  output logic [2:0]   egress_port,
  output logic         egress_valid,
  input  logic         egress_ready,

  output logic [31:0]  egress_frames
);

  localparam int SKID_DEPTH = CREDITS - 2;
  localparam int SKID_WIDTH = $clog2(SKID_DEPTH);
  localparam int RECORD_WIDTH = $clog2(RECORD_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  // Frame records
  logic [RECORD_WIDTH:0]         record_write;
  logic [RECORD_WIDTH:0]         record_issue;
  logic [RECORD_WIDTH:0]         record_out;
  logic [RECORD_WIDTH:0]         records_used;
  logic [10:0]                   frame_len_m1;
  logic [2:0]                    issue_port;
  logic [6:0]                    issue_addr;
  logic [6:0]                    issue_last_index;
  logic [47:0]                   out_ts;
  logic [2:0]                    out_port;
  logic [10:0]                   out_len_m1;

  // Issue
  logic [CREDIT_WIDTH-1:0]       credit;
  logic [6:0]                    issue_index;
  logic                          issue;
  logic                          issue_last;
  logic                          transfer;
  logic                          transfer_q;

  // Output
  logic [SKID_WIDTH-1:0]         skid_write;
  logic [SKID_WIDTH-1:0]         skid_read;
  logic [SKID_WIDTH:0]           skid_count;
  logic [127:0]                  skid_data;
  logic                          skid_empty;
  logic                          take_skid;
  logic                          take_word;
  logic                          push_skid;
  logic                          load;
  logic [1:0]                    slot_valid;
  logic                          head;
  logic                          tail;
  logic                          tail_free;
  logic [1:0][127:0]             slot_data;
  logic [1:0][15:0]              slot_keep;
  logic [1:0]                    slot_sop;
  logic [1:0]                    slot_eop;
  logic [1:0][47:0]              slot_ts;
  logic [1:0][2:0]               slot_port;
  logic                          frame_out;
  logic [6:0]                    out_index;
  logic                          out_last;
  logic [15:0]                   last_keep;

  // Record push
  // A record written this cycle is already counted, so a grant decided now still finds room.
  assign records_used = record_write - record_out;
  assign frame_ready = (records_used + (RECORD_WIDTH + 1)'(frame_valid)) < (RECORD_WIDTH + 1)'(RECORD_DEPTH);
  assign frame_len_m1 = frame_len - 11'd1;

  register_file #(
    .WIDTH(17),
    .DEPTH(RECORD_DEPTH)
  ) u_issue_records (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(frame_valid),
    .write_addr(record_write[RECORD_WIDTH-1:0]),
    .write_data({frame_port, frame_addr, frame_len_m1[10:4]}),
    .read_addr(record_issue[RECORD_WIDTH-1:0]),
    .read_data({issue_port, issue_addr, issue_last_index})
  );

  register_file #(
    .WIDTH(62),
    .DEPTH(RECORD_DEPTH)
  ) u_out_records (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(frame_valid),
    .write_addr(record_write[RECORD_WIDTH-1:0]),
    .write_data({frame_ts, frame_port, frame_len_m1}),
    .read_addr(record_out[RECORD_WIDTH-1:0]),
    .read_data({out_ts, out_port, out_len_m1})
  );

  // Read issue
  // A slot left by a transfer returns its credit in the next cycle.
  assign issue_idle = record_issue == record_write;
  assign issue = ~issue_idle & (credit != '0);
  assign issue_last = issue_index == issue_last_index;

  always_ff @(posedge clk) begin
    cmd_port <= issue_port;
    cmd_addr <= issue_addr + issue_index;
    cmd_last <= issue_last;
    if (rst) begin
      cmd_valid <= 1'b0;
      credit <= CREDIT_WIDTH'(CREDITS);
      issue_index <= '0;
      record_issue <= '0;
      record_write <= '0;
    end else begin
      cmd_valid <= issue;
      credit <= credit - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(transfer_q);
      if (issue) begin
        issue_index <= issue_last ? 7'd0 : issue_index + 7'd1;
        record_issue <= record_issue + (RECORD_WIDTH + 1)'(issue_last);
      end
      record_write <= record_write + (RECORD_WIDTH + 1)'(frame_valid);
    end
  end

  // Skid buffer
  // The next output slot loads from the skid buffer first, and straight from the spine only
  // when the buffer is empty, so words leave in the order they were read. A slot is loaded only
  // once it was empty at the start of the cycle.
  assign skid_empty = skid_count == '0;
  assign tail_free = ~slot_valid[tail];
  assign take_skid = tail_free & ~skid_empty;
  assign take_word = tail_free & skid_empty & word_valid;
  assign push_skid = word_valid & ~take_word;
  assign load = take_skid | take_word;

  register_file #(
    .WIDTH(128),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(push_skid),
    .write_addr(skid_write),
    .write_data(word_data),
    .read_addr(skid_read),
    .read_data(skid_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (push_skid) begin
        skid_write <= skid_write == SKID_WIDTH'(SKID_DEPTH - 1) ? '0 : skid_write + 1'b1;
      end
      if (take_skid) begin
        skid_read <= skid_read == SKID_WIDTH'(SKID_DEPTH - 1) ? '0 : skid_read + 1'b1;
      end
      skid_count <= skid_count + (SKID_WIDTH + 1)'(push_skid) - (SKID_WIDTH + 1)'(take_skid);
    end
  end

  // Output slots
  assign out_last = out_index == out_len_m1[10:4];
  assign last_keep = 16'hFFFF >> (4'd15 - out_len_m1[3:0]);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (load && tail == 1'(s)) begin
        slot_data[s] <= take_skid ? skid_data : word_data;
        slot_ts[s] <= out_ts;
      end
    end

    // The framing outputs read 0 through a core reset and until the first word
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_keep[s] <= '0;
        slot_sop[s] <= 1'b0;
        slot_eop[s] <= 1'b0;
        slot_port[s] <= '0;
      end else if (load && tail == 1'(s)) begin
        slot_keep[s] <= out_last ? last_keep : 16'hFFFF;
        slot_sop[s] <= out_index == 7'd0;
        slot_eop[s] <= out_last;
        slot_port[s] <= out_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_index <= '0;
      record_out <= '0;
      tail <= 1'b0;
    end else if (load) begin
      out_index <= out_last ? 7'd0 : out_index + 7'd1;
      record_out <= record_out + (RECORD_WIDTH + 1)'(out_last);
      tail <= ~tail;
    end
  end

  // Output head
  // Only the head, the slot valid bits and two registered copies see egress_ready.
  assign egress_valid = slot_valid[head];
  assign egress_data = slot_data[head];
  assign egress_keep = slot_keep[head];
  assign egress_sop = slot_sop[head];
  assign egress_eop = slot_eop[head];
  assign egress_ts = slot_ts[head];
  assign egress_port = slot_port[head];
  assign transfer = egress_valid & egress_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      head <= 1'b0;
      transfer_q <= 1'b0;
      frame_out <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (load && tail == 1'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (transfer && head == 1'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
      head <= head ^ transfer;
      transfer_q <= transfer;
      frame_out <= transfer & egress_eop;
    end
  end

  // Frame count
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_frames <= '0;
    end else if (frame_out) begin
      egress_frames <= egress_frames + 32'd1;
    end
  end

endmodule
