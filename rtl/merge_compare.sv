// Two-way merge choice: older timestamp first, an unbounded port before any timestamp, ties to the lower port
module merge_compare (
  input  logic        a_valid,
  input  logic        a_unbounded,
  input  logic [2:0]  a_port,
  input  logic [47:0] a_ts,
  input  logic        b_valid,
  input  logic        b_unbounded,
  input  logic [2:0]  b_port,
  input  logic [47:0] b_ts,
  output logic        take_b
);

  // The port number below the timestamp breaks ties in the same subtraction. Its difference is
  // at most 7, so the sign differs from that of the timestamp difference only when the two
  // timestamps are equal.
  // verilator lint_off UNUSEDSIGNAL
  logic [50:0] b_minus_a;
  // verilator lint_on UNUSEDSIGNAL
  logic        b_first;

  assign b_minus_a = {b_ts, b_port} - {a_ts, a_port};
  assign b_first = b_minus_a[50];

  always_comb begin
    if (!b_valid) begin
      take_b = 1'b0;
    end else if (!a_valid) begin
      take_b = 1'b1;
    end else if (a_unbounded != b_unbounded) begin
      take_b = b_unbounded;
    end else begin
      take_b = b_first;
    end
  end

endmodule
