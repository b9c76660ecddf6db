# Floorplan targets on the final databases of both levels: partition utilization, the top's
# channels and the SLVT share (openroad)
# Environment: PORT_ODB, TOP_ODB
source [file join [file dirname [info script]] .. plan.tcl]

# The plan sizes the partition for 58% once routed and allows its tolerance either way, as the
# floorplan check does at placement
set port_utilization_target [expr {100.0 * $plan(port_utilization)}]
set port_utilization_tolerance [expr {100.0 * $plan(port_utilization_tolerance)}]
set channel_limit 12.0
set slvt_limit 28.0

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc stop {message} {
  puts "FLOORPLAN TARGETS CANNOT RUN: $message"
  exit 1
}

proc load {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    stop "no database in $variable"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env($variable)} message]} {
    stop "$::env($variable): $message"
  }
  set block [[$db getChip] getBlock]
  puts "$variable [$block getName] from $::env($variable)"
  return $block
}
set port [load PORT_ODB]
set top [load TOP_ODB]
if {[$port getName] ne "sqm_port" || [$top getName] ne "sqm_top"} {
  stop "PORT_ODB holds [$port getName] and TOP_ODB [$top getName]"
}

proc um2 {block area} {
  set unit [$block getDbUnitsPerMicron]
  return [expr {double($area) / $unit / $unit}]
}

# Physical-only cells: fillers and decaps carry no logic and are left out of every figure
proc physical {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

# Partition utilization
# Standard cells, taps included, over the core area
set cell_area 0
set tap_area 0
foreach inst [$port getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  incr cell_area $area
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_area $area
  }
}
set core [$port getCoreArea]
set core_area [expr {[$core dx] * [$core dy]}]
if {$core_area <= 0} {
  stop "sqm_port has no core area"
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "partition utilization %.2f%% (%.1f um2 of cells, %.1f um2 of them taps, over a %.1f um2 core), target %.0f%%" \
  $utilization [um2 $port $cell_area] [um2 $port $tap_area] [um2 $port $core_area] $port_utilization_target]
if {abs($utilization - $port_utilization_target) > $port_utilization_tolerance} {
  fail [format "partition utilization %.2f%% is outside %.1f%% +- %.1f points" $utilization \
    $port_utilization_target $port_utilization_tolerance]
}

# Channels at the top
# Between neighbouring partitions of a row, and between each partition and the nearest RAM
# that faces it across the band
set unit [expr {double([$top getDbUnitsPerMicron])}]
set partitions {}
set rams {}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [string map {\\ ""} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] eq "sqm_port"} {
    lappend partitions $entry
  } elseif {[string match fake* [$master getName]]} {
    lappend rams $entry
  }
}
if {[llength $partitions] != 8 || [llength $rams] != 20} {
  stop "the top holds [llength $partitions] partitions and [llength $rams] RAMs, not 8 and 20"
}
set band_low [tcl::mathfunc::min {*}[lmap ram $rams {lindex $ram 2}]]
set band_high [tcl::mathfunc::max {*}[lmap ram $rams {lindex $ram 4}]]
set widest 0.0
foreach row {north south} {
  set members {}
  foreach partition $partitions {
    lassign $partition name x_low y_low x_high y_high
    if {($row eq "north") == ($y_low >= $band_high)} {
      lappend members $partition
    }
  }
  if {[llength $members] != 4} {
    fail "[llength $members] partitions in the $row row, not 4"
    continue
  }
  set members [lsort -integer -index 1 $members]
  for {set i 1} {$i < 4} {incr i} {
    set west [lindex $members [expr {$i - 1}]]
    set east [lindex $members $i]
    set width [expr {([lindex $east 1] - [lindex $west 3]) / $unit}]
    set widest [expr {max($widest, $width)}]
    puts [format "channel %s | %s: %.2f um" [lindex $west 0] [lindex $east 0] $width]
    if {$width > $channel_limit + 1e-6} {
      fail [format "channel between %s and %s is %.2f um, limit %.1f um" [lindex $west 0] [lindex $east 0] $width $channel_limit]
    }
  }
  foreach partition $members {
    lassign $partition name x_low y_low x_high y_high
    set width ""
    foreach ram $rams {
      lassign $ram ram_name ram_x_low ram_y_low ram_x_high ram_y_high
      if {$ram_x_high <= $x_low || $ram_x_low >= $x_high} {
        continue
      }
      set gap [expr {($row eq "north" ? $y_low - $ram_y_high : $ram_y_low - $y_high) / $unit}]
      if {$gap >= 0 && ($width eq "" || $gap < $width)} {
        set width $gap
        set nearest $ram_name
      }
    }
    if {$width eq ""} {
      fail "no RAM of the band faces $name"
      continue
    }
    set widest [expr {max($widest, $width)}]
    puts [format "channel %s | band (%s): %.2f um" $name $nearest $width]
    if {$width > $channel_limit + 1e-6} {
      fail [format "channel between %s and the band is %.2f um, limit %.1f um" $name $width $channel_limit]
    }
  }
}
puts [format "widest channel %.2f um, limit %.1f um" $widest $channel_limit]

# SLVT share
# Logic cells of each level, taps and tie cells included, physical-only cells aside
foreach block [list $port $top] {
  set counts [dict create SL 0 L 0 R 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {!$total} {
    stop "[$block getName] has no cells"
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "SLVT share %s %.2f%% (%d SLVT, %d LVT, %d RVT, %d other of %d cells), limit %.0f%%" \
    [$block getName] $share [dict get $counts SL] [dict get $counts L] [dict get $counts R] \
    [dict get $counts other] $total $slvt_limit]
  if {$share > $slvt_limit} {
    fail [format "SLVT share of %s is %.2f%%, limit %.0f%%" [$block getName] $share $slvt_limit]
  }
}

if {$failures} {
  puts "FLOORPLAN TARGETS FAIL: $failures problems"
  exit 1
}
puts "FLOORPLAN TARGETS PASS"
