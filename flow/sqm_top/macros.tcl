# sqm_top macro placement: partitions in two rows, the RAMs of each column in the band
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/sqm_top/layout.tcl

set layout [top_layout]

# Partitions
# Ports 4 to 7 are mirrored about the x axis, so that their PCS pins face the south edge.
foreach inst [insts_of_master sqm_port] {
  regexp {u_port\\?\[(\d)\\?\]} [$inst getName] -> p
  set x [column_x $layout [expr {$p % 4}]]
  if {$p < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [dict get $layout north_row]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [dict get $layout south_row]] -orientation MX
  }
}

# Frame FIFO halves
# Port f's halves run along the band's north side upright, port f+4's along its south side
# mirrored, so that both face their partitions with the write pins and the spine with the
# read pins.
foreach inst [insts_of_master fakeregfile_128x64] {
  regexp {u_frame_fifo\\?\[(\d)\\?\]\.u_half\\?\[(\d)\\?\]} [$inst getName] -> p h
  set x [expr {[column_x $layout [expr {$p % 4}]] + [lindex [dict get $layout fifo_x] $h]}]
  if {$p < 4} {
    set y [expr {[dict get $layout band_top] - [dict get $layout fifo_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [dict get $layout band_bottom]] -orientation MX
  }
}

# Bitmap banks, centred on the band
foreach inst [insts_of_master fakeram_256x64] {
  regexp {u_bitmap\\?\[(\d)\\?\]} [$inst getName] -> f
  set x [expr {[column_x $layout $f] + [dict get $layout bank_x]}]
  set y [snap [expr {[dict get $layout band_middle] - [dict get $layout bank_height] / 2.0}] 0.27]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

foreach inst [concat [insts_of_master sqm_port] [insts_of_master fake*]] {
  $inst setPlacementStatus FIRM
}

# Edge strips
# The strips between the partition rows and the north and south die edges hold only the PCS
# input buffers, each straight between its die pin and its partition pin (strip_buffers.tcl).
# Without this blockage the placer put about 2,400 cells of top logic into each 3 um strip,
# whose horizontal tracks then overflowed at global route (run T4).
set core [[block] getCoreArea]
set unit [[block] getDbUnitsPerMicron]
set north_top [expr {[dict get $layout north_row] + [dict get $layout port_height]}]
foreach {y0 y1} [list [expr {[$core yMin] / double($unit)}] [dict get $layout south_row] \
    $north_top [expr {[$core yMax] / double($unit)}]] {
  set blockage [odb::dbBlockage_create [block] [$core xMin] [um $y0] [$core xMax] [um $y1]]
  utl::info FLW 742 [format "Edge-strip placement blockage %.2f to %.2f um" $y0 $y1]
}
