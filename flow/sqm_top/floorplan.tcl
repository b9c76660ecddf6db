# sqm_top floorplan: scan flops, a 2:1 die from the partition's outline, pins
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/sqm_top/layout.tcl
source $::env(FLOW_DIR)/sqm_top/scan_domains.tcl

# Scan flops
set swapped [scan_swap [concat [dict get $scan_flops core] [dict get $scan_flops pclk]] scan_en]
utl::info FLW 740 "Scan flops: $swapped swapped, [llength [dict get $scan_flops core]] core_clk, [llength [dict get $scan_flops pclk]] pclk, [llength [dict get $scan_flops none]] left plain"

# Outline
set layout [top_layout]
set width [dict get $layout width]
set height [dict get $layout height]
set inset 1.08
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
utl::info FLW 741 [format "Die %.3f x %.3f um, band %.2f to %.2f um" $width $height \
  [dict get $layout band_bottom] [dict get $layout band_top]]

# PCS pins
# Each sits on the die edge straight over (or, for the mirrored south row, under) its
# partition pin, on the same M5 track.
set port_master [[ord::get_db] findMaster sqm_port]
set unit [[block] getDbUnitsPerMicron]
foreach port [ports_matching rx*] {
  regexp {^rx(\d)_(.*)$} $port -> p pin
  set mterm [$port_master findMTerm "rx_$pin"]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set x [expr {[column_x $layout [expr {$p % 4}]] + ([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {$p < 4 ? $height : 0.0}]
  place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.084} -force_to_die_boundary
}

# Clock roots, APB and scan on the west edge, egress on the east, both along the band
set band_bottom [dict get $layout band_bottom]
set band_top [dict get $layout band_top]
set band_middle [dict get $layout band_middle]
set apb [concat apb_psel apb_penable apb_pwrite [ports_matching apb_paddr*] [ports_matching apb_pwdata*] \
  [ports_matching apb_prdata*] apb_pready apb_pslverr presetn]
pin_group left [expr {$band_middle + 4.0}] $band_top $apb
pin_group left [expr {$band_middle - 3.0}] [expr {$band_middle + 3.0}] {pclk core_clk scan_clk core_rst_n}
set test [concat scan_mode scan_en [ports_matching scan_in*] [ports_matching scan_out*]]
pin_group left $band_bottom [expr {$band_middle - 4.0}] $test
set egress [concat egress_valid egress_ready egress_sop egress_eop [ports_matching egress_port*] \
  [ports_matching egress_keep*] [ports_matching egress_ts*] [ports_matching egress_data*]]
pin_group right $band_bottom $band_top $egress

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
