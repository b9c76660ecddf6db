# Flat sqm_top with its eight sqm_port copies, scan shift: scan_mode and scan_en high, scan_clk through every mux (times in ps, loads in fF)

# Budgets
set core_period 1066.7
set rx_fast_period 1241.2
set rx_slow_period 3103.0
set pclk_period 10000.0
set scan_period 10000.0
set core_setup 32.0
set rx_fast_setup 37.3
set rx_slow_setup 93.1
set pclk_setup 300.0
set scan_setup 300.0
set hold_margin 8.0
set port_share 0.4
set ports {0 1 2 3 4 5 6 7}

# Clocks
# The functional clocks keep their pins, and the scan muxes stop them: scan_clk alone reaches
# the registers, the RAMs and every copy's rx and core flops. The PCS clocks still run each
# copy's rate mux synchronizers.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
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
# Shift: the scan muxes pass scan_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Case analysis leaves the timer's clock network whole, so the registers would still carry
# the functional clocks as second clocks. The root muxes' core_clk and pclk inputs and each
# copy's rate mux inputs are cut to match the mode.
set_disable_timing [concat [mux_inputs core_clk] [mux_inputs pclk] \
  {*}[lmap p $ports {mux_inputs rx${p}_fast_clk}] {*}[lmap p $ports {mux_inputs rx${p}_slow_clk}]]

# Each copy's rx side
# In the partition's own shift constraints the rx flops run on the partition's scan_clk pin and
# the core flops on its core_clk pin, as two clocks, and every crossing between them is bounded
# and has no hold check. Flat, both come from the one scan_clk port. A clock of its own at each
# copy's scan mux output gives the rx side the partition's clock again, so that the crossings
# are timed as the partition times them.
proc rx_clock_root {p} {
  set pins [get_pins -of_objects [get_nets "u_port\\\[$p\\\].u_partition/scan_clk"] -filter "direction == input"]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      } else {
        return $output
      }
    }
    set pins $next
  }
  error "rx_clock_root: partition $p's scan_clk reaches no mux"
}
foreach p $ports {
  create_generated_clock -name scan_rx_$p -source [get_ports scan_clk] -divide_by 1 [rx_clock_root $p]
}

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
set scan [at_mean_arrival scan_clk]

# Every data port on scan_clk
set data_inputs [get_ports {rx*_data* rx*_keep* rx*_sop rx*_eop rx*_err rx*_valid rx*_ts* egress_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*}]
set_input_delay {*}$scan -max [expr {$port_share * $scan_period}] $data_inputs
set_input_delay {*}$scan -min 0.0 $data_inputs
set data_outputs [get_ports {egress_data* egress_keep* egress_sop egress_eop egress_ts* egress_port* egress_valid apb_prdata* apb_pready apb_pslverr scan_out*}]
set_output_delay {*}$scan -max [expr {$port_share * $scan_period}] $data_outputs
set_output_delay {*}$scan -min 0.0 $data_outputs

# Asynchronous inputs
# A reset's asynchronous assertion, at the top and in every copy, reaches only the stages of its
# reset synchronizer (through their set arc), their registered copy and the synchronizers that carry
# it into another domain. Each path is bounded to one core_clk period from the pin and has no hold
# check, since the flop that samples it resolves any arrival. Their input delays name the bare
# clock: -ignore_clock_latency drops only the capturing clock's latency, so a reference pin's
# arrival would be taken from the bound (run T7 counted its 667 ps at SS against core_rst_n's 1,067
# ps, and 1,066 ps in shift).
set async_inputs [get_ports {core_rst_n presetn rx*_rst_n}]
set_input_delay -clock scan_clk -max 0.0 $async_inputs
set_input_delay -clock scan_clk -min 0.0 $async_inputs
set_max_delay -ignore_clock_latency -from $async_inputs $core_period
set_false_path -hold -from $async_inputs

# Crossings
# Each copy's core side runs on scan_clk here, so its rate select reaches the rate mux's
# enable synchronizers from scan_clk, and the two enables cross between the copy's own PCS
# clocks. Each path is bounded to the shorter period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {rx_fast_* rx_slow_*}] $core_period
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {rx_fast_* rx_slow_*}]
foreach p $ports {
  set_max_delay -ignore_clock_latency -from [get_clocks rx_fast_$p] -to [get_clocks rx_slow_$p] $rx_fast_period
  set_max_delay -ignore_clock_latency -from [get_clocks rx_slow_$p] -to [get_clocks rx_fast_$p] $rx_fast_period
  set_false_path -hold -from [get_clocks rx_fast_$p] -to [get_clocks rx_slow_$p]
  set_false_path -hold -from [get_clocks rx_slow_$p] -to [get_clocks rx_fast_$p]
}

# Each copy's crossings between its rx and core sides: the partition's shift constraints bound
# them to one core_clk period and give them no hold check, since synchronizers and handshakes
# carry every one of them (the crossing list of the partition's sign-off configuration). The
# exceptions name only the copy's own registers, so that the scan ports and the FIFO RAMs keep
# their checks.
set scan_registers [all_registers -clock scan_clk -cells]
foreach p $ports {
  set prefix "u_port\[$p\].u_partition/"
  set core_side {}
  foreach cell $scan_registers {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend core_side $cell
    }
  }
  set rx_side [all_registers -clock scan_rx_$p -cells]
  if {![llength $core_side] || ![llength $rx_side]} {
    error "partition $p: no rx or no core registers found for its crossings"
  }
  set_max_delay -ignore_clock_latency -from $rx_side -to $core_side $core_period
  set_max_delay -ignore_clock_latency -from $core_side -to $rx_side $core_period
  set_false_path -hold -from $rx_side -to $core_side
  set_false_path -hold -from $core_side -to $rx_side
}
