// Working rate select of the rx clock mux, kept on core_clk
module rate_control (
  input  logic clk,
  input  logic core_rst,
  input  logic rx_rst_seen,
  input  logic rate_sel,
  input  logic rate_apply,
  output logic rate_work
);

  logic select_seen;
  logic apply_seen;
  logic apply_last;

  // Neither synchronizer is reset, so that rate_work can follow rate_sel during both resets
  bit_sync u_select_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rate_sel),
    .q(select_seen)
  );

  bit_sync u_apply_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rate_apply),
    .q(apply_seen)
  );

  always_ff @(posedge clk) begin
    apply_last <= apply_seen;
  end

  // Load on the apply edge, follow while both domains are in reset
  // No single-domain reset moves the select, so a reset never switches a running port's clock.
  always_ff @(posedge clk) begin
    if ((core_rst & rx_rst_seen) | (apply_seen & ~apply_last)) rate_work <= select_seen;
  end

endmodule
