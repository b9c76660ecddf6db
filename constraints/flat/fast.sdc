# Flat sqm_top with its eight sqm_port copies, FAST mode (times in ps, loads in fF)

# Budgets
set core_period 1066.7
set rx_fast_period 1241.2
set rx_slow_period 3103.0
set pclk_period 10000.0
set scan_period 10000.0

# Setup uncertainty is 3% of each period, rounded up to the specification's figure
set core_setup 32.0
set rx_fast_setup 37.3
set rx_slow_setup 93.1
set pclk_setup 300.0
set scan_setup 300.0
set hold_margin 8.0

set rx_input 560.0
set egress_output 485.0
set egress_ready 535.0
set apb_delay 4000.0
set port_share 0.4
set ports {0 1 2 3 4 5 6 7}

proc partition {p} {
  return "u_port\\\[$p\\\].u_partition"
}

# Clocks
# No forwarded clock on fifo_wclk: in the flat netlist each rx clock reaches the FIFO macros'
# wclk pins through its partition's mux and buffers, so the write paths see the real clock.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
foreach p $ports {
  create_clock -name rx_fast_$p -period $rx_fast_period [get_ports rx${p}_fast_clk]
  create_clock -name rx_slow_$p -period $rx_slow_period [get_ports rx${p}_slow_clk]
}

set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -setup $pclk_setup [get_clocks pclk]
set_clock_uncertainty -setup $scan_setup [get_clocks scan_clk]
set_clock_uncertainty -setup $rx_fast_setup [get_clocks rx_fast_*]
set_clock_uncertainty -setup $rx_slow_setup [get_clocks rx_slow_*]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# Mode
# Functional mode: the root and partition scan muxes pass the functional clocks and every
# scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Each copy's rate mux enable synchronizers hold FAST: fast enable 1, slow enable 0. Their
# flops have only an inverted output, so QN carries the complement.
foreach p $ports {
  set mux [partition $p]/u_rx_clock_mux
  set_case_analysis 0 [get_pins -of_objects [get_cells $mux.u_fast_sync.q*] -filter "direction == output"]
  set_case_analysis 1 [get_pins -of_objects [get_cells $mux.u_slow_sync.q*] -filter "direction == output"]
}

# The gate inputs where a clock port enters a mux, past buffers and down through the
# partition boundary: the root scan muxes and each copy's rate and scan muxes
proc mux_inputs {port} {
  set found {}
  set pins [get_pins -of_objects [get_nets $port]]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      # A partition pin leads to the net of the same name inside the copy
      if {[get_property $pin is_hierarchical]} {
        if {[get_property $pin direction] eq "input"} {
          set inner [string map {[ \\[ ] \\]} [get_full_name $pin]]
          lappend next {*}[get_pins -of_objects [get_nets $inner]]
        }
        continue
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend next {*}[get_pins -of_objects [get_nets -of_objects $output]]
      } elseif {![get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
    set pins $next
  }
  if {![llength $found]} {
    error "mux_inputs: $port reaches no mux"
  }
  return $found
}

# Case analysis leaves the timer's clock network whole, so the rx flops would still carry
# rx_slow and scan_clk as second clocks. Their mux inputs are cut to match the mode, at the
# root muxes and inside every copy.
set_disable_timing [concat [mux_inputs scan_clk] {*}[lmap p $ports {mux_inputs rx${p}_slow_clk}]]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The FIFO and bitmap RAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# PCS interfaces
foreach p $ports {
  set rx [at_mean_arrival rx_fast_$p]
  set pcs_inputs [get_ports "rx${p}_data* rx${p}_keep* rx${p}_sop rx${p}_eop rx${p}_err rx${p}_valid rx${p}_ts*"]
  set_input_delay {*}$rx -max $rx_input $pcs_inputs
  set_input_delay {*}$rx -min 0.0 $pcs_inputs
  set_input_delay {*}$rx -max [expr {$port_share * $rx_fast_period}] [get_ports "scan_in\[[expr {2 * $p}]\]"]
  set_input_delay {*}$rx -min 0.0 [get_ports "scan_in\[[expr {2 * $p}]\]"]
  set_output_delay {*}$rx -max [expr {$port_share * $rx_fast_period}] [get_ports "scan_out\[[expr {2 * $p}]\]"]
  set_output_delay {*}$rx -min 0.0 [get_ports "scan_out\[[expr {2 * $p}]\]"]
}

# Egress
set egress_outputs [get_ports {egress_data* egress_keep* egress_sop egress_eop egress_ts* egress_port* egress_valid}]
set_output_delay {*}$core -max $egress_output $egress_outputs
set_output_delay {*}$core -min 0.0 $egress_outputs
set_input_delay {*}$core -max $egress_ready [get_ports egress_ready]
set_input_delay {*}$core -min 0.0 [get_ports egress_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max $apb_delay $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max $apb_delay $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports of the partitions' core chains and the top's chains
set core_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11] scan_in[13] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11] scan_out[13] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max [expr {$port_share * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {$port_share * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max [expr {$port_share * $pclk_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max [expr {$port_share * $pclk_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]

# Asynchronous inputs
# A reset's asynchronous assertion, at the top and in every copy, reaches only the stages of its
# reset synchronizer (through their set arc), their registered copy and the synchronizers that carry
# it into another domain. Each path is bounded to one core_clk period from the pin and has no hold
# check, since the flop that samples it resolves any arrival. Their input delays name the bare
# clock: -ignore_clock_latency drops only the capturing clock's latency, so a reference pin's
# arrival would be taken from the bound (run T7 counted its 667 ps at SS against core_rst_n's 1,067
# ps, and 1,066 ps in shift).
set async_inputs [get_ports {core_rst_n presetn rx*_rst_n}]
set_input_delay -clock core_clk -max 0.0 [get_ports {core_rst_n rx*_rst_n}]
set_input_delay -clock core_clk -min 0.0 [get_ports {core_rst_n rx*_rst_n}]
set_input_delay -clock pclk -max 0.0 [get_ports presetn]
set_input_delay -clock pclk -min 0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from $async_inputs $core_period
set_false_path -hold -from $async_inputs

# Crossings
# Each copy's Gray pointers, bound handshake, counter read, reset and rate synchronizers,
# and the top's FIFO read pointers, cross between its rx_fast clock and core_clk. The APB
# handshakes, the rate select and the statistics request cross between pclk and core_clk.
# Each path is bounded to the shorter period, so that a Gray code moves one bit per sample,
# and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks rx_fast_*] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fast_*] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks rx_fast_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fast_*]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
