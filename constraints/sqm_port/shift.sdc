# sqm_port, scan shift: scan_mode and scan_en high, the rx flops on scan_clk (times in ps, loads in fF)

# Budgets
set core_period 1066.7
set rx_fast_period 1241.2
set rx_slow_period 3103.0
set scan_period 10000.0
set core_setup 32.0
set rx_fast_setup 37.3
set rx_slow_setup 93.1
set scan_setup 300.0
set hold_margin 8.0
set core_share 0.4
set scan_share 0.4
set fifo_setup 100.0
set fifo_hold 100.0

# Clocks
# In shift the top's root mux drives scan_clk onto core_clk. The partition times that pin at
# the core period, which is stricter and keeps one clock per pin across the modes. The PCS
# clocks still run the rate mux's own synchronizers.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_fast -period $rx_fast_period [get_ports rx_fast_clk]
create_clock -name rx_slow -period $rx_slow_period [get_ports rx_slow_clk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# The muxed rx clock, forwarded to the FIFO macros
create_generated_clock -name scan_clk_wr -source [get_ports scan_clk] -divide_by 1 [get_ports fifo_wclk]

set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -setup $rx_fast_setup [get_clocks rx_fast]
set_clock_uncertainty -setup $rx_slow_setup [get_clocks rx_slow]
set_clock_uncertainty -setup $scan_setup [get_clocks {scan_clk scan_clk_wr}]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# Mode
# Shift: the scan muxes pass scan_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The gate inputs where a clock port enters the rate and scan muxes, past any buffers
proc mux_inputs {port} {
  set found {}
  set pins [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      } elseif {![get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
    set pins $next
  }
  return $found
}

# Case analysis leaves the timer's clock network whole, so the rx flops would still carry
# rx_fast and rx_slow as second clocks. Their mux inputs are cut to match the mode.
set_disable_timing [concat [mux_inputs rx_fast_clk] [mux_inputs rx_slow_clk]]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set core [at_mean_arrival core_clk]

# PCS interface
set pcs_inputs [get_ports {rx_data* rx_keep* rx_sop rx_eop rx_err rx_valid rx_ts*}]
set_input_delay {*}$scan -max [expr {$scan_share * $scan_period}] $pcs_inputs
set_input_delay {*}$scan -min 0.0 $pcs_inputs

# FIFO write interface
set fifo_outputs [get_ports {fifo_wen* fifo_waddr* fifo_wdata*}]
set_output_delay -clock scan_clk_wr -max $fifo_setup $fifo_outputs
set_output_delay -clock scan_clk_wr -min [expr {-$fifo_hold}] $fifo_outputs

# The forwarded clock's own pin is a clock source and starts no data path. This delay only
# marks the port as constrained: fifo_w* are timed against the clock at this pin.
set_output_delay -clock scan_clk -max 0.0 [get_ports fifo_wclk]
set_output_delay -clock scan_clk -min 0.0 [get_ports fifo_wclk]

# Descriptor, bound and statistics interface on core_clk
set core_inputs [get_ports {desc_pop stat_sel* stat_req fifo_rptr_gray*}]
set_input_delay {*}$core -max [expr {$core_share * $core_period}] $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {desc_valid desc_seq* desc_feed* desc_ts* desc_addr* desc_len* bound_ts* bound_valid stat_ack stat_value*}]
set_output_delay {*}$core -max [expr {(1.0 - $core_share) * $core_period}] $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Scan ports
set_input_delay {*}$scan -max [expr {$scan_share * $scan_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$scan -max [expr {$scan_share * $scan_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[1]}]

# Asynchronous inputs
# A reset's asynchronous assertion (the set arc of its reset synchronizer) reaches only the
# synchronizer stages, their registered copy and the other domain's synchronizer, and the rate
# controls reach only synchronizers. Each path is bounded to one core_clk period from the pin
# and has no hold check, since the flop that samples it resolves any arrival.
set async_inputs [get_ports {rx_rst_n core_rst_n rate_sel rate_apply}]
set_input_delay {*}$core -max 0.0 [get_ports {core_rst_n rate_sel rate_apply}]
set_input_delay {*}$core -min 0.0 [get_ports {core_rst_n rate_sel rate_apply}]
set_input_delay {*}$scan -max 0.0 [get_ports rx_rst_n]
set_input_delay {*}$scan -min 0.0 [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency -from $async_inputs $core_period
set_false_path -hold -from $async_inputs

# Crossings
# The rx side runs on scan_clk, so the descriptor, bound, counter and reset crossings join
# scan_clk and core_clk. The rate mux's enables cross between its two sources and from the
# core side's rate select. Each path is bounded to the shorter period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fast] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_slow] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks rx_fast] -to [get_clocks rx_slow] $rx_fast_period
set_max_delay -ignore_clock_latency -from [get_clocks rx_slow] -to [get_clocks rx_fast] $rx_fast_period
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fast]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_slow]
set_false_path -hold -from [get_clocks rx_fast] -to [get_clocks rx_slow]
set_false_path -hold -from [get_clocks rx_slow] -to [get_clocks rx_fast]
