# sqm_top, SLOW mode: every port's rate mux on rx_slow (times in ps, loads in fF)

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

set rx_input 1400.0
set egress_output 485.0
set egress_ready 535.0
set apb_delay 4000.0
set port_share 0.4
set ports {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
foreach p $ports {
  create_clock -name rx_fast_$p -period $rx_fast_period [get_ports rx${p}_fast_clk]
  create_clock -name rx_slow_$p -period $rx_slow_period [get_ports rx${p}_slow_clk]
}

# Each partition forwards its muxed rx clock to its two FIFO macros
foreach p $ports {
  set partition [get_cells "u_port\\\[$p\\\].u_partition"]
  create_generated_clock -name rx_slow_${p}_wr -source [get_pins -of_objects $partition -filter "name == rx_slow_clk"] \
    -divide_by 1 [get_pins -of_objects $partition -filter "name == fifo_wclk"]
}

set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -setup $pclk_setup [get_clocks pclk]
set_clock_uncertainty -setup $scan_setup [get_clocks scan_clk]
set_clock_uncertainty -setup $rx_fast_setup [get_clocks rx_fast_*]
set_clock_uncertainty -setup $rx_slow_setup [get_clocks rx_slow_*]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# Mode
# Functional mode: the root scan muxes pass core_clk and pclk and every scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The gate inputs where a clock port enters a mux, past any buffers: the root scan muxes, or
# a partition's clock pin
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
      } elseif {![get_property $pin is_register_clock] || [get_name $lib_cell] eq "sqm_port"} {
        lappend found $pin
      }
    }
    set pins $next
  }
  return $found
}

# Every partition's rate mux holds SLOW by case analysis inside the partition, which its
# timing view leaves out. The view's arcs from rx_fast_clk and scan_clk, and the root muxes'
# scan_clk inputs, are cut instead, so that each register sees its mode's clock alone.
set_disable_timing [concat [mux_inputs scan_clk] {*}[lmap p $ports {mux_inputs rx${p}_fast_clk}]]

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
# Port budgets count from the mean clock arrival at the registers. Here the registers of each
# rx_slow clock are the partition's, inside its timing view, which at_mean_arrival does not
# look into: it gives the bare clock, 0 ps at the port, and the flow then delays every PCS input
# by the partition's whole rx insertion (about 8,000 delay cells on run T7, and 221 ps of setup
# lost in flat timing, which counts from the registers themselves). The partition builds its
# rx tree to its flops and to its FIFO write clock pin alike (rx skew at most 100 ps), so the
# write clock pin of the port's first FIFO RAM stands for their mean arrival at every corner.
# It carries the forwarded clock, which has the rx clock's edges.
foreach p $ports {
  set rx [at_mean_arrival rx_slow_$p]
  if {"-reference_pin" ni $rx} {
    set write_pin [get_pins "u_frame_fifo\\\[$p\\\].u_half\\\[0\\\].u_ram.u_macro/wclk"]
    set rx [list -clock rx_slow_${p}_wr -reference_pin $write_pin]
  }
  set pcs_inputs [get_ports "rx${p}_data* rx${p}_keep* rx${p}_sop rx${p}_eop rx${p}_err rx${p}_valid rx${p}_ts*"]
  set_input_delay {*}$rx -max $rx_input $pcs_inputs
  set_input_delay {*}$rx -min 0.0 $pcs_inputs
  set_input_delay {*}$rx -max [expr {$port_share * $rx_slow_period}] [get_ports "scan_in\[[expr {2 * $p}]\]"]
  set_input_delay {*}$rx -min 0.0 [get_ports "scan_in\[[expr {2 * $p}]\]"]
  set_output_delay {*}$rx -max [expr {$port_share * $rx_slow_period}] [get_ports "scan_out\[[expr {2 * $p}]\]"]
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
# A reset's asynchronous assertion, here and in the partitions, reaches only the stages of its reset
# synchronizer (through their set arc), their registered copy and the synchronizers that carry it
# into another domain. Each path is bounded to one core_clk period from the pin and has no hold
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
# The FIFO read pointers go from core_clk to each partition's rx synchronizers. The APB
# handshakes, the rate select and the statistics request cross between pclk and core_clk.
# Each path is bounded to the shorter period, so that a Gray code moves one bit per sample,
# and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_slow_*] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_slow_*]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
