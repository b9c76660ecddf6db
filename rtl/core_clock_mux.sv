// Scan muxes at the core_clk and pclk roots
module core_clock_mux (
  input  logic core_clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic core_clk_int,
  output logic pclk_int
);

  assign core_clk_int = scan_mode ? scan_clk : core_clk;
  assign pclk_int = scan_mode ? scan_clk : pclk;

endmodule
