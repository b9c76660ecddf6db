// Ethernet FCS check, 32 bits a cycle.
// The running CRC-32 (reflected, initial value all ones) advances by one full word per valid
// word, and only this update sits in the loop. On every cycle the word's CRC input and data are
// also registered, so that the EOP word's last 1 to 4 bytes are folded in one cycle later and
// compared with the residue one cycle after that. The result of the EOP word at the input is
// valid three cycles later and is meaningless on other cycles.
module fcs_check (
  input  logic        clk,
  input  logic        valid,
  input  logic        sop,
  input  logic [31:0] data,
  input  logic [3:1]  keep,
  output logic        good
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // Register bits that feed bit i after the given number of shifts
  function automatic logic [31:0] feed_mask(input int bits, input int i);
    logic [31:0] state;
    logic [31:0] mask;
    mask = '0;
    for (int j = 0; j < 32; j++) begin
      state = 32'd1 << j;
      for (int k = 0; k < bits; k++) begin
        state = state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
      end
      if (((state >> i) & 32'd1) != 32'd0) mask = mask | (32'd1 << j);
    end
    return mask;
  endfunction

  logic [31:0] crc;
  logic [31:0] crc_in;
  logic [31:0] mixed;
  logic [31:0] crc_next;

  // Running CRC
  // Bytes enter least significant bit first, so lane 0 lines up with register bits 7:0.
  assign crc_in = sop ? 32'hFFFFFFFF : crc;
  assign mixed = crc_in ^ data;

  always_ff @(posedge clk) begin
    if (valid) begin
      crc <= crc_next;
    end
  end

  // Stage 1: last word operands
  logic [31:0] last_mixed;
  logic [31:8] last_crc;
  logic [1:0]  last_bytes;

  always_ff @(posedge clk) begin
    last_mixed <= mixed;
    last_crc <= crc_in[31:8];
    if (keep[3]) last_bytes <= 2'd3;
    else if (keep[2]) last_bytes <= 2'd2;
    else if (keep[1]) last_bytes <= 2'd1;
    else last_bytes <= 2'd0;
  end

  // Stage 2: fold 1 to 4 bytes
  // Register bits above the valid bytes keep the plain CRC, the rest carry CRC xor data.
  logic [31:0] fold_1;
  logic [31:0] fold_2;
  logic [31:0] fold_3;
  logic [31:0] fold_4;
  logic [31:0] final_crc;

  logic [31:0] last_1;
  logic [31:0] last_2;
  logic [31:0] last_3;

  assign last_1 = {last_crc[31:8], last_mixed[7:0]};
  assign last_2 = {last_crc[31:16], last_mixed[15:0]};
  assign last_3 = {last_crc[31:24], last_mixed[23:0]};

  // XOR trees, one per register bit and shift length
  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [31:0] MASK_8 = feed_mask(8, i);
    localparam logic [31:0] MASK_16 = feed_mask(16, i);
    localparam logic [31:0] MASK_24 = feed_mask(24, i);
    localparam logic [31:0] MASK_32 = feed_mask(32, i);

    assign crc_next[i] = ^(mixed & MASK_32);
    assign fold_1[i] = ^(last_1 & MASK_8);
    assign fold_2[i] = ^(last_2 & MASK_16);
    assign fold_3[i] = ^(last_3 & MASK_24);
    assign fold_4[i] = ^(last_mixed & MASK_32);
  end

  always_ff @(posedge clk) begin
    case (last_bytes)
      2'd0: final_crc <= fold_1;
      2'd1: final_crc <= fold_2;
      2'd2: final_crc <= fold_3;
      default: final_crc <= fold_4;
    endcase
  end

  // Stage 3: residue compare
  always_ff @(posedge clk) begin
    good <= final_crc == RESIDUE;
  end

endmodule
