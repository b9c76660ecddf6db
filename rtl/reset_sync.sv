// Reset synchronizer: asynchronous assertion, release after two clock edges, and a registered copy
// for the domain's synchronous resets.
// rst_async rises as soon as rst_n_async falls, with or without a clock, and serves only what must
// see the reset without a clock: the synchronizers that carry it into another domain. rst is
// rst_async registered on clk, so that its assertion, like its release, lands on a clock edge and
// reaches every flop of the domain as a timed path: no two flops can take the assertion at
// different edges. rst is high from the second edge after the assertion until the third edge
// after the release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_async,
  output logic rst
);

  logic [1:0] stages;
  logic       registered;

  // The only asynchronous-reset flops of the design
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    registered <= stages[1];
  end

  // Both are held inactive in scan mode so that the test controls every flop
  assign rst_async = stages[1] & ~scan_mode;
  assign rst = registered & ~scan_mode;

endmodule
