# sqm_port, timing views for the top: every clock at its pin, no mode, driver or load
# The top picks the mode by disabling the partition's arcs from the clocks that it stops.
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
create_clock -name rx_fast -period 1241.2 [get_ports rx_fast_clk]
create_clock -name rx_slow -period 3103.0 [get_ports rx_slow_clk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
