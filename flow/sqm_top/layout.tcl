# Top floorplan geometry, shared by the floorplan and macro placement steps (um)
# Column f holds partition f on the north row and partition f+4, mirrored, on the south row.
# Between them the band holds port f's FIFO halves along its north side, port f+4's along
# its south side, and the feed's bitmap bank in the middle. Every RAM has its pins on its
# west edge, so each stands east of its own pin channel.

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 730 "No LEF master $name"
  }
  set unit [[block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

proc top_layout {} {
  global plan
  lassign [master_size sqm_port] port_width port_height
  lassign [master_size fakeregfile_128x64] fifo_width fifo_height
  lassign [master_size fakeram_256x64] bank_width bank_height

  # A 2:1 die on a grid that both the sites and the M5 and M6 tracks share
  set width [snap [expr {2 * $plan(edge_x) + 4 * $port_width + 3 * $plan(channel)}] 2.16]
  set height [expr {$width / $plan(die_aspect)}]
  set edge_west [snap [expr {($width - 4 * $port_width - 3 * $plan(channel)) / 2.0}] $plan(grid_x)]
  set pitch [expr {$port_width + $plan(channel)}]

  # Rows and band
  set south_row $plan(edge_y)
  set north_row [expr {$height - $plan(edge_y) - $port_height}]
  set band_bottom [expr {$south_row + $port_height + $plan(band_gap)}]
  set band_top [expr {$north_row - $plan(band_gap)}]
  set band_middle [expr {($band_bottom + $band_top) / 2.0}]

  # Pin channels and RAM columns, from the column's west edge. A channel's rows must be
  # wider than the 5.4 um pitch of the M5 straps, or their rails get no supply.
  set channel 8.64
  set fifo_x [list $channel [expr {2 * $channel + $fifo_width}]]
  set bank_x [expr {3 * $channel + 2 * $fifo_width + 2.16}]

  return [dict create width $width height $height edge_west $edge_west pitch $pitch \
    port_width $port_width port_height $port_height south_row $south_row north_row $north_row \
    band_bottom $band_bottom band_top $band_top band_middle $band_middle \
    fifo_x $fifo_x fifo_width $fifo_width fifo_height $fifo_height \
    bank_x $bank_x bank_width $bank_width bank_height $bank_height]
}

proc column_x {layout column} {
  return [expr {[dict get $layout edge_west] + $column * [dict get $layout pitch]}]
}
