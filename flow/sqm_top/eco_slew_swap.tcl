# Routing ECO of the top, last step: slew on the routed database
# The routing passes repair slew on estimated wires for the new nets; their detailed routing can
# still leave a long net over the SDC's max_transition (run N2's sign-off run: 336.6 ps at SS at
# eco_repeater25853/A, the scan_out[13] path's first repeater, against 320 ps). Here the driver of
# every net with a load pin over the target at SS first gets its LVT twin, which has the same
# footprint and pins, so that no wire moves. A pin still over the target then gets a repeater
# halfway between its driver and itself; the new cells are legalized with every other cell
# locked, their nets routed again (incremental global routing, then detailed routing), and the
# parasitics extracted and read back. A pin over the target on the extracted result, or a router
# marker, stops the stage (FLW-0871, FLW-0873). Hold after the stage is read by the hold lists
# that the Makefile runs next.
# Run N2's first attempt, swaps alone: the scan_out[13] pin read 321.8 ps after its driver's swap
# (the wire's own delay dominates), so the repeater step was added.
# Environment: ECO_ODB, ECO_SPEF, ECO_SDC, ECO_LIBS (SS), ECO_SLEW_TARGET (ps), ECO_OUT,
# ECO_RCX_RULES, PLATFORM_DIR, DONT_USE_CELLS, PROJECT_ROOT
foreach name {ECO_ODB ECO_SPEF ECO_SDC ECO_LIBS ECO_SLEW_TARGET ECO_OUT ECO_RCX_RULES PLATFORM_DIR DONT_USE_CELLS PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 870 "eco_slew_swap.tcl: $name is not set"
  }
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set target $::env(ECO_SLEW_TARGET)

# Load pins over the target, and their nets' drivers
proc pins_over {target} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $target} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return $found
}
set over [pins_over $target]
puts "ECO slew: [llength $over] load pins over $target ps at SS before the swaps"
set swapped {}
foreach entry $over {
  lassign $entry pin_name slew
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    if {[lsearch -exact $swapped $inst_name] >= 0} {
      continue
    }
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[RS]L?$} $master match stem] || [string match *_L $master]} {
      utl::warn FLW 872 "$pin_name: $slew ps, driver $inst_name ($master) has no faster twin"
      continue
    }
    set twin ${stem}_ASAP7_75t_L
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL" || [$twin_master getWidth] != [[$inst getMaster] getWidth]} {
      utl::warn FLW 872 "$pin_name: $slew ps, driver $inst_name ($master) has no twin of its footprint"
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $inst_name $twin
    $inst setDoNotTouch $held
    lappend swapped $inst_name
    puts [format "ECO slew: %s %.1f ps; driver %s %s -> %s" $pin_name $slew $inst_name $master $twin]
  }
}
set left [pins_over $target]
foreach entry $over {
  lassign $entry pin_name slew
  puts [format "ECO slew: %s %.1f ps before, %.1f ps after the swaps" $pin_name $slew [get_property [get_pins $pin_name] slew_max]]
}
puts "ECO slew: [llength $swapped] drivers swapped, [llength $left] load pins over $target ps after the swaps"

# Repeaters for the pins still over, then placement and routing of what changed
set repeater_cell BUFx4_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
    lappend fill_masters [$master getName]
  }
}
set routed_again 0
if {[llength $left] > 0} {
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  foreach entry $left {
    lassign $entry pin_name slew
    set load [$block findITerm $pin_name]
    if {$load eq "NULL"} {
      utl::error FLW 874 "No pin $pin_name in the database"
    }
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 874 "$pin_name: its net has no driving cell pin"
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    set source [$driver getInst]
    set held [$source isDoNotTouch]
    $source setDoNotTouch 0
    insert_buffer -buffer_cell $repeater_cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew_net
    $source setDoNotTouch $held
    puts [format "ECO slew: repeater for %s at (%.1f, %.1f) um, %.1f um from its driver" $pin_name $x $y \
      [expr {(abs($lx - $dx) + abs($ly - $dy)) / 2.0 / $dbu}]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      set status [$inst getPlacementStatus]
      if {$status in {PLACED FIRM}} {
        lappend locked [list $inst $status]
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set routed_again [dict size $dirty]
  puts "ECO slew: $routed_again nets routed again: [join [dict keys $dirty] {, }]"
  global_route -end_incremental
  file mkdir $::env(ECO_OUT)
  detailed_route -output_drc $::env(ECO_OUT)/eco_slew_drc.rpt -verbose 1
  source $::env(PROJECT_ROOT)/flow/sqm_top/drt_report.tcl
  set violations [drt_report_violations $::env(ECO_OUT)/eco_slew_drc.rpt]
  if {$violations > 0} {
    utl::error FLW 873 "Detailed routing left $violations violations ($::env(ECO_OUT)/eco_slew_drc.rpt)"
  }
  filler_placement $fill_masters
  global_connect
  set supply_joined 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
        continue
      }
      set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $held
      incr supply_joined
    }
  }
  puts "ECO slew: supply pins joined: $supply_joined"
}

# Database, netlist, DEF for the GDS and parasitics, as the routing pass writes them
file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/6_final.odb
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] \
      || [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_OUT)/6_final.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_OUT)/6_final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_OUT)/6_final.spef
read_spef $::env(ECO_OUT)/6_final.spef
set left [pins_over $target]
foreach entry $left {
  lassign $entry pin_name slew
  puts [format "ECO slew: still over on the extracted result: %s %.1f ps" $pin_name $slew]
}
foreach entry $over {
  lassign $entry pin_name slew
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin]} {
    puts [format "ECO slew: %s %.1f ps before, %.1f ps on the extracted result" $pin_name $slew [get_property $pin slew_max]]
  }
}
puts [format "ECO slew: written and extracted; setup %.1f ps (fast mode, SS); %d load pins over %s ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $left] $target]
if {[llength $left] > 0} {
  utl::error FLW 871 "[llength $left] load pins stay over $target ps at SS on the extracted result"
}
