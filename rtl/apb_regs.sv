// APB3 registers of the merger, with their core_clk side.
// Configuration is written into pclk shadows and copied into the core_clk working copies by APPLY_CORE.
// SNAPSHOT copies every core counter into snapshot registers in one core cycle, and a STAT_SEL write reads
// one partition counter. Each of these runs a 4-phase req/ack handshake through bit_sync, and whatever data
// crosses with it is held stable from the rise of the request until the ack is seen.
module apb_regs (
  input  logic                  pclk,
  input  logic                  prst,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  output logic [7:0]            rate_sel,
  output logic                  rate_apply,

  input  logic                  core_clk,
  input  logic                  core_rst,
  output logic [7:0]            port_enable,
  output logic [3:0]            feed_enable,
  output logic [3:0][15:0]      feed_id,
  output logic [15:0]           merge_hold,
  output logic [11:0]           feed_hold_fast,
  output logic [11:0]           feed_hold_slow,
  output logic [7:0]            port_slow,

  output logic [3:0]            stat_sel,
  output logic [7:0]            stat_req,
  input  logic [7:0]            stat_ack,
  input  logic [7:0][31:0]      stat_value,

  input  logic [3:0][5:0][31:0] feed_counters,
  input  logic [7:0][31:0]      merge_timeouts,
  input  logic [7:0][15:0]      feed_timeouts,
  input  logic [31:0]           egress_frames,
  input  logic [3:0]            fill_busy
);

  localparam logic [31:0] ID_VALUE = 32'h5351_4D01;
  localparam logic [7:0] PORT_ENABLE_RESET = 8'hFF;
  localparam logic [3:0] FEED_ENABLE_RESET = 4'hF;
  localparam logic [15:0] MERGE_HOLD_RESET = 16'd2048;
  localparam logic [11:0] FEED_HOLD_FAST_RESET = 12'd496;
  localparam logic [11:0] FEED_HOLD_SLOW_RESET = 12'd1232;
  localparam logic [63:0] FEED_ID_RESET = {16'd3, 16'd2, 16'd1, 16'd0};

  // Register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CMD = 12'h008;
  localparam logic [11:0] ADDRESS_RATE_SEL = 12'h010;
  localparam logic [11:0] ADDRESS_PORT_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_FEED_ENABLE = 12'h018;
  localparam logic [11:0] ADDRESS_MERGE_HOLD = 12'h01C;
  localparam logic [11:0] ADDRESS_FEED_ID_0 = 12'h020;
  localparam logic [11:0] ADDRESS_FEED_ID_1 = 12'h024;
  localparam logic [11:0] ADDRESS_FEED_ID_2 = 12'h028;
  localparam logic [11:0] ADDRESS_FEED_ID_3 = 12'h02C;
  localparam logic [11:0] ADDRESS_FEED_HOLD = 12'h030;
  localparam logic [11:0] ADDRESS_STAT_SEL = 12'h040;
  localparam logic [11:0] ADDRESS_STAT_VALUE = 12'h044;
  localparam logic [11:0] ADDRESS_EGRESS_FRAMES = 12'h240;

  // pclk side

  // APB inputs registered at the pins
  // Every transfer therefore takes two wait states: the access is decoded from the registered copy,
  // and pready rises once its response is registered.
  logic        select_q;
  logic        enable_q;
  logic        write_q;
  // No register uses paddr[1:0] or pwdata[31:16]
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge pclk) begin
    if (prst) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q <= apb_pwrite;
    address_q <= apb_paddr;
    write_data_q <= apb_pwdata;
  end

  logic [11:0] register_address;
  logic        respond;
  logic        response_ready;
  logic        served;
  logic        write_access;

  // paddr[1:0] is ignored, so every register is decoded on its word address
  assign register_address = {address_q[11:2], 2'b00};
  assign respond = select_q & enable_q & ~served & ~response_ready;
  assign write_access = respond & write_q;
  assign apb_pready = response_ready;

  // Handshake state
  logic       apply_request;
  logic       snapshot_request;
  logic       counter_request;
  logic       apply_ack_sync;
  logic       snapshot_ack_sync;
  logic       counter_ack_sync;
  logic [3:0] rate_timer;
  logic       apply_busy;
  logic       rate_busy;
  logic       snapshot_busy;
  logic       counter_busy;

  assign apply_busy = apply_request | apply_ack_sync;
  assign rate_busy = rate_timer != 4'd0;
  assign snapshot_busy = snapshot_request | snapshot_ack_sync;
  assign counter_busy = counter_request | counter_ack_sync;

  // Command decode
  logic command_write;
  logic apply_start;
  logic rate_start;
  logic snapshot_start;
  logic counter_start;

  assign command_write = write_access & (register_address == ADDRESS_CMD);
  assign apply_start = command_write & write_data_q[0] & ~apply_busy;
  assign rate_start = command_write & write_data_q[1] & ~rate_busy;
  assign snapshot_start = command_write & write_data_q[2] & ~snapshot_busy;
  assign counter_start = write_access & (register_address == ADDRESS_STAT_SEL) & ~counter_busy;

  // Requests
  always_ff @(posedge pclk) begin
    if (prst) begin
      apply_request <= 1'b0;
      snapshot_request <= 1'b0;
      counter_request <= 1'b0;
    end else begin
      if (apply_start) begin
        apply_request <= 1'b1;
      end else if (apply_ack_sync) begin
        apply_request <= 1'b0;
      end

      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_ack_sync) begin
        snapshot_request <= 1'b0;
      end

      if (counter_start) begin
        counter_request <= 1'b1;
      end else if (counter_ack_sync) begin
        counter_request <= 1'b0;
      end
    end
  end

  // Rate apply pulse
  // rate_apply goes to the partitions without a handshake, so it comes straight from a flop: high for 4 pclk
  // cycles, and the rate stays busy for 8 so that RATE_SEL cannot move while a partition samples it.
  always_ff @(posedge pclk) begin
    if (prst) begin
      rate_timer <= 4'd0;
      rate_apply <= 1'b0;
    end else if (rate_start) begin
      rate_timer <= 4'd8;
      rate_apply <= 1'b1;
    end else if (rate_busy) begin
      rate_timer <= rate_timer - 4'd1;
      rate_apply <= rate_timer > 4'd5;
    end
  end

  // Shadows
  // A write to a shadow while its apply is busy is ignored. presetn resets a shadow only once its apply is
  // idle, one pclk cycle after the request falls, so the core side never samples a shadow that is moving.
  logic [7:0]       rate_select;
  logic [7:0]       port_enable_shadow;
  logic [3:0]       feed_enable_shadow;
  logic [15:0]      merge_hold_shadow;
  logic [11:0]      feed_hold_fast_shadow;
  logic [11:0]      feed_hold_slow_shadow;
  logic [3:0][15:0] feed_id_shadow;
  logic [6:0]       counter_select;

  always_ff @(posedge pclk) begin
    if (prst && !rate_busy) begin
      rate_select <= 8'd0;
    end else if (write_access && register_address == ADDRESS_RATE_SEL && !rate_busy) begin
      rate_select <= write_data_q[7:0];
    end
  end

  assign rate_sel = rate_select;

  always_ff @(posedge pclk) begin
    if (prst && !apply_busy) begin
      port_enable_shadow <= PORT_ENABLE_RESET;
      feed_enable_shadow <= FEED_ENABLE_RESET;
      merge_hold_shadow <= MERGE_HOLD_RESET;
      feed_hold_fast_shadow <= FEED_HOLD_FAST_RESET;
      feed_hold_slow_shadow <= FEED_HOLD_SLOW_RESET;
      feed_id_shadow <= FEED_ID_RESET;
    end else if (write_access && !apply_busy) begin
      case (register_address)
        ADDRESS_PORT_ENABLE: port_enable_shadow <= write_data_q[7:0];
        ADDRESS_FEED_ENABLE: feed_enable_shadow <= write_data_q[3:0];
        ADDRESS_MERGE_HOLD: merge_hold_shadow <= write_data_q[15:0];
        ADDRESS_FEED_HOLD: begin
          feed_hold_fast_shadow <= write_data_q[11:0];
          feed_hold_slow_shadow <= write_data_q[27:16];
        end
        ADDRESS_FEED_ID_0: feed_id_shadow[0] <= write_data_q[15:0];
        ADDRESS_FEED_ID_1: feed_id_shadow[1] <= write_data_q[15:0];
        ADDRESS_FEED_ID_2: feed_id_shadow[2] <= write_data_q[15:0];
        ADDRESS_FEED_ID_3: feed_id_shadow[3] <= write_data_q[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (prst && !counter_busy) begin
      counter_select <= 7'd0;
    end else if (counter_start) begin
      counter_select <= write_data_q[6:0];
    end
  end

  // Returned values
  logic [31:0] counter_hold;
  logic [31:0] counter_value;
  logic        snapshot_valid;
  logic        snapshot_readable;

  always_ff @(posedge pclk) begin
    if (prst) begin
      counter_value <= 32'd0;
      snapshot_valid <= 1'b0;
    end else begin
      if (counter_request && counter_ack_sync) begin
        counter_value <= counter_hold;
      end

      if (snapshot_request && snapshot_ack_sync) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

  // Snapshot registers belong to core_clk and are read only while no snapshot is running
  assign snapshot_readable = snapshot_valid & ~snapshot_busy;

  // Synchronizers into pclk
  logic apply_ack;
  logic snapshot_ack;
  logic counter_ack;
  logic [3:0] fill_busy_sync;

  bit_sync #(.WIDTH(3)) u_ack_sync (
    .clk(pclk),
    .rst(prst),
    .d({counter_ack, snapshot_ack, apply_ack}),
    .q({counter_ack_sync, snapshot_ack_sync, apply_ack_sync})
  );

  bit_sync #(.WIDTH(4)) u_fill_sync (
    .clk(pclk),
    .rst(prst),
    .d(fill_busy),
    .q(fill_busy_sync)
  );

  // Read decode
  logic [5:0][31:0]      snapshot_feed [4];
  logic [7:0][31:0]      snapshot_timeouts;
  logic [7:0][15:0]      snapshot_feed_timeouts;
  logic [31:0]           snapshot_egress;
  logic [31:0]           read_value;
  logic                  read_mapped;
  logic [1:0]            feed_index;
  logic [2:0]            counter_index;
  logic [2:0]            port_index;

  assign feed_index = address_q[6:5];
  assign counter_index = address_q[4:2];
  assign port_index = address_q[4:2];

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (register_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = {20'd0, fill_busy_sync, 4'd0, counter_busy, snapshot_busy, rate_busy, apply_busy};
      ADDRESS_CMD: read_value = 32'd0;
      ADDRESS_RATE_SEL: read_value = {24'd0, rate_select};
      ADDRESS_PORT_ENABLE: read_value = {24'd0, port_enable_shadow};
      ADDRESS_FEED_ENABLE: read_value = {28'd0, feed_enable_shadow};
      ADDRESS_MERGE_HOLD: read_value = {16'd0, merge_hold_shadow};
      ADDRESS_FEED_ID_0: read_value = {16'd0, feed_id_shadow[0]};
      ADDRESS_FEED_ID_1: read_value = {16'd0, feed_id_shadow[1]};
      ADDRESS_FEED_ID_2: read_value = {16'd0, feed_id_shadow[2]};
      ADDRESS_FEED_ID_3: read_value = {16'd0, feed_id_shadow[3]};
      ADDRESS_FEED_HOLD: read_value = {4'd0, feed_hold_slow_shadow, 4'd0, feed_hold_fast_shadow};
      ADDRESS_STAT_SEL: read_value = {25'd0, counter_select};
      ADDRESS_STAT_VALUE: read_value = counter_value;
      ADDRESS_EGRESS_FRAMES: read_value = snapshot_readable ? snapshot_egress : 32'd0;
      default: begin
        // FEED_CNT at 0x100 to 0x17F (six counters in each 32-byte group), MERGE_TIMEOUTS at 0x200 to 0x21F,
        // FEED_TIMEOUTS at 0x220 to 0x23F
        if (register_address[11:7] == 5'b00010 && counter_index < 3'd6) begin
          read_value = snapshot_readable ? snapshot_feed[feed_index][counter_index] : 32'd0;
        end else if (register_address[11:5] == 7'b0010000) begin
          read_value = snapshot_readable ? snapshot_timeouts[port_index] : 32'd0;
        end else if (register_address[11:5] == 7'b0010001) begin
          read_value = snapshot_readable ? {16'd0, snapshot_feed_timeouts[port_index]} : 32'd0;
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  // APB response
  // pready is low in reset. served stops the registered copy of a finished access from being
  // answered again, and clears once the registered penable falls.
  always_ff @(posedge pclk) begin
    if (prst) begin
      response_ready <= 1'b0;
      served <= 1'b0;
    end else begin
      response_ready <= respond;
      if (response_ready) begin
        served <= 1'b1;
      end else if (!enable_q) begin
        served <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (respond) begin
      apb_prdata <= write_q ? 32'd0 : read_value;
      apb_pslverr <= ~read_mapped;
    end else begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end
  end

  // core_clk side

  logic apply_request_sync;
  logic snapshot_request_sync;
  logic counter_request_sync;

  bit_sync #(.WIDTH(3)) u_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d({counter_request, snapshot_request, apply_request}),
    .q({counter_request_sync, snapshot_request_sync, apply_request_sync})
  );

  // Working copies
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      apply_ack <= 1'b0;
      port_enable <= PORT_ENABLE_RESET;
      feed_enable <= FEED_ENABLE_RESET;
      merge_hold <= MERGE_HOLD_RESET;
      feed_hold_fast <= FEED_HOLD_FAST_RESET;
      feed_hold_slow <= FEED_HOLD_SLOW_RESET;
      feed_id <= FEED_ID_RESET;
    end else if (apply_request_sync && !apply_ack) begin
      apply_ack <= 1'b1;
      port_enable <= port_enable_shadow;
      feed_enable <= feed_enable_shadow;
      merge_hold <= merge_hold_shadow;
      feed_hold_fast <= feed_hold_fast_shadow;
      feed_hold_slow <= feed_hold_slow_shadow;
      feed_id <= feed_id_shadow;
    end else if (!apply_request_sync) begin
      apply_ack <= 1'b0;
    end
  end

  // Rate of each port for the feed-order timeout
  // RATE_SEL changes only with traffic stopped on the port, so a plain synchronizer serves.
  bit_sync #(.WIDTH(8)) u_rate_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d(rate_select),
    .q(port_slow)
  );

  // Counter snapshot
  logic snapshot_capture;

  assign snapshot_capture = snapshot_request_sync & ~snapshot_ack;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_request_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  // Snapshot data needs no reset because pclk reads it only after a completed snapshot
  always_ff @(posedge core_clk) begin
    if (snapshot_capture) begin
      snapshot_feed[0] <= feed_counters[0];
      snapshot_feed[1] <= feed_counters[1];
      snapshot_feed[2] <= feed_counters[2];
      snapshot_feed[3] <= feed_counters[3];
      snapshot_timeouts <= merge_timeouts;
      snapshot_feed_timeouts <= feed_timeouts;
      snapshot_egress <= egress_frames;
    end
  end

  // Partition counter read
  typedef enum logic [1:0] {
    COUNTER_IDLE,
    COUNTER_WAIT_ACK,
    COUNTER_WAIT_RELEASE,
    COUNTER_DONE
  } counter_state_t;

  counter_state_t counter_state;
  logic [2:0]     counter_port;
  logic           counter_cancel;
  logic [4:0]     counter_drain;

  // A request that falls before the partition has answered was withdrawn by presetn. stat_req then
  // falls at once, since a partition in rx reset or with its rx clock stopped may never answer, and
  // a later read of any port starts once the partition has dropped stat_ack and 32 core_clk cycles
  // have passed: by then an acknowledge that was on its way back from a running rx side (at most
  // five rx cycles and five core_clk cycles at SLOW) has fallen again, and the partition takes a
  // new request only once its old acknowledge is seen low. A request withdrawn after the answer
  // finishes the handshake. Neither returns to idle with an ack, so a later request never gets the
  // old value.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      counter_state <= COUNTER_IDLE;
      counter_port <= 3'd0;
      counter_cancel <= 1'b0;
      counter_drain <= 5'd0;
      counter_ack <= 1'b0;
      stat_sel <= 4'd0;
      stat_req <= 8'd0;
    end else begin
      case (counter_state)
        COUNTER_IDLE: begin
          if (counter_request_sync) begin
            counter_state <= COUNTER_WAIT_ACK;
            counter_port <= counter_select[6:4];
            counter_cancel <= 1'b0;
            stat_sel <= counter_select[3:0];
            stat_req <= 8'd1 << counter_select[6:4];
          end
        end
        COUNTER_WAIT_ACK: begin
          if (!counter_request_sync) begin
            counter_state <= COUNTER_WAIT_RELEASE;
            counter_cancel <= 1'b1;
            counter_drain <= 5'd31;
            stat_req <= 8'd0;
          end else if (stat_ack[counter_port]) begin
            counter_state <= COUNTER_WAIT_RELEASE;
            stat_req <= 8'd0;
          end
        end
        COUNTER_WAIT_RELEASE: begin
          if (!counter_request_sync) begin
            counter_cancel <= 1'b1;
          end
          if (counter_drain != 5'd0) begin
            counter_drain <= counter_drain - 5'd1;
          end else if (!stat_ack[counter_port]) begin
            if (counter_cancel || !counter_request_sync) begin
              counter_state <= COUNTER_IDLE;
            end else begin
              counter_state <= COUNTER_DONE;
              counter_ack <= 1'b1;
            end
          end
        end
        default: begin
          if (!counter_request_sync) begin
            counter_state <= COUNTER_IDLE;
            counter_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (counter_state == COUNTER_WAIT_ACK && stat_ack[counter_port]) begin
      counter_hold <= stat_value[counter_port];
    end
  end

endmodule
