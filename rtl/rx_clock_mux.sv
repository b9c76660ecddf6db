// Glitch-free rate mux of the rx clock, then the scan mux.
// Each source has its own enable, synchronized by two flops on the falling edge of that source
// and ANDed with it, so an enable only changes while its clock is low. The enables are
// cross-coupled: a source is enabled only after the other enable has been seen low in its own
// clock, so the output stops on one clock's low phase before it starts on the other's. The
// enable flops have no reset, because the unselected side always settles to zero and frees the
// selected one within two cycles of each clock.
module rx_clock_mux (
  input  logic rx_fast_clk,
  input  logic rx_slow_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic select_slow,
  output logic clk_out
);

  logic fast_clk_n;
  logic slow_clk_n;
  logic fast_enable;
  logic slow_enable;
  logic muxed;

  assign fast_clk_n = ~rx_fast_clk;
  assign slow_clk_n = ~rx_slow_clk;

  bit_sync u_fast_sync (
    .clk(fast_clk_n),
    .rst(1'b0),
    .d(~select_slow & ~slow_enable),
    .q(fast_enable)
  );

  bit_sync u_slow_sync (
    .clk(slow_clk_n),
    .rst(1'b0),
    .d(select_slow & ~fast_enable),
    .q(slow_enable)
  );

  assign muxed = (rx_fast_clk & fast_enable) | (rx_slow_clk & slow_enable);
  assign clk_out = scan_mode ? scan_clk : muxed;

endmodule
