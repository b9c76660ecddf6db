# sqm_port, SLOW mode: the rate mux on rx_slow (times in ps, loads in fF)

# Budgets
set core_period 1066.7
set rx_fast_period 1241.2
set rx_slow_period 3103.0
set scan_period 10000.0

# Setup uncertainty is 3% of each period, rounded up to the specification's figure
set core_setup 32.0
set rx_fast_setup 37.3
set rx_slow_setup 93.1
set scan_setup 300.0
set hold_margin 8.0

# Partition pins against the top: PCS inputs get the top's 1.40 ns plus its wire, core_clk
# is split 40/60 with the top (the registered side gets 40%), and FIFO writes are held to
# the macro's setup and hold plus the top's skew at the forwarded clock's pin
set rx_input 1450.0
set core_share 0.4
set fifo_setup 100.0
set fifo_hold 100.0
set scan_share 0.4

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_fast -period $rx_fast_period [get_ports rx_fast_clk]
create_clock -name rx_slow -period $rx_slow_period [get_ports rx_slow_clk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# The muxed rx clock, forwarded to the FIFO macros
create_generated_clock -name rx_slow_wr -source [get_ports rx_slow_clk] -divide_by 1 [get_ports fifo_wclk]

set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -setup $rx_fast_setup [get_clocks rx_fast]
set_clock_uncertainty -setup $rx_slow_setup [get_clocks {rx_slow rx_slow_wr}]
set_clock_uncertainty -setup $scan_setup [get_clocks scan_clk]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# Mode
# Functional mode: the scan muxes pass the functional clocks and every scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The rate mux's enable synchronizers hold SLOW: fast enable 0, slow enable 1. Their flops
# have only an inverted output, so QN carries the complement. These flops are the mux's
# select, the only leaf pins that name it in the flat layout.
set_case_analysis 1 [get_pins -of_objects [get_cells u_rx_clock_mux.u_fast_sync.q*] -filter "direction == output"]
set_case_analysis 0 [get_pins -of_objects [get_cells u_rx_clock_mux.u_slow_sync.q*] -filter "direction == output"]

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
# rx_fast and scan_clk as second clocks. Their mux inputs are cut to match the mode.
set_disable_timing [concat [mux_inputs rx_fast_clk] [mux_inputs scan_clk]]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set rx [at_mean_arrival rx_slow]
set core [at_mean_arrival core_clk]

# PCS interface
set pcs_inputs [get_ports {rx_data* rx_keep* rx_sop rx_eop rx_err rx_valid rx_ts*}]
set_input_delay {*}$rx -max $rx_input $pcs_inputs
set_input_delay {*}$rx -min 0.0 $pcs_inputs

# FIFO write interface
set fifo_outputs [get_ports {fifo_wen* fifo_waddr* fifo_wdata*}]
set_output_delay -clock rx_slow_wr -max $fifo_setup $fifo_outputs
set_output_delay -clock rx_slow_wr -min [expr {-$fifo_hold}] $fifo_outputs

# The forwarded clock's own pin is a clock source and starts no data path. This delay only
# marks the port as constrained: fifo_w* are timed against the clock at this pin.
set_output_delay -clock rx_slow -max 0.0 [get_ports fifo_wclk]
set_output_delay -clock rx_slow -min 0.0 [get_ports fifo_wclk]

# Descriptor, bound and statistics interface on core_clk
set core_inputs [get_ports {desc_pop stat_sel* stat_req fifo_rptr_gray*}]
set_input_delay {*}$core -max [expr {$core_share * $core_period}] $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {desc_valid desc_seq* desc_feed* desc_ts* desc_addr* desc_len* bound_ts* bound_valid stat_ack stat_value*}]
set_output_delay {*}$core -max [expr {(1.0 - $core_share) * $core_period}] $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Scan ports
# In functional mode each chain's ends run on the clock of that chain's flops.
set_input_delay {*}$rx -max [expr {$scan_share * $rx_slow_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$rx -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$rx -max [expr {$scan_share * $rx_slow_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$rx -min 0.0 [get_ports {scan_out[0]}]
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
set_input_delay {*}$rx -max 0.0 [get_ports rx_rst_n]
set_input_delay {*}$rx -min 0.0 [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency -from $async_inputs $core_period
set_false_path -hold -from $async_inputs

# Crossings between rx_slow and core_clk
# Gray pointers, the bound handshake, the counter read and the reset and rate synchronizers
# cross here. Each path is bounded to the shorter period so that a Gray code moves one bit
# per sample, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks rx_slow] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_slow] $core_period
set_false_path -hold -from [get_clocks rx_slow] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_slow]
