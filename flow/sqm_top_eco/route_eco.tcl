# Release 1.1 ECO, routing: the placed ECO repaired where its own paths miss (setup at SS in the
# functional mode, hold from the lists of every mode), legalized with every unchanged cell locked,
# and only the nets whose terminals or cells changed routed again
# Environment: ECO_START, ECO_ODB, ECO_SPEF (release extraction and estimates), ECO_SDC (fast),
# ECO_LIBS_SS, ECO_LIBS_FF, ECO_HOLD_LIST, ECO_HOLD_TARGET (ps), ECO_OUT, ECO_RESULTS,
# ECO_RCX_RULES, PLATFORM_DIR, DONT_USE_CELLS, PROJECT_ROOT

set started [clock seconds]
proc stage {message} {
  global started
  utl::info FLW 940 "ECO route, [expr {[clock seconds] - $started}] s: $message"
}

source $::env(PROJECT_ROOT)/flow/sqm_top_eco/layout_lib.tcl
source $::env(PROJECT_ROOT)/flow/sqm_top/drt_report.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_ODB)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

set block [eco_block]
set db [ord::get_db]
set start_block [eco_read_start $::env(ECO_START)]
set start_places [eco_places $start_block]
set start_nets [eco_net_table $start_block]
proc worst {side} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
stage "loaded: setup [worst max] ps, hold [worst min] ps (fast mode, SS and FF)"

set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
    lappend fill_masters [$master getName]
  }
}
global_route -start_incremental

# 0. New flops with far loads
# A new flop drives its loads from an x1 cell, and the repair below does not size registers. In
# run E6 the worst paths started at u_tas[0].u_engine.granted_ts_seen, the copy of the newest
# granted timestamp that synthesis shares among the four engines, whose QN carried 35.6 fF with
# 455 ps of slew at SS into the late test's compare of the farthest engine. A new flop whose QN
# net spans more than ECO_FLOP_SPAN um (half perimeter of its pins) takes the x3 of its flavour,
# two sites wider, which the legalization below places with the other new cells.
set flop_span [expr {[info exists ::env(ECO_FLOP_SPAN)] ? $::env(ECO_FLOP_SPAN) : 50.0}]
set flops_sized {}
if {$flop_span > 0} {
  set dbu [eco_dbu]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
      continue
    }
    if {![regexp {^SDFHx1_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    set out [$inst findITerm QN]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$out getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
      + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$span <= $flop_span} {
      continue
    }
    set bigger [$db findMaster SDFHx3_ASAP7_75t_$flavour]
    if {$bigger eq "NULL"} {
      utl::error FLW 952 "SDFHx3_ASAP7_75t_$flavour is not in the libraries"
    }
    $inst swapMaster $bigger
    lappend flops_sized [format "%s (%.0f um)" $name $span]
  }
  foreach line $flops_sized {
    utl::info FLW 953 "New flop sized to x3: $line"
  }
}
stage "[llength $flops_sized] new flops sized to x3 (QN nets over $flop_span um): setup [worst max] ps"

# 1. Setup
# Only endpoints under zero at SS: release 1.0 meets setup by 14.6 ps, so each of them lies on a
# path that the ECO made. Buffer removal stays off, since it would take out cells of release 1.0.
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -verbose
stage "setup repaired: setup [worst max] ps"

# 2. Hold, in every mode
# The lists come from one session a mode and corner (flow/sqm_top/eco_hold_list.tcl on this
# database). Each endpoint under the target gets hold cells in front of it where its functional
# setup slack at SS pays for their delay, and lighter buffers where it pays only for those.
set hold_target $::env(ECO_HOLD_TARGET)
set hold_cell HB4xp67_ASAP7_75t_R
set hold_cell_fast 35.0
set hold_cell_slow 110.0
set light_cell BUFx2_ASAP7_75t_R
set light_cell_fast 12.0
set light_cell_slow 40.0
set hold_cells_max 3
set setup_keep 15.0
set misses [dict create]
foreach list_file $::env(ECO_HOLD_LIST) {
  set handle [open $list_file]
  while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match {#*} $line] || [llength $fields] != 2} {
      continue
    }
    lassign $fields endpoint slack
    if {![dict exists $misses $endpoint] || $slack < [dict get $misses $endpoint]} {
      dict set misses $endpoint $slack
    }
  }
  close $handle
}
set hold_cells 0
set hold_skipped {}
dict for {endpoint slack} $misses {
  set load [get_pins -quiet [list $endpoint]]
  if {![llength $load]} {
    lappend hold_skipped "$endpoint (not a pin)"
    continue
  }
  set setup [get_property $load slack_max]
  if {![string is double -strict $setup]} {
    set setup 1e6
  }
  set cell $hold_cell
  set count [expr {min(max(int(ceil(($hold_target - $slack) / $hold_cell_fast)), 1), $hold_cells_max)}]
  if {$setup < $count * $hold_cell_slow + $setup_keep} {
    set cell $light_cell
    set count [expr {min(max(int(ceil(($hold_target - $slack) / $light_cell_fast)), 1), $hold_cells_max)}]
    if {$setup < $count * $light_cell_slow + $setup_keep} {
      lappend hold_skipped "$endpoint (functional setup slack $setup ps)"
      continue
    }
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
  lassign [eco_xy $inst] x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
      -location [list $x $y] -buffer_name eco11_hold -net_name eco11_hold_net
    incr hold_cells
  }
  utl::info FLW 941 [format "Hold %s: %.1f ps, %d x %s" $endpoint $slack $count $cell]
}
foreach skipped $hold_skipped {
  utl::warn FLW 942 "Hold not mended: $skipped"
}
stage "$hold_cells hold cells at [expr {[dict size $misses] - [llength $hold_skipped]}] endpoints"

# 3. Slew and capacitance, at the limits: release 1.0 meets them, so only new nets are repaired
repair_design
stage "repair_design done"

# 4. Legalization of the new and resized cells
set compare [eco_compare $start_places]
set targets {}
foreach name [concat [dict get $compare added] [dict get $compare resized]] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 943 "$name is not placed"
  }
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend targets [eco_center $inst]
  }
}
lassign [eco_legalize_new $start_places $targets] locked cleared lost
check_placement
stage "legalized with $locked cells locked; $cleared spacers cleared, $lost lost"

# 5. Nets to route again
set dirty [eco_dirty_nets $start_nets $start_places]
set access_pins_file $::env(ECO_OUT)/route_access_pins.txt
set access_nets 0
if {[file exists $access_pins_file]} {
  set handle [open $access_pins_file]
  while {[gets $handle pin_name] >= 0} {
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$cut < 0 || $inst eq "NULL"} {
      utl::error FLW 944 "DRT-1231 on $pin_name, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set dirty [[$iterm getNet] getName] [$iterm getNet]
      incr access_nets
    }
  }
  close $handle
}
set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
stage "[dict size $dirty] nets to route again ($access_nets from pins without access), $destroyed wires removed, global routing done"

# Detailed routing from the guides of every net
# Global routing is incremental: only the nets above get new guides, and the rest keep release
# 1.0's. Detailed routing over release 1.0's wires stopped in three sessions of run E5, each in
# its third pass, with DRT-1231 on a pin of a release 1.0 flop next to new cells whose net had
# kept its wires (a different pin each time, 93,051 markers after the first pass). Release 1.0's
# own routing from its guides reached no marker in 43 minutes. So every signal and clock wire goes
# here, the guides stay, and the router lays each net again along its guide; placement, pins and
# the power grid are untouched.
set route_all [expr {![info exists ::env(ECO_ROUTE_ALL)] || $::env(ECO_ROUTE_ALL) ne "0"}]
set destroyed_all 0
if {$route_all} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed_all
    }
  }
  stage "every net routed again: $destroyed_all more wires removed"

  # A fresh global route of every net, with release 1.0's settings
  # The incremental global route gave the ECO's 4,924 new nets 2,002 guides on M6 (release 1.0's
  # 104,119 other nets have 5,092 there), since M2 to M5 around the new cells were taken by release
  # 1.0's routes. Run E6's detailed routing then kept 900 to 1,100 markers, most of them M6 shorts
  # and V6 cut spacing, from its 16th to its 22nd pass, and was stopped. With every wire gone, one
  # global route spreads all nets again, as release 1.0's did (flow/sqm_top/route_prep.tcl and
  # GLOBAL_ROUTE_ARGS): 25% held back on each layer, 10% on M4 and 5% on M6, and the router's
  # access points first.
  if {![info exists ::env(ECO_GLOBAL_ROUTE_ALL)] || $::env(ECO_GLOBAL_ROUTE_ALL) ne "0"} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M4 0.10
    set_global_routing_layer_adjustment M6 0.05
    pin_access
    global_route -congestion_iterations 10 -verbose -allow_congestion \
      -congestion_report_file $::env(ECO_OUT)/congestion.rpt
    stage "every net routed again globally"

    # Repair on the global route's parasitics
    # Until here the session reads release 1.0's extraction, and a net that the repair makes has no
    # parasitics at all. In run E7 the setup repair cloned the core reset's OR gate onto 84 loads
    # across the block, which the session saw as no load and sign-off as 158 fF and 1.3 ns of slew
    # (setup -694.3 ps at SS, 797 slew pins over). So every net's parasitics are estimated from
    # its global route here, as release 1.0's flow does after global routing, slew and setup are
    # repaired again without gate cloning, and the new and resized cells are legalized with every
    # other cell locked.
    if {![info exists ::env(ECO_GRT_REPAIR)] || $::env(ECO_GRT_REPAIR) ne "0"} {
      global_route -start_incremental
      estimate_parasitics -global_routing
      stage "on the global route's parasitics: setup [worst max] ps, hold [worst min] ps"
      repair_design
      repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning
      stage "repaired on the global route's parasitics: setup [worst max] ps, hold [worst min] ps"
      set compare [eco_compare $start_places]
      set targets {}
      foreach name [concat [dict get $compare added] [dict get $compare resized]] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
          lappend targets [eco_center $inst]
        }
      }
      lassign [eco_legalize_new $start_places $targets] locked cleared lost
      check_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      stage "legalized again with $locked cells locked ($cleared spacers cleared, $lost lost), global route mended"
    }
  }
}
stage "before detailed routing: setup [worst max] ps, hold [worst min] ps (the session's parasitics: the global route's, or release extraction and estimates)"
if {[catch {format "Before detailed routing: %d setup endpoints under 0 ps (total %.1f ps), %d hold endpoints" \
  [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count min]} counts]} {
  utl::warn FLW 951 "Endpoint counts not read: $counts"
} else {
  utl::info FLW 950 $counts
}
report_checks -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# The database before detailed routing, for a look at the guides and a restart of the router
write_db $::env(ECO_OUT)/eco11_before_drt.odb
if {[info exists ::env(ECO_STOP_BEFORE_DRT)] && $::env(ECO_STOP_BEFORE_DRT) eq "1"} {
  stage "stopped before detailed routing, as asked (ECO_STOP_BEFORE_DRT)"
  exit
}

# 6. Detailed routing
# DRT-1231 (a pin without an access point) can stop the router on a net that kept its wires. A
# second routing in the same session did not converge on release 1.0's ECO, so the pins go to a
# file and the session stops; the Makefile runs it again, and the next session routes those
# nets afresh.
file mkdir $::env(ECO_OUT)
set drt_log $::env(ECO_OUT)/route_drt.txt
set drt_command [list detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1]
if {[catch {tee -file $drt_log $drt_command} message]} {
  set handle [open $drt_log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    utl::error FLW 945 "Detailed routing stopped: $message"
  }
  set handle [open $access_pins_file a]
  foreach {match pin_name} $pins {
    puts $handle $pin_name
  }
  close $handle
  utl::error FLW 946 "Detailed routing stopped on [expr {[llength $pins] / 2}] pins without access: the session runs again"
}
write_db $::env(ECO_OUT)/eco11_routed.odb
set violations [drt_report_violations $::env(ECO_OUT)/route_drc.rpt]
stage "detailed routing done, $violations violations"
if {$violations > 0} {
  utl::error FLW 947 "Detailed routing left $violations violations ($::env(ECO_OUT)/route_drc.rpt)"
}

# 7. Fill and supplies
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
utl::info FLW 948 "Supply pins joined: $supply_joined"

# 8. Figures against the start
set compare [eco_compare $start_places]
foreach kind {added removed resized moved} {
  eco_write_list $::env(ECO_OUT)/cells_$kind.txt "cells $kind against release 1.0, from route_eco.tcl" [dict get $compare $kind]
}
eco_write_list $::env(ECO_OUT)/nets_rerouted.txt "nets whose pins or cells changed (with route_all every net was routed again from its guide), from route_eco.tcl" [dict keys $dirty]
set moved {}
foreach name [dict get $compare moved] {
  if {[[$block findInst $name] getMaster] ne "NULL" && [lindex [dict get $start_places $name] 0] eq [[[$block findInst $name] getMaster] getName]} {
    lappend moved $name
  }
}
puts [format "ECO route: cells added %d, removed %d, resized %d, moved %d (%d of them neither new nor resized); nets with changed pins %d; wires laid again %d; hold cells %d" \
  [llength [dict get $compare added]] [llength [dict get $compare removed]] [llength [dict get $compare resized]] \
  [llength [dict get $compare moved]] [llength $moved] [dict size $dirty] [expr {$destroyed + $destroyed_all}] $hold_cells]
if {[llength $moved]} {
  utl::error FLW 949 "[llength $moved] unchanged cells of release 1.0 moved, first [lindex $moved 0]"
}

# 9. Database, netlist, DEF for the GDS, and parasitics last: extraction rewrites the wires in
# memory without the router's patches
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_final.odb
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_RESULTS)/6_final.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_RESULTS)/6_final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final.spef
stage "written and extracted"
