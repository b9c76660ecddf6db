// Stale flags of the 256 bitmap slots, with range marking, lookup and a retire scan
module tas_stale_vector (
  input  logic         clk,
  input  logic         clear_all,
  input  logic         slot_phase,
  input  logic [7:0]   check_slot,
  output logic         check_stale,
  output logic         candidate_valid,
  output logic [7:0]   candidate_slot,
  input  logic         candidate_taken,
  input  logic         jump,
  input  logic [7:0]   jump_from,
  input  logic [7:0]   jump_to,
  input  logic         jump_long,
  input  logic         jump_forward,
  output logic [7:0]   jump_size,
  input  logic         retire,
  input  logic [7:0]   retire_slot,
  output logic [255:0] stale
);

  // Range ends
  // A long jump marks every slot but the new head, the wrapped range from that slot to
  // itself. Without a jump the range runs from 255 to 0 and is empty. The range wraps
  // unless the new slot lies above the old one, which the check stage has compared.
  logic [7:0] range_from;
  logic [7:0] range_to;
  logic       wrap;

  assign range_from = ~jump ? 8'hff : (jump_long ? jump_to : jump_from);
  assign range_to = jump ? jump_to : 8'h00;
  assign wrap = ~jump | jump_long | ~jump_forward;
  assign jump_size = range_to - range_from - 8'd1;

  // Nibble decodes, where clear_all retires every slot
  logic [15:0] from_high_above;
  logic [15:0] from_high_equal;
  logic [15:0] from_low_above;
  logic [15:0] to_high_below;
  logic [15:0] to_high_equal;
  logic [15:0] to_low_below;
  logic [15:0] retire_high;
  logic [15:0] retire_low;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      from_high_above[n] = 4'(n) > range_from[7:4];
      from_high_equal[n] = 4'(n) == range_from[7:4];
      from_low_above[n] = 4'(n) > range_from[3:0];
      to_high_below[n] = 4'(n) < range_to[7:4];
      to_high_equal[n] = 4'(n) == range_to[7:4];
      to_low_below[n] = 4'(n) < range_to[3:0];
      retire_high[n] = clear_all | (retire & (4'(n) == retire_slot[7:4]));
      retire_low[n] = clear_all | (4'(n) == retire_slot[3:0]);
    end
  end

  // Update
  // A slot marked again stays stale, and a retired slot is cleared.
  logic [255:0] stale_next;

  always_comb begin
    for (int h = 0; h < 16; h++) begin
      for (int l = 0; l < 16; l++) begin
        logic above;
        logic below;
        logic mark;
        above = from_high_above[h] | (from_high_equal[h] & from_low_above[l]);
        below = to_high_below[h] | (to_high_equal[h] & to_low_below[l]);
        mark = (above & below) | (wrap & (above | below));
        stale_next[16 * h + l] = (stale[16 * h + l] & ~(retire_high[h] & retire_low[l])) | mark;
      end
    end
  end

  always_ff @(posedge clk) begin
    stale <= stale_next;
  end

  // Lookup
  // Phase 1 cycles look up the checked descriptor's slot, phase 0 cycles the scan slot.
  logic [7:0] scan_slot;
  logic       lookup;

  assign lookup = stale[slot_phase ? check_slot : scan_slot];
  assign check_stale = lookup;

  // Retire scan
  // The scan offers one slot at a time to idle slots and steps on when its slot is not stale
  // or has been retired. The flags only change after phase 0 cycles, so a candidate stays
  // stale until that cycle's own retirement, which is checked here.
  logic advance;

  assign advance = ~candidate_valid | candidate_taken;

  always_ff @(posedge clk) begin
    if (clear_all) begin
      candidate_valid <= 1'b0;
    end else if (~slot_phase) begin
      if (advance) begin
        candidate_valid <= lookup & ~(retire & (retire_slot == scan_slot));
      end else begin
        candidate_valid <= ~(retire & (retire_slot == candidate_slot));
      end
    end
    if (clear_all) begin
      scan_slot <= 8'd0;
    end else if (~slot_phase & advance) begin
      scan_slot <= scan_slot + 8'd1;
    end
    if (~slot_phase & advance) candidate_slot <= scan_slot;
  end

endmodule
