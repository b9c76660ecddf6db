// 32-bit wrapping event counter, incremented at most once a cycle
module tas_event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        increment,
  output logic [31:0] count
);

  // The high half steps on a flag that says the low half is all ones, so both halves
  // change in the same cycle without a 32-bit carry chain.
  logic [15:0] low_next;
  logic        low_full;

  assign low_next = count[15:0] + 16'(increment);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      low_full <= 1'b0;
    end else begin
      count[15:0] <= low_next;
      count[31:16] <= count[31:16] + 16'(increment & low_full);
      low_full <= &low_next;
    end
  end

endmodule
