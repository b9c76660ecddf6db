# Release 1.1 ECO, placement: the netlist patch's new cells placed beside their units, new core_clk
# leaves for the new flops, the new flops stitched into the scan chains, then legalized with every
# unchanged cell locked
# Environment: ECO_START, ECO_PATCH, ECO_ADDED, ECO_LIBS_SS, ECO_SDC, ECO_OUT, PLATFORM_DIR,
# PROJECT_ROOT

set started [clock seconds]
proc stage {message} {
  global started
  utl::info FLW 900 "ECO place, [expr {[clock seconds] - $started}] s: $message"
}

source $::env(PROJECT_ROOT)/flow/lib.tcl
source $::env(PROJECT_ROOT)/flow/sqm_top_eco/layout_lib.tcl
source $::env(PROJECT_ROOT)/flow/sqm_top_eco/clock_leaves.tcl
source $::env(PROJECT_ROOT)/flow/sqm_top_eco/scan_insert.tcl

foreach lib $::env(ECO_LIBS_SS) {
  read_liberty $lib
}
read_db $::env(ECO_PATCH)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/clock_wires.tcl

set block [eco_block]
set start_block [eco_read_start $::env(ECO_START)]
set start_places [eco_places $start_block]
set start_nets [eco_net_table $start_block]
stage "patch and start read"

# New cells of the patch
set new_cells [dict create]
set handle [open $::env(ECO_ADDED)]
while {[gets $handle line] >= 0} {
  if {[string match {#*} $line] || [string trim $line] eq ""} {
    continue
  }
  # Split on blanks, not as a Tcl list, since names hold escaped brackets
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    utl::error FLW 901 "$::env(ECO_ADDED): a line needs name, master and group: $line"
  }
  lassign $fields name master group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 902 "$::env(ECO_ADDED): no cell $name in the patch"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 903 "$::env(ECO_ADDED): $name is a [[$inst getMaster] getName], listed as $master"
  }
  if {[dict exists $start_places $name]} {
    utl::error FLW 904 "$::env(ECO_ADDED): $name is in release 1.0's database"
  }
  dict set new_cells $name $group
}
close $handle
stage "[dict size $new_cells] new cells listed"

# Every cell that the start lacks must be listed
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
    utl::error FLW 905 "[$inst getName] is in the patch but neither in the start nor in the list"
  }
}

# Unit of a group: tas_engine f, fifo_read p, merge_tree, apb_regs
proc unit_prefix {group} {
  if {[regexp {tas\D*(\d+)} $group -> index]} {
    return "u_tas\\\[$index\\\]."
  }
  if {[regexp {fifo_read\D*(\d+)} $group -> index]} {
    return "u_fifo_read\\\[$index\\\]."
  }
  if {[string match *merge* $group]} {
    return "u_merge."
  }
  if {[string match *apb* $group]} {
    return "u_apb."
  }
  return ""
}

# Centroid of each unit's existing cells
set unit_centers [dict create]
foreach group [lsort -unique [dict values $new_cells]] {
  set prefix [unit_prefix $group]
  if {$prefix eq ""} {
    utl::error FLW 906 "Group $group names no unit"
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [dict exists $new_cells [$inst getName]]} {
      continue
    }
    lassign [eco_xy $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    utl::error FLW 907 "Group $group: no existing cell starts with $prefix"
  }
  dict set unit_centers $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  utl::info FLW 908 [format "Unit %s: %d cells, centroid (%.1f, %.1f) um" $group $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# 1. Place by pin centroid
# Each new cell goes to the weighted mean place of the cells that its nets join and of its unit's
# centroid. New neighbours count half, and the unit's centroid as three pins: with new cells
# alone pulling each other, the first placement of the patch drew its cones together at the die's
# middle (tas_engine 0's new cells at a median x of 146 um against its unit's 46 um), and their
# paths missed setup by 250 ps after repair. Once the patch reused release 1.0's nets by function,
# that pull left new gates tens of microns from the old nets that they load (run E4: a hold counter's
# incrementer at 20 fF a net, -126 ps), so the unit's centroid now counts as one pin.
# Clock, scan and tie nets and nets of more than 24 terminals pull nothing.
proc pulling_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SI SE}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

set unit_weight 1.0
set new_weight 0.5
set places [dict create]
dict for {name group} $new_cells {
  dict set places $name [dict get $unit_centers $group]
}
for {set round 0} {$round < 20} {incr round} {
  set shift 0.0
  dict for {name group} $new_cells {
    set inst [$block findInst $name]
    lassign [dict get $unit_centers $group] ux uy
    set sum_x [expr {$unit_weight * $ux}]
    set sum_y [expr {$unit_weight * $uy}]
    set weight $unit_weight
    foreach net [pulling_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
          continue
        }
        set other_name [$other getName]
        if {[dict exists $places $other_name]} {
          lassign [dict get $places $other_name] x y
          set w $new_weight
        } else {
          lassign [eco_center $other] x y
          set w 1.0
        }
        set sum_x [expr {$sum_x + $w * $x}]
        set sum_y [expr {$sum_y + $w * $y}]
        set weight [expr {$weight + $w}]
      }
    }
    lassign [dict get $places $name] old_x old_y
    set x [expr {$sum_x / $weight}]
    set y [expr {$sum_y / $weight}]
    set shift [expr {max($shift, abs($x - $old_x) + abs($y - $old_y))}]
    dict set places $name [list $x $y]
  }
  if {$shift < 0.5} {
    break
  }
}
# A place inside a macro moves to the nearest edge of the macro's halo: the legalizer looks only
# 27 um round a cell, and fifo_read 0's centroid lies inside a FIFO RAM
set halo 1.5
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set unit [eco_dbu]
    lappend macro_boxes [list [expr {[$box xMin] / double($unit) - $halo}] [expr {[$box yMin] / double($unit) - $halo}] \
      [expr {[$box xMax] / double($unit) + $halo}] [expr {[$box yMax] / double($unit) + $halo}]]
  }
}
set pushed 0
dict for {name place} $places {
  lassign $place x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      dict set places $name [list $x $y]
      incr pushed
      break
    }
  }
}
utl::info FLW 917 "$pushed new cells moved out of macros to their halo's edge"

set core [$block getCoreArea]
set dbu [eco_dbu]
dict for {name place} $places {
  lassign $place x y
  set inst [$block findInst $name]
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
stage "new cells at their pins' centroid after [expr {$round + 1}] rounds"

# New flops by clock domain
set core_flops {}
set pclk_flops {}
dict for {name group} $new_cells {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set domain [eco_clock_domain $inst]
  switch $domain {
    core {
      lappend core_flops $inst
    }
    pclk {
      lappend pclk_flops $inst
    }
    default {
      utl::error FLW 910 "New flop $name: its clock pin reaches neither core_clk nor pclk"
    }
  }
}
stage "new flops: [llength $core_flops] on core_clk, [llength $pclk_flops] on pclk"

# 2. Clock
set clock_cells [clock_leaves_build $core_flops $pclk_flops]
foreach inst $clock_cells {
  dict set new_cells [$inst getName] clock
}
stage "[llength $clock_cells] core_clk cells added"

# 3. Scan
# A flop without a scan twin (one with an asynchronous reset) stays off the chains, as release
# 1.0's reset synchronizers do.
set scan_flops {}
foreach inst [concat $core_flops $pclk_flops] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  } else {
    utl::warn FLW 909 "New flop [$inst getName] is a [[$inst getMaster] getName] and stays off the chains"
  }
}
set chain_lengths [scan_insert $scan_flops]
dict for {name group} $new_cells {
  set inst [$block findInst $name]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [$net getITermCount] <= 1} {
      utl::info FLW 911 "Tie cell $name drives nothing after stitching and is removed"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      dict unset new_cells $name
    }
  }
}
stage "scan stitched"

# 4. Legalize
set targets {}
set targets_by_name [dict create]
dict for {name group} $new_cells {
  set center [eco_center [$block findInst $name]]
  lappend targets $center
  dict set targets_by_name $name $center
}
lassign [eco_legalize_new $start_places $targets] locked cleared lost

# No cell of release 1.0 may stand elsewhere; checked ahead of check_placement, whose overlap
# report would hide the cause
set compare [eco_compare $start_places]
set moved_old [dict get $compare moved]
if {[llength $moved_old]} {
  utl::error FLW 913 "[llength $moved_old] cells of release 1.0 moved, first [lindex $moved_old 0]"
}
check_placement
stage "legalized with $locked cells locked; $cleared spacers cleared, $lost lost under new cells"

set displacement {}
dict for {name target} $targets_by_name {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $target x y
  lassign [eco_center $inst] nx ny
  lappend displacement [list [expr {abs($nx - $x) + abs($ny - $y)}] $name]
}
set displacement [lsort -real -index 0 $displacement]
utl::info FLW 912 [format "Legalization moved new cells by %.2f um at the median, %.2f um at most (%s)" \
  [lindex $displacement [expr {[llength $displacement] / 2}] 0] {*}[lindex $displacement end]]

# 5. Figures against the start
set compare [eco_compare $start_places]
set dirty [eco_dirty_nets $start_nets $start_places]
file mkdir $::env(ECO_OUT)
eco_write_list $::env(ECO_OUT)/cells_added.txt "cells the ECO adds, from layout_place.tcl" [dict get $compare added]
eco_write_list $::env(ECO_OUT)/cells_removed.txt "cells of release 1.0 the ECO removes, from layout_place.tcl" [dict get $compare removed]
eco_write_list $::env(ECO_OUT)/cells_resized.txt "cells of release 1.0 with another master, from layout_place.tcl" [dict get $compare resized]
eco_write_list $::env(ECO_OUT)/cells_moved.txt "cells of release 1.0 in another place, from layout_place.tcl" [dict get $compare moved]
# A net with one terminal left has nothing to estimate or route
set routed_dirty {}
dict for {name net} $dirty {
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend routed_dirty $name
  }
}
eco_write_list $::env(ECO_OUT)/nets_dirty.txt "nets whose terminals or cells changed, from layout_place.tcl" $routed_dirty
eco_write_list $::env(ECO_OUT)/new_flops.txt "new flops and their clock domain, from layout_place.tcl" \
  [concat [lmap inst $core_flops {string cat [$inst getName] " core_clk"}] \
  [lmap inst $pclk_flops {string cat [$inst getName] " pclk"}]]
eco_write_list $::env(ECO_OUT)/chain_lengths.txt "scan chain, flops before and after, from layout_place.tcl" $chain_lengths
puts [format "ECO place: cells added %d, removed %d, resized %d, moved %d; nets to route again %d" \
  [llength [dict get $compare added]] [llength [dict get $compare removed]] [llength [dict get $compare resized]] \
  [llength [dict get $compare moved]] [llength $routed_dirty]]

# 6. Database, netlist and estimated parasitics
write_db $::env(ECO_OUT)/eco11_place.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_OUT)/eco11_place.v
estimate_parasitics -placement -spef_file $::env(ECO_OUT)/eco11_place_estimate.spef
stage "written"
