// Gap statistic of one feed, accumulated a few cycles behind the window
module tas_gap_counter (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] stale,
  input  logic         jump_valid,
  input  logic [7:0]   jump_size,
  input  logic         long_valid,
  input  logic [25:0]  long_to_word,
  input  logic [25:0]  long_from_word,
  input  logic         retire_valid,
  input  logic [63:0]  retire_word,
  output logic [31:0]  count
);

  function automatic logic [2:0] count4(input logic [3:0] bits);
    count4 = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [3:0] low;
    logic [3:0] high;
    low = 4'(count4(bits[3:0])) + 4'(count4(bits[7:4]));
    high = 4'(count4(bits[11:8])) + 4'(count4(bits[15:12]));
    count16 = 5'(low) + 5'(high);
  endfunction

  // Stale slot total, three stages behind the flags
  logic [15:0][4:0] stale_count16;
  logic [3:0][6:0]  stale_count64;
  logic [8:0]       stale_total;
  logic [8:0]       stale_total_last;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      stale_count16[g] <= count16(stale[16 * g +: 16]);
    end
    for (int q = 0; q < 4; q++) begin
      stale_count64[q] <= 7'(stale_count16[4 * q]) + 7'(stale_count16[4 * q + 1])
                        + 7'(stale_count16[4 * q + 2]) + 7'(stale_count16[4 * q + 3]);
    end
    stale_total <= 9'(stale_count64[0]) + 9'(stale_count64[1])
                 + 9'(stale_count64[2]) + 9'(stale_count64[3]);
    stale_total_last <= stale_total;
  end

  // The slots a jump marks again, its own slot included when that was stale, are the total
  // before the jump plus the marked range minus the total after it. The jump updates the
  // flags at the end of its cycle, so both totals are out four cycles later.
  logic [3:0]       jump_delay;
  logic [3:0][7:0]  size_delay;
  logic             remarked_valid;
  logic [8:0]       remarked;

  always_ff @(posedge clk) begin
    if (rst) begin
      jump_delay <= '0;
      remarked_valid <= 1'b0;
    end else begin
      jump_delay <= {jump_delay[2:0], jump_valid};
      remarked_valid <= jump_delay[3];
    end
    size_delay <= {size_delay[2:0], jump_size};
    remarked <= stale_total_last + 9'(size_delay[3]) - stale_total;
  end

  // Words never held by a long jump of k words, k - 256
  // The 26-bit distance is taken in two halves over two cycles.
  logic [2:0]  long_stage;
  logic [13:0] long_low;
  logic [12:0] long_to_high;
  logic [12:0] long_from_high;
  logic [25:0] long_distance;
  logic [25:0] long_skipped;
  logic        long_skipped_valid;

  always_ff @(posedge clk) begin
    if (rst) long_stage <= '0;
    else long_stage <= {long_stage[1:0], long_valid};
    long_low <= {1'b0, long_to_word[12:0]} - {1'b0, long_from_word[12:0]};
    long_to_high <= long_to_word[25:13];
    long_from_high <= long_from_word[25:13];
    long_distance <= {long_to_high - long_from_high - 13'(long_low[13]), long_low[12:0]};
    long_skipped <= {long_distance[25:8] - 18'd1, long_distance[7:0]};
  end

  assign long_skipped_valid = long_stage[2];

  // Clear bits of a retired word, three stages
  logic             retire_pending;
  logic [63:0]      retire_clear;
  logic             retire_stage_valid;
  logic [3:0][4:0]  retire_count16;
  logic             retire_count_valid;
  logic [6:0]       retire_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_pending <= 1'b0;
      retire_stage_valid <= 1'b0;
      retire_count_valid <= 1'b0;
    end else begin
      retire_pending <= retire_valid;
      retire_stage_valid <= retire_pending;
      retire_count_valid <= retire_stage_valid;
    end
    retire_clear <= ~retire_word;
    for (int q = 0; q < 4; q++) begin
      retire_count16[q] <= count16(retire_clear[16 * q +: 16]);
    end
    retire_count <= 7'(retire_count16[0]) + 7'(retire_count16[1])
                  + 7'(retire_count16[2]) + 7'(retire_count16[3]);
  end

  // Sum of whatever arrives this cycle, in units of 64 above the low six bits
  // The term is built and added in 16-bit pieces, its low ten word bits first and the rest
  // one cycle later with their carry.
  logic [10:0] words_low;
  logic [15:0] term_low;
  logic        term_carry;
  logic [15:0] long_high;

  assign words_low = (long_skipped_valid ? {1'b0, long_skipped[9:0]} : 11'd0)
                   + (remarked_valid ? 11'(remarked) : 11'd0)
                   + 11'(retire_count_valid & retire_count[6]);

  always_ff @(posedge clk) begin
    if (rst) begin
      term_low <= '0;
      term_carry <= 1'b0;
      long_high <= '0;
    end else begin
      term_low <= {words_low[9:0], retire_count_valid ? retire_count[5:0] : 6'd0};
      term_carry <= words_low[10];
      long_high <= long_skipped_valid ? long_skipped[25:10] : 16'd0;
    end
  end

  // Accumulator in two halves
  // The high half adds its part of the term one cycle after the low half, and the low
  // half is delayed by the same cycle, so the count is always a consistent value.
  logic [15:0] count_low;
  logic [15:0] count_low_last;
  logic [16:0] low_sum;
  logic        low_carry;
  logic [15:0] term_high;
  logic [15:0] count_high;

  assign low_sum = {1'b0, count_low} + {1'b0, term_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_low <= '0;
      count_low_last <= '0;
      low_carry <= 1'b0;
      term_high <= '0;
      count_high <= '0;
    end else begin
      count_low <= low_sum[15:0];
      count_low_last <= count_low;
      low_carry <= low_sum[16];
      term_high <= long_high + 16'(term_carry);
      count_high <= count_high + term_high + 16'(low_carry);
    end
  end

  assign count = {count_high, count_low_last};

endmodule
