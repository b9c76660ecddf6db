# sqm_port floorplan: scan flops, outline from the cell area, pins
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/sqm_port/scan_domains.tcl

# Scan flops
# Swapped ahead of sizing, so that the outline counts their area.
set swapped [scan_swap [concat [dict get $scan_flops rx] [dict get $scan_flops core]] scan_en]
utl::info FLW 710 "Scan flops: $swapped swapped, [llength [dict get $scan_flops rx]] rx, [llength [dict get $scan_flops core]] core, [llength [dict get $scan_flops none]] left plain"

# Outline
# Area at the target utilization once routed, width minus height fixed by the top's 2:1 die.
set area [expr {[std_cell_area] * $plan(place_growth) * $plan(route_growth) / $plan(port_utilization)}]
set excess $plan(port_width_excess)
set core_height [expr {(-$excess + sqrt($excess * $excess + 4.0 * $area)) / 2.0}]
set core_width [expr {$area / $core_height}]
set inset $plan(port_core_inset)
set width [snap [expr {$core_width + 2 * $inset}] $plan(grid_x)]
set height [snap [expr {$core_height + 2 * $inset}] $plan(grid_y)]

# A row that the snap adds beyond the specification's die area is left out, and the
# utilization rises a little instead.
while {$width * $height > $plan(port_die_area_max)} {
  set height [expr {$height - $plan(grid_y)}]
}
utl::info FLW 711 [format "Partition outline %.3f x %.3f um for %.1f um2 of cells" $width $height [std_cell_area]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Pins
# PCS inputs on the north edge, which faces the die edge (the south edge for mirrored copies).
# Clocks and reset sit mid-edge, where the rate mux and the tree root go. The pins are spread
# along the edge, about 0.8 um apart: packed at the two-track minimum (0.096 um), the top's
# input buffers in the 3 um strip beyond them could not stand under their pins, and the jogs
# back to the pins overflowed the strip's horizontal tracks (run T4).
set rx_data [concat [ports_matching rx_data*] [ports_matching rx_keep*] rx_sop rx_eop rx_err rx_valid]
set step_data [pin_spread_north [expr {0.03 * $width}] [expr {0.46 * $width}] $rx_data]
pin_spread_north [expr {0.48 * $width}] [expr {0.52 * $width}] {rx_fast_clk rx_rst_n rx_slow_clk}
set step_ts [pin_spread_north [expr {0.54 * $width}] [expr {0.97 * $width}] [ports_matching rx_ts*]]
utl::info FLW 712 [format "PCS pins %.3f um apart (data), %.3f um (timestamps)" $step_data $step_ts]

# The south edge faces the top's macro band: FIFO writes over the column's FIFO macros,
# then the core clock and test pins, then the descriptor, bound and statistics interface
# over the test-and-set engine.
set fifo [concat fifo_wclk [ports_matching fifo_wen*] [ports_matching fifo_waddr*] \
  [ports_matching fifo_wdata*] [ports_matching fifo_rptr_gray*]]
pin_group bottom [expr {0.02 * $width}] [expr {0.38 * $width}] $fifo
set control [concat core_clk core_rst_n scan_clk scan_mode scan_en [ports_matching scan_in*] \
  [ports_matching scan_out*] rate_sel rate_apply]
pin_group bottom [expr {0.39 * $width}] [expr {0.47 * $width}] $control
set descriptor [concat desc_valid desc_pop [ports_matching desc_seq*] [ports_matching desc_feed*] \
  [ports_matching desc_ts*] [ports_matching desc_addr*] [ports_matching desc_len*] \
  bound_valid [ports_matching bound_ts*]]
pin_group bottom [expr {0.48 * $width}] [expr {0.88 * $width}] $descriptor
set stat [concat stat_req stat_ack [ports_matching stat_sel*] [ports_matching stat_value*]]
pin_group bottom [expr {0.89 * $width}] [expr {0.98 * $width}] $stat

place_pins -hor_layers M4 -ver_layers {M5 M3} -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
