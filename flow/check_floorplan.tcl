# Holds a placed database and the flow's settings to the floorplan and scan plan: utilization,
# pin sides, macro orientation and keep-outs, channels, scan chains and routing layers
# Environment: CHECK_LEVEL (sqm_port or sqm_top), CHECK_ODB
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/flow/plan.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc figure {name value} {
  puts [format "%-28s %s" $name $value]
}

set level $::env(CHECK_LEVEL)
if {$level ni {sqm_port sqm_top}} {
  puts "FAIL unknown level $level"
  exit 1
}
set config_file $project/flow/$level/config.mk
foreach file [list $::env(CHECK_ODB) $config_file] {
  if {![file exists $file]} {
    puts "FAIL cannot run: no $file"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global unit
  return [expr {$value / $unit}]
}

# Routing layers
# The flow's setting, the highest supply strap and the highest pin must all be the plan's.
set top_layer [expr {$level eq "sqm_port" ? $plan(port_top_layer) : $plan(top_top_layer)}]
set handle [open $config_file]
set config [read $handle]
close $handle
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> routing_layer]} {
  fail "$config_file sets no MAX_ROUTING_LAYER"
  set routing_layer none
}
figure "routing layer (flow)" $routing_layer
if {$routing_layer ne $top_layer} {
  fail "routing layer $routing_layer, plan $top_layer"
}
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set highest [expr {max($highest, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
figure "highest supply layer" M$highest
if {$highest != $top_number} {
  fail "supply straps reach M$highest, plan $top_layer"
}

# Pins and their sides
set die [$block getDieArea]
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  return inside
}
proc planned_side {level name} {
  if {$level eq "sqm_port"} {
    return [expr {[string match rx_* $name] ? "north" : "south"}]
  }
  if {[regexp {^rx(\d)_} $name -> p]} {
    return [expr {$p < 4 ? "north" : "south"}]
  }
  return [expr {[string match egress_* $name] ? "east" : "west"}]
}
set sides [dict create north 0 south 0 east 0 west 0 inside 0]
set highest_pin 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set found [side $bterm]
  dict incr sides $found
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  set highest_pin [expr {max($highest_pin, $layer)}]
  set planned [planned_side $level $name]
  if {$found ne $planned} {
    fail "pin $name on the $found edge, plan $planned"
  }
}
figure "pins by side" [dict get $sides north]/[dict get $sides south]/[dict get $sides east]/[dict get $sides west]
figure "highest pin layer" M$highest_pin
if {$highest_pin > $top_number} {
  fail "a pin on M$highest_pin, above $top_layer"
}

# Utilization: cells and taps over the core, macros aside at the top
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

# A placed partition still lacks its clock trees and hold repair, so it is held to the plan
# with the growth that routing brings
if {$level eq "sqm_port" && ![info exists ::env(CHECK_ROUTED)]} {
  set utilization [expr {$utilization * $plan(route_growth)}]
}
figure "core area" [format "%.1f um2" $core_area]
figure "utilization" [format "%.1f%% of %.1f um2 free, routed" [expr {100 * $utilization}] [expr {$core_area - $macro_area}]]
if {$level eq "sqm_port" && abs($utilization - $plan(port_utilization)) > $plan(port_utilization_tolerance) + 1e-9} {
  fail [format "utilization %.1f%%, plan %.0f%% +- %.0f points" [expr {100 * $utilization}] \
    [expr {100 * $plan(port_utilization)}] [expr {100 * $plan(port_utilization_tolerance)}]]
}

# Macros: orientation as planned, keep-outs clear of cells, partition channels
figure "macros" [llength $macros]
proc planned_orientation {inst} {
  if {[regexp {u_port\\?\[(\d)} [$inst getName] -> p] || [regexp {u_frame_fifo\\?\[(\d)} [$inst getName] -> p]} {
    return [expr {$p < 4 ? "R0" : "MX"}]
  }
  return R0
}
set keepout [expr {round($plan(macro_halo) * $unit)}]
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation ne [planned_orientation $inst]} {
    fail "macro $name is $orientation, plan [planned_orientation $inst]"
  }
  set box [$inst getBBox]
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] + $keepout && [$near xMax] > [$box xMin] - $keepout \
      && [$near yMin] < [$box yMax] + $keepout && [$near yMax] > [$box yMin] - $keepout} {
      fail "macros $name and [$other getName] closer than [um $keepout] um"
    }
  }
}
if {[llength $macros]} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $keepout && [$box xMin] < [$mbox xMax] + $keepout \
        && [$box yMax] > [$mbox yMin] - $keepout && [$box yMin] < [$mbox yMax] + $keepout} {
        incr intruders
        if {$intruders <= 5} {
          fail "cell [$inst getName] inside the keep-out of [$macro getName]"
        }
        break
      }
    }
  }
  figure "cells in macro keep-outs" $intruders
}
if {$level eq "sqm_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  figure "die" [format "%.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
  if {abs($aspect - $plan(die_aspect)) > 0.01} {
    fail [format "die aspect %.3f, plan %.1f" $aspect $plan(die_aspect)]
  }
  foreach row {north south} {
    set edges {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "sqm_port" && ([$inst getOrient] eq "R0") == ($row eq "north")} {
        lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
      }
    }
    set edges [lsort -integer -index 0 $edges]
    set widest 0.0
    for {set i 1} {$i < [llength $edges]} {incr i} {
      set widest [expr {max($widest, [um [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]])}]
    }
    figure "widest $row channel" [format "%.2f um" $widest]
    if {[llength $edges] != 4} {
      fail "[llength $edges] partitions in the $row row, plan 4"
    }
    if {$widest > $plan(channel) + 1e-6} {
      fail [format "a %s channel of %.2f um, plan at most %.1f" $row $widest $plan(channel)]
    }
  }
}

# Scan chains
# Each chain runs from its scan_in pin through SI and QN of every flop, buffers aside, to its
# scan_out pin. At the top the partitions' chains pass through their block pins.
proc loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
figure "scan flops" [llength $scan_flops]
if {$level eq "sqm_port"} {
  set chains {0 1}
} else {
  set chains {16 17 18 19}
  for {set k 0} {$k < 16} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set expected [list "u_port\\\[[expr {$k / 2}]\\\].u_partition" "scan_in\[[expr {$k % 2}]\]"]
    set hit 0
    foreach load [loads $net] {
      if {[lindex $load 0] ne "port" && [[lindex $load 0] getName] eq [lindex $expected 0] \
        && [lindex $load 1] eq [lindex $expected 1]} {
        set hit 1
      }
    }
    if {!$hit} {
      fail "scan chain scan_in\[$k\] does not reach [lindex $expected 0]/[lindex $expected 1]"
    }
  }
}
set seen [dict create]
set enable_net [[$block findBTerm scan_en] getNet]

# The net that a chain of buffers starts from, since repair buffers the scan enable's fanout
proc unbuffered {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
foreach k $chains {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan chain $k: no scan_in\[$k\] net"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {$length <= [llength $scan_flops]} {
    set next ""
    foreach load [loads $net] {
      lassign $load inst pin
      if {$inst eq "port"} {
        if {$pin eq "scan_out\[$k\]"} {
          set ended 1
        }
      } elseif {$pin eq "SI"} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $seen [$next getName]]} {
      fail "scan chain $k: [$next getName] is in two chains or a loop"
      break
    }
    dict set seen [$next getName] $k
    if {[unbuffered [[$next findITerm SE] getNet]] ne $enable_net} {
      fail "scan chain $k: SE of [$next getName] is not on scan_en"
    }
    incr length
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  figure "scan chain $k" "$length flops"
  if {!$ended} {
    fail "scan chain $k stops after $length flops without reaching scan_out\[$k\]"
  } elseif {$length == 0} {
    fail "scan chain $k is empty"
  } elseif {[string match "*.meta*" $last]} {
    fail "scan chain $k ends on the synchronizer stage $last"
  }
}
set missing [expr {[llength $scan_flops] - [dict size $seen]}]
figure "scan flops off every chain" $missing
if {$missing} {
  fail "$missing scan flops on no chain"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
