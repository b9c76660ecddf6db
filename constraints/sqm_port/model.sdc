# sqm_port, timing views for the top: every clock at its pin, no mode, driver or load
# The top picks the mode by disabling the partition's arcs from the clocks that it stops.
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
create_clock -name rx_fast -period 1241.2 [get_ports rx_fast_clk]
create_clock -name rx_slow -period 3103.0 [get_ports rx_slow_clk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

# Rate mux enables
# The mux's enable flops change only when the rate is switched, which no mode times. Their arcs
# are cut, so that the view gives fifo_wclk each PCS clock's own path through the mux. Left in,
# the view also led from the falling edge of rx_fast_clk through an enable flop to a rising
# fifo_wclk (417 ps at FF), and the top took that as the FIFO write clock's latency.
set_disable_timing [get_cells {u_rx_clock_mux.u_fast_sync.q* u_rx_clock_mux.u_slow_sync.q*}]
