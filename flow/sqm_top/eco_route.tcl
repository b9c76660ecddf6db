# Routing ECO of the top, second session: the routed database mended in the functional mode
# (fast constraints, SS for setup and slew, FF for hold), with new cells placed and their nets
# routed again, every other wire kept.
#  1. Scan-out port nets longer than the repeater pitch get repeaters along the way to the port,
#     and the core_clk trunk from the pin to the root mux gets a buffer at the pin and repeaters.
#     In the first pass the core_clk column heads are balanced again on the loaded parasitics, and
#     registers that the tree builder hung on a net above the leaves move to a leaf net.
#  2. Each hold miss that eco_hold_list.tcl listed (shift mode, and the functional mode after a
#     first pass) gets hold cells in front of its endpoint where the functional setup slack
#     there pays for them, and lighter buffers where it pays only for those.
#  3. repair_design mends slew and capacitance on the extracted parasitics, with margin, and
#     holds the partitions' inputs to a tighter slew, since their views see only the pin.
#  4. New and changed cells are legalized with every other cell locked; their nets and the nets
#     at the listed DRC markers lose their wires and are routed again.
#  5. Paths under the setup target at SS take the faster flavour of their slowest cells, where
#     hold at FF through the cell keeps its margin. A flavour keeps footprint and pins.
# Environment: ECO_ODB, ECO_SPEF, ECO_SDC (fast), ECO_LIBS_SS, ECO_LIBS_FF (ECO_LIBS_TT unread),
# ECO_HOLD_TARGET (ps), ECO_HOLD_LIST (the lists of eco_hold_list.tcl, one a mode and corner),
# ECO_DRC_POINTS, ECO_OUT, ECO_RCX_RULES, PLATFORM_DIR,
# DONT_USE_CELLS, PROJECT_ROOT

set started [clock seconds]
proc stage {message} {
  global started
  utl::info FLW 810 "ECO route, [expr {[clock seconds] - $started}] s: $message"
}

# Targets (ps, um)
set hold_target $::env(ECO_HOLD_TARGET)
set hold_cell HB4xp67_ASAP7_75t_R
set hold_cell_fast 35.0
set hold_cell_slow 110.0
set hold_cells_max 3
set light_cell BUFx2_ASAP7_75t_R
set light_cell_fast 12.0
set light_cell_slow 40.0
set setup_target 15.0
set setup_target_partition 40.0
set hold_keep 20.0
set repeater_pitch 90.0
set repeater_cell BUFx4_ASAP7_75t_R
set partition_input_slew 150.0
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_pitch 60.0
set trunk_port_reach 20.0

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc worst {side} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
stage "loaded: setup [worst max] ps, hold [worst min] ps (fast mode, SS and FF)"

# Before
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

# 1. Scan-out repeaters
# A scan-out port buffer placed beside its partition left hundreds of microns of wire to the
# port (run T10: 397 ps of slew at SS at scan_out[7]).
set repeaters 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set port_box [$bterm getBBox]
  set px [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set py [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  lassign [$driver getAvgXY] found dx dy
  set dx [expr {$dx / double($dbu)}]
  set dy [expr {$dy / double($dbu)}]
  set length [expr {abs($px - $dx) + abs($py - $dy)}]
  set count [expr {int(ceil($length / $repeater_pitch)) - 1}]
  if {$count < 1} {
    continue
  }
  set port_name [$bterm getName]
  # Repeaters from the driver towards the port: each goes in after the port net's driver
  for {set k 1} {$k <= $count} {incr k} {
    set f [expr {double($k) / ($count + 1)}]
    set x [expr {max(2.0, $dx + ($px - $dx) * $f)}]
    set y [expr {$dy + ($py - $dy) * $f}]
    set iterm [[$bterm getNet] getFirstOutput]
    set source [$iterm getInst]
    set out [get_pins "[$source getName]/[[$iterm getMTerm] getName]"]
    # The scan-out port buffers are dont_touch against the flow's buffer removal
    set held [$source isDoNotTouch]
    $source setDoNotTouch 0
    insert_buffer -buffer_cell $repeater_cell -net [get_nets -of_objects $out] \
      -location [list $x $y] -buffer_name eco_repeater -net_name eco_repeater_net
    $source setDoNotTouch $held
    incr repeaters
  }
  utl::info FLW 811 [format "Scan-out %s: %.0f um from its driver, %d repeaters" $port_name $length $count]
}
stage "$repeaters scan-out repeaters"

# 1b. core_clk trunk
# The root mux sits in the die's middle, 200 um from the core_clk pin, with one buffer on the
# way: the pin drove 25 fF of wire and the buffer's input slew was 136 ps at SS (run T10: 181 ps
# from the pin to the mux, and the latest sinks at 570 ps). A buffer at the pin and repeaters
# along the trunk up to the mux cut both.
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [$net getBTermCount] == 0 ? [lindex $loads 0] : ""}]
}
proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  global dbu
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set trunk_repeaters 0
# Once only: a later pass would find the first pass's pin buffer as the trunk's start and buffer
# the wire behind it again, which adds delay to every core_clk sink
set trunk_done 0
foreach inst [$block getInsts] {
  if {[string match {eco_trunk*} [$inst getName]]} {
    set trunk_done 1
    break
  }
}
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set px [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set py [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set load [lindex [[$clock_port getNet] getITerms] 0]
if {!$trunk_done && [[$clock_port getNet] getITermCount] == 1} {
  lassign [place_of $load] lx ly
  if {abs($lx - $px) + abs($ly - $py) > $trunk_port_reach} {
    insert_buffer -buffer_cell $trunk_cell -net [get_nets -of_objects [pin_of $load]] \
      -location [list [expr {$px + 1.5}] $py] -buffer_name eco_trunk -net_name eco_trunk_net
    incr trunk_repeaters
  }
  # Down the trunk through buffers to the first cell that is none
  set inst [$load getInst]
  while {[[$inst getMaster] getName] ne "" && [string match {BUF*} [[$inst getMaster] getName]]} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set next [single_load [$output getNet]]
    if {$next eq ""} {
      break
    }
    lassign [place_of $output] dx dy
    lassign [place_of $next] lx ly
    set count [expr {int(ceil((abs($lx - $dx) + abs($ly - $dy)) / $trunk_pitch)) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
      set f [expr {double($k) / ($count + 1)}]
      insert_buffer -buffer_cell $trunk_cell -net [get_nets -of_objects [pin_of $next]] \
        -location [list [expr {$dx + ($lx - $dx) * $f}] [expr {$dy + ($ly - $dy) * $f}]] \
        -buffer_name eco_trunk -net_name eco_trunk_net
      incr trunk_repeaters
    }
    set inst [$next getInst]
  }
}
stage "$trunk_repeaters core_clk trunk buffers[expr {$trunk_done ? " (built by an earlier pass)" : ""}]"

# 1c. The trunk's nets as clock nets
# The nets that insert_buffer makes on the trunk are marked as clock nets, given the root nets'
# non-default rule where the root has one, and routed again. On run T12 this changed nothing:
# the root mux's net has no rule, and the trunk runs on M6 as before, with via stacks down to
# M1 at each pin. Its 185 ps at SS from the pin to the root mux (T11) are the wire's: three
# segments of about 100 um, each 54 to 63 ps with its buffer.
proc trunk_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}
set trunk_nets {}
set root_rule NULL
set net [$clock_port getNet]
while {$net ne "NULL"} {
  set load [trunk_load $net]
  if {$load eq ""} {
    break
  }
  lappend trunk_nets $net
  set inst [$load getInst]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    break
  }
  if {![string match {BUF*} [[$inst getMaster] getName]]} {
    set root_rule [[$output getNet] getNonDefaultRule]
    break
  }
  set net [$output getNet]
}
foreach net $trunk_nets {
  $net setSigType CLOCK
  if {$root_rule ne "NULL"} {
    $net setNonDefaultRule $root_rule
  }
}
stage "[llength $trunk_nets] core_clk trunk nets set as clock nets\
  ([expr {$root_rule eq "NULL" ? "no non-default rule" : "rule [$root_rule getName]"}]), to be routed again"

# 1d. core_clk heads balanced again, first pass only (ECO_CLOCK_REBALANCE=1)
# The tree step balanced the column heads on placement estimates; on the loaded parasitics each
# head more than half a delay cell above the earliest loses that many cells of its chain
# (clock_rebalance.tcl). The nets that now reach the heads are routed again with the trunk's. The
# hold lists of this pass were read before this, so the second pass takes up the hold paths that
# the earlier clocks change.
if {[info exists ::env(ECO_CLOCK_REBALANCE)] && $::env(ECO_CLOCK_REBALANCE) eq "1"} {
  source $::env(PROJECT_ROOT)/flow/sqm_top/clock_rebalance.tcl
  set rebalanced [clock_rebalance $block]
  foreach net $rebalanced {
    $net setSigType CLOCK
    lappend trunk_nets $net
  }
  stage "core_clk heads balanced again: [llength $rebalanced] head inputs moved"
}

# 1e. Registers on a tree net above the leaves, first pass only (ECO_CLOCK_REBALANCE=1)
# The tree builder hangs a few registers on a net that also drives leaf buffers: N1's routed top had
# five, and one of them, 16 um from a BUFx8 that drove six leaf buffers, had 68.5 ps of clock slew
# at TT against the specification's 60 ps. Each such register moves to the output net of the
# nearest leaf buffer below that net, if one is within 20 um, which also gives it the leaf level's
# latency like the registers around it. Both nets are routed again with the trunk's; the second pass's hold lists
# see the later clock.
if {[info exists ::env(ECO_CLOCK_REBALANCE)] && $::env(ECO_CLOCK_REBALANCE) eq "1"} {
  set retapped 0
  # Farther than this, the leaf net's own wire would cost more slew than it saves
  set retap_reach 20.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf_leaf_* [[$driver getInst] getName]]
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $leaves] || ![llength $registers]} {
      continue
    }
    foreach iterm $registers {
      lassign [place_of $iterm] rx ry
      set best ""
      set best_distance 0.0
      foreach leaf $leaves {
        lassign [place_of [$leaf findITerm A]] lx ly
        set distance [expr {abs($lx - $rx) + abs($ly - $ry)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best_distance > $retap_reach} {
        utl::warn FLW 828 [format "Clock sink %s/%s stays on %s: its nearest leaf buffer is %.1f um away" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $best_distance]
        continue
      }
      set leaf_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      foreach touched [list $net $leaf_net] {
        if {$touched ni $trunk_nets} {
          lappend trunk_nets $touched
        }
      }
      incr retapped
      utl::info FLW 827 [format "Clock sink %s/%s: from %s to %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [$leaf_net getName] $best_distance]
    }
  }
  stage "$retapped registers moved from a tree net to a leaf net"
}

# 2. Hold, in shift and in the functional mode
set hold_inserted 0
set hold_skipped {}
# The worst slack of each endpoint over the corners' lists
set hold_misses [dict create]
foreach list_file $::env(ECO_HOLD_LIST) {
  set handle [open $list_file]
  while {[gets $handle line] >= 0} {
    if {[string match {#*} $line] || [llength $line] != 2} {
      continue
    }
    lassign $line endpoint slack
    if {![dict exists $hold_misses $endpoint] || $slack < [dict get $hold_misses $endpoint]} {
      dict set hold_misses $endpoint $slack
    }
  }
  close $handle
}
set index 0
dict for {endpoint slack} $hold_misses {
  set bterm [$block findBTerm $endpoint]
  if {$bterm ne "NULL"} {
    # An output port: in front of the port's own driver
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      lappend hold_skipped "$endpoint (port without a driver)"
      continue
    }
    set load [get_pins -of_objects [get_cells -of_objects [pin_of $driver]] -filter "direction == input"]
    if {[llength $load] != 1} {
      lappend hold_skipped "$endpoint (port driver with [llength $load] inputs)"
      continue
    }
  } else {
    set load [get_pins $endpoint]
  }
  # Hold cells where the functional setup slack at the endpoint pays for their delay at SS;
  # buffers, which add less, where it does not
  set setup [get_property $load slack_max]
  if {![string is double -strict $setup]} {
    lappend hold_skipped "$endpoint (no functional setup slack: $setup)"
    continue
  }
  set cell $hold_cell
  set cells [expr {min(max(int(ceil(($hold_target - $slack) / $hold_cell_fast)), 1), $hold_cells_max)}]
  if {$setup < $cells * $hold_cell_slow + $setup_target} {
    set cell $light_cell
    set cells [expr {min(max(int(ceil(($hold_target - $slack) / $light_cell_fast)), 1), $hold_cells_max)}]
    if {$setup < $cells * $light_cell_slow + $setup_target} {
      lappend hold_skipped "$endpoint (functional setup slack $setup ps)"
      continue
    }
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
  lassign [$inst getLocation] lx ly
  set location [list [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  for {set k 0} {$k < $cells} {incr k} {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
      -location $location -buffer_name eco_hold -net_name eco_hold_net
    incr hold_inserted
  }
  $inst setDoNotTouch $held
  utl::info FLW 812 [format "Hold %s: %.1f ps, %d x %s" $endpoint $slack $cells $cell]
  incr index
}
foreach skipped $hold_skipped {
  utl::warn FLW 813 "Hold not mended: $skipped"
}
stage "$hold_inserted hold cells at $index endpoints"

# 3. Slew and capacitance
# A partition's view sees only its input pin, while inside the slew of a long top net goes on
# into the partition's own wire: run T10's scan_in[7] reached partition 3 with 298 ps of slew,
# and flat timing read 97 ps less slack there than the top did. Data inputs of the partitions
# whose slew at SS is over the partition target get repeaters from their driver up to the pin.
set partition_repeaters 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sqm_port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [pin_of $iterm]
    if {[get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $partition_input_slew} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [place_of $driver] dx dy
    lassign [place_of $iterm] lx ly
    set count [expr {max(1, int(ceil((abs($lx - $dx) + abs($ly - $dy)) / $repeater_pitch)) - 1)}]
    for {set k 1} {$k <= $count} {incr k} {
      set f [expr {double($k) / ($count + 1)}]
      insert_buffer -buffer_cell $repeater_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {$dx + ($lx - $dx) * $f}] [expr {$dy + ($ly - $dy) * $f}]] \
        -buffer_name eco_pin_repeater -net_name eco_pin_repeater_net
      incr partition_repeaters
    }
    utl::info FLW 816 [format "Partition input %s: %.0f ps of slew, %d repeaters" [get_full_name $pin] $slew $count]
  }
}
stage "$partition_repeaters repeaters into partition inputs"
# The scan-out port buffers are free during the repair (dont_touch stops it with RSZ-3006
# where it would buffer the net in front of one)
set port_buffers {}
foreach inst [$block getInsts] {
  if {[string match {scan_out*_buffer} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend port_buffers $inst
  }
}
repair_design -slew_margin 25 -cap_margin 20
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
stage "repair_design done ([llength $port_buffers] scan-out port buffers free during it)"

# 4. Placement and routing of what changed
# Cells that the DRC list moves: "move INSTANCE SITES" shifts the instance by that many sites
# before legalization, so that its pins sit elsewhere on the routing grid and all its nets,
# clock nets too, are routed again. A cell moves once: the first pass marks it (the property
# eco_drc_moved, kept in the database), and a later pass leaves it where it is, since a second
# shift of one site would bring its pins back onto the same place on the tracks (a site is 54 nm,
# one and a half M1 pitches).
set moved [dict create]
if {[info exists ::env(ECO_DRC_POINTS)] && $::env(ECO_DRC_POINTS) ne ""} {
  set handle [open $::env(ECO_DRC_POINTS)]
  while {[gets $handle line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    if {[lindex $fields 0] ne "move"} {
      continue
    }
    if {[llength $fields] != 3} {
      utl::error FLW 817 "DRC list: a move line needs an instance and a number of sites: $line"
    }
    lassign $fields keyword name sites
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 818 "DRC list: no instance $name"
    }
    if {[odb::dbIntProperty_find $inst eco_drc_moved] ne "NULL"} {
      utl::info FLW 826 "DRC list: $name was moved by an earlier pass and stays"
      continue
    }
    set width [[[$inst getMaster] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * $width}] $y
    odb::dbIntProperty_create $inst eco_drc_moved $sites
    dict set moved $name [list $x $y]
  }
  close $handle
}
# Cells that neither are new nor changed master nor moved are locked, so that only those move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $moved $name]} {
    continue
  }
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
dict for {name place} $moved {
  lassign $place x y
  lassign [[$block findInst $name] getLocation] nx ny
  if {$nx == $x && $ny == $y} {
    utl::warn FLW 819 "DRC list: $name is back where it was after legalization"
  } else {
    utl::info FLW 819 [format "DRC list: %s moved by %.3f um, %.3f um" $name \
      [expr {($nx - $x) / double($dbu)}] [expr {($ny - $y) / double($dbu)}]]
  }
}

set dirty [dict create]
foreach net $trunk_nets {
  dict set dirty [$net getName] $net
}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}

# Nets at the DRC markers that the sign-off deck found on the last routed layout: the signal
# nets of the cells within reach of each marker are routed again (clock nets keep their wires)
set marked 0
if {[info exists ::env(ECO_DRC_POINTS)] && $::env(ECO_DRC_POINTS) ne ""} {
  set handle [open $::env(ECO_DRC_POINTS)]
  set reach [expr {round(0.3 * $dbu)}]
  while {[gets $handle line] >= 0} {
    if {[string match {#*} $line] || [llength $line] != 3 || [lindex $line 0] eq "move"} {
      continue
    }
    lassign $line rule mx my
    set x [expr {round($mx * $dbu)}]
    set y [expr {round($my * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] > $x + $reach || [$box xMax] < $x - $reach || [$box yMin] > $y + $reach \
        || [$box yMax] < $y - $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getITermCount] <= 50} {
          dict set dirty [$net getName] $net
          incr marked
        }
      }
    }
    utl::info FLW 814 "DRC marker $rule at ($mx, $my): nets of the cells within 0.3 um routed again"
  }
  close $handle
}
# Pins that an earlier session of this pass found without an access point (step 6): their nets
# lose their wires too
set access_pins_file $::env(ECO_OUT)/eco_route_access_pins.txt
set access_nets 0
if {[file exists $access_pins_file]} {
  set handle [open $access_pins_file]
  while {[gets $handle pin_name] >= 0} {
    if {$pin_name eq ""} {
      continue
    }
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$cut < 0 || $inst eq "NULL"} {
      utl::error FLW 822 "DRT-1231 on $pin_name, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
      utl::error FLW 822 "DRT-1231 on $pin_name, whose pin is not in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set dirty [$net getName] $net
      incr access_nets
    }
  }
  close $handle
  utl::info FLW 825 "Pins without access in an earlier session: $access_nets nets routed again"
}
stage "[dict size $dirty] nets to route again: those of $changed_cells new or changed cells, $marked pins at DRC markers"

# Wires of the dirty nets go, then global routing of what changed
set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
stage "$destroyed wires removed, global routing of the changes done"

# 5. Setup by flavour
proc faster_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_R$} $master {_L} twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}
proc through_partition {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] ref_name] eq "sqm_port"} {
      return 1
    }
  }
  return 0
}
set swaps {}
set refused [dict create]
for {set round 1} {$round <= 12} {incr round} {
  # Path ends are read whole before any swap: a swap leaves them stale
  set candidates [dict create]
  set short 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_target_partition \
    -group_path_count 500 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set target [expr {[through_partition $path_end] ? $setup_target_partition : $setup_target}]
    if {$slack >= $target} {
      continue
    }
    incr short
    # The slowest cell on the path that has a faster flavour and was not refused
    set best ""
    set best_delay 0.0
    set previous_arrival ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous_arrival ne ""} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set delay [expr {$arrival - $previous_arrival}]
        if {$delay > $best_delay && ![dict exists $refused [$inst getName]] && [faster_twin $inst] ne ""} {
          set best [$inst getName]
          set best_delay $delay
          set best_pin [get_full_name $pin]
        }
      }
      set previous_arrival $arrival
    }
    if {$best ne ""} {
      dict set candidates $best $best_pin
    }
  }
  set changed 0
  dict for {name pin_name} $candidates {
    set inst [$block findInst $name]
    set pin [get_pins $pin_name]
    # Hold at FF through the cell keeps its margin, before and after
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold < $hold_keep} {
      dict set refused $name 1
      continue
    }
    set master [[$inst getMaster] getName]
    set twin [faster_twin $inst]
    $inst swapMaster [$db findMaster $twin]
    set hold_after [get_property $pin slack_min]
    if {$hold_after < $hold_keep} {
      $inst swapMaster [$db findMaster $master]
      dict set refused $name 1
      continue
    }
    lappend swaps "$name $twin"
    incr changed
  }
  stage "setup round $round: $short paths under target, $changed cells to the faster flavour"
  if {$changed == 0} {
    break
  }
}

# 6. Detailed routing of what changed, fill, supplies
stage "before detailed routing: setup [worst max] ps, hold [worst min] ps (extracted parasitics, new nets estimated)"
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
file mkdir $::env(ECO_OUT)
# The router can stop with DRT-1231, a pin without an access point, on a net that kept its wires
# (make signoff's rerun at commit 93ee23f, the first pass: a flop's SE pin, 15 minutes in). A
# second detailed routing in the session that the first one stopped in did not converge (run
# M2 at commit f3a0ded: 2,861 markers from its fourth iteration on), so the session writes the
# pins to eco_route_access_pins.txt and stops (FLW-0824), and the Makefile runs it again from the
# routed database; the new session routes those pins' nets again with the rest (step 4). Any
# other stop ends the session. tee expands its command as a list without substitution, so the
# command is built as one (run M2 at commit b192b9f: a braced one stopped with ODB-0269).
set drt_log $::env(ECO_OUT)/eco_route_drt.txt
set drt_command [list detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1]
set failed [catch {tee -file $drt_log $drt_command} message]
if {$failed} {
  set handle [open $drt_log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    utl::error FLW 821 "Detailed routing stopped: $message"
  }
  set handle [open $access_pins_file a]
  foreach {match pin_name} $pins {
    puts $handle $pin_name
    utl::warn FLW 820 "Detailed routing stopped: $pin_name has no access point; its net is routed again in the next session"
  }
  close $handle
  utl::error FLW 824 "Detailed routing stopped on [expr {[llength $pins] / 2}] pins without access: the session runs again"
}
stage "detailed routing done"
# A router that ends with violations stops the session, so that no later pass builds on them
# (make signoff's run M2 at commit f3a0ded: the first pass's second round ended with 2,861
# markers and the second pass began on that database)
source $::env(PROJECT_ROOT)/flow/sqm_top/drt_report.tcl
set violations [drt_report_violations $::env(ECO_OUT)/eco_route_drc.rpt]
if {$violations > 0} {
  utl::error FLW 823 "Detailed routing left $violations violations ($::env(ECO_OUT)/eco_route_drc.rpt)"
}
write_db $::env(ECO_OUT)/5_eco_route.odb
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
utl::info FLW 815 "Supply pins joined: $supply_joined"

# Result
puts "ECO route: scan-out repeaters $repeaters, hold cells $hold_inserted, flavour swaps [llength $swaps]"
foreach swap $swaps {
  puts "  $swap"
}
foreach skipped $hold_skipped {
  puts "ECO route: hold not mended: $skipped"
}

# Database, netlist, DEF for the GDS, and parasitics last: extraction rewrites the wires in
# memory without the router's patches (run T11's DEF, written after it, lost all 160,564)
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
stage "written and extracted"
