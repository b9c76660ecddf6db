# Routing ECO of the top, after the slew step: core_clk's clock-gate leaf nets split
# A leaf net of core_clk's gate heads whose clock-gate (ICG) clock pins read a slew over the target
# at SS gets a buffer of the driver's own cell at the centre of its clock gates, which then drive
# from that buffer alone; the driver keeps the new buffer as its only load. On run N2 one leaf
# net, clknet_4_1__leaf_core_clk_column_1_gates, had its driver 38 to 55 um from its 15 gates
# (u_fifo_read[5]'s store), their clock pins read up to 291 ps of slew at SS, and their flops were
# the latest sinks of core_clk (588.3 ps against the specification's 560 ps, skew 115.2 ps against
# 100 ps). The split took the gates' clock pins to 132.4 ps and the latest gated flop to 562.4 ps,
# and eco_clock_flavour.tcl takes the rest. The new buffer is legalized with every other cell
# locked, the nets of moved or new cells are routed again (incremental global routing, then
# detailed routing), and the parasitics extracted and read back. A gate clock pin over the target, a latest gated sink that is not
# earlier than before, or a router marker stops the stage (FLW-0881 to FLW-0883). The routing pass
# that follows lists and mends hold; sign-off judges setup and hold.
# Environment: ECO_ODB, ECO_SPEF, ECO_SDC, ECO_LIBS (SS), ECO_CLOCK_SLEW (ps), ECO_OUT,
# ECO_RCX_RULES, PLATFORM_DIR, DONT_USE_CELLS, PROJECT_ROOT
foreach name {ECO_ODB ECO_SPEF ECO_SDC ECO_LIBS ECO_CLOCK_SLEW ECO_OUT ECO_RCX_RULES PLATFORM_DIR DONT_USE_CELLS PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 880 "eco_clock_split.tcl: $name is not set"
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
set dbu [$block getDbUnitsPerMicron]
set target $::env(ECO_CLOCK_SLEW)
sta::worst_slack_cmd max

# Latest core_clk arrival (rising source edge) at a pin, in ps; empty where core_clk does not reach
proc core_clk_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\s(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne "core_clk"} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# A net's clock-gate loads, as dbITerms
proc gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The worst slew of a net's gate clock pins, and the latest arrival at the flops behind its gates
proc net_figures {net} {
  set slew 0.0
  set latest 0.0
  foreach iterm [gate_loads $net] {
    set value [get_property [pin_of $iterm] slew_max]
    if {![string is double -strict $value]} {
      utl::error FLW 881 "No slew at [[$iterm getInst] getName]/CLK"
    }
    set slew [expr {max($slew, $value)}]
    set gclk [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    foreach sink [$gclk getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set time [core_clk_arrival [pin_of $sink]]
      if {$time ne ""} {
        set latest [expr {max($latest, $time)}]
      }
    }
  }
  return [list $slew $latest]
}

# Leaf nets of the gate heads: every net that drives clock gates from a buffer of core_clk's tree
set selected {}
set leaves 0
foreach net [$block getNets] {
  if {![regexp {^clknet_.*core_clk_column_\d+_gates$} [$net getName]]} {
    continue
  }
  if {![llength [gate_loads $net]]} {
    continue
  }
  incr leaves
  lassign [net_figures $net] slew latest
  if {$slew > $target} {
    lappend selected [list $net $slew $latest]
    puts [format "ECO clock: %s: gate clock pins up to %.1f ps at SS, gated flops up to %.1f ps" \
      [$net getName] $slew $latest]
  }
}
puts "ECO clock: $leaves gate leaf nets, [llength $selected] with a gate clock pin over $target ps at SS"
if {![llength $selected]} {
  utl::error FLW 882 "No gate leaf net over $target ps: nothing to split"
}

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
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
set split_nets {}
foreach entry $selected {
  lassign $entry net slew latest
  set name [$net getName]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 881 "$name has no driving cell pin"
  }
  if {[llength [gate_loads $net]] != [llength [$net getITerms]] - 1 || [llength [$net getBTerms]]} {
    utl::error FLW 881 "$name drives more than clock gates"
  }
  set xs {}
  set ys {}
  foreach iterm [gate_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  lassign [$driver getAvgXY] found dx dy
  set source [$driver getInst]
  set cell [[$source getMaster] getName]
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  set old_buffers {}
  foreach inst [$block getInsts] {
    if {[string match eco_clock* [$inst getName]]} {
      lappend old_buffers [$inst getName]
    }
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $cell -net [get_nets $name] -location [list $x $y] \
    -buffer_name eco_clock -net_name eco_clock_net
  $source setDoNotTouch $held
  $net setDoNotTouch $net_held
  set new_buffers {}
  foreach inst [$block getInsts] {
    if {[string match eco_clock* [$inst getName]] && [$inst getName] ni $old_buffers} {
      lappend new_buffers [$inst getName]
    }
  }
  if {[llength $new_buffers] != 1} {
    utl::error FLW 881 "$name: [llength $new_buffers] new buffers, not one"
  }
  lappend split_nets [list $name [lindex $new_buffers 0] $slew $latest]
  puts [format "ECO clock: %s: %s at (%.1f, %.1f) um, %.1f um from the driver %s" $name $cell $x $y \
    [expr {abs($x - $dx / double($dbu)) + abs($y - $dy / double($dbu))}] [$source getName]]
}
foreach entry $split_nets {
  set buffer [$block findInst [lindex $entry 1]]
  foreach pin {A Y} {
    [[$buffer findITerm $pin] getNet] setSigType CLOCK
  }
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
  lassign [$inst getLocation] x y
  puts [format "ECO clock: new or moved cell %s (%s) at (%.2f, %.2f) um" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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
puts "ECO clock: [dict size $dirty] nets routed again: [join [dict keys $dirty] {, }]"
global_route -end_incremental
file mkdir $::env(ECO_OUT)
detailed_route -output_drc $::env(ECO_OUT)/eco_clock_drc.rpt -verbose 1
source $::env(PROJECT_ROOT)/flow/sqm_top/drt_report.tcl
set violations [drt_report_violations $::env(ECO_OUT)/eco_clock_drc.rpt]
if {$violations > 0} {
  utl::error FLW 883 "Detailed routing left $violations violations ($::env(ECO_OUT)/eco_clock_drc.rpt)"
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
puts "ECO clock: supply pins joined: $supply_joined"

# Database, netlist, DEF for the GDS and parasitics, as the routing pass writes them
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
sta::worst_slack_cmd max

# The split nets again, on the extracted result: the driver's net now reaches the new buffer, and
# the buffer's net the gates
set failed 0
foreach entry $split_nets {
  lassign $entry name buffer_name slew latest
  set buffer [$block findInst $buffer_name]
  set gates_net [[$buffer findITerm Y] getNet]
  set feed_net [[$buffer findITerm A] getNet]
  if {[llength [gate_loads $feed_net]] || [llength [gate_loads $gates_net]] == 0} {
    utl::error FLW 881 "$name: the gates are not all behind $buffer_name"
  }
  lassign [net_figures $gates_net] new_slew new_latest
  if {$new_latest <= 0.0} {
    utl::error FLW 881 "$name: no core_clk arrival at the flops behind its gates"
  }
  puts [format "ECO clock: %s through %s: gate clock pins %.1f -> %.1f ps, gated flops up to %.1f -> %.1f ps at SS" \
    $name $buffer_name $slew $new_slew $latest $new_latest]
  if {$new_slew > $target || $new_latest >= $latest} {
    set failed 1
  }
}
puts [format "ECO clock: written and extracted; setup %.1f ps (fast mode, SS)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
if {$failed} {
  utl::error FLW 881 "A split net's gates are still over $target ps, or their flops are not earlier"
}
