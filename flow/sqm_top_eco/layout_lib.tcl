# Procedures shared by the stages of the release 1.1 layout ECO

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_dbu {} {
  return [[eco_block] getDbUnitsPerMicron]
}

proc eco_xy {inst} {
  lassign [$inst getLocation] x y
  set dbu [eco_dbu]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  set dbu [eco_dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc eco_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Release 1.0's database in a second database of the session, for comparisons
proc eco_read_start {path} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $path
  return [[$start_db getChip] getBlock]
}

# Cell name -> master, place and orientation
proc eco_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Terminals of a net as one sorted string, supply nets left out
proc eco_net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [join [lsort $terms] " "]
}

proc eco_net_table {block} {
  set table [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set table [$net getName] [eco_net_terms $net]
  }
  return $table
}

# Cells against the start: added, removed, resized (same place, other master), moved
# (other place or orientation). Returns a dict of name lists.
proc eco_compare {start_places} {
  set result [dict create added {} removed {} resized {} moved {}]
  set seen [dict create]
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $start_places $name]} {
      dict lappend result added $name
      continue
    }
    lassign [dict get $start_places $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend result moved $name
    } elseif {$master ne [[$inst getMaster] getName]} {
      dict lappend result resized $name
    }
  }
  dict for {name entry} $start_places {
    if {![dict exists $seen $name]} {
      dict lappend result removed $name
    }
  }
  return $result
}

# Nets to route again: every net whose terminals differ from the start, and every net on a cell
# that is new or stands elsewhere
proc eco_dirty_nets {start_nets start_places} {
  set dirty [dict create]
  foreach net [[eco_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [eco_net_terms $net]} {
      dict set dirty $name $net
    }
  }
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
      lassign [dict get $start_places $name] master location orient
      if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  return $dirty
}

# Fill around new cells
# Spacers (fill and decap) within reach of each target place are taken out, so that the
# legalizer finds room there. Those that no placed cell overlaps afterwards are put back with
# their own name, master and place, so that only the fill under new cells is lost.
proc eco_clear_spacers {targets reach_x rows} {
  set block [eco_block]
  set dbu [eco_dbu]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set half_x [expr {round($reach_x * $dbu)}]
  set half_y [expr {$rows * $row_height}]
  # Boxes by bin of 10 um, so that each spacer is tested against the boxes near it only
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach target $targets {
    lassign $target x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set box [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins "$i $j" $box
      }
    }
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set hit 0
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin && !$hit} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin && !$hit} {incr j} {
        if {![dict exists $bins "$i $j"]} {
          continue
        }
        foreach area [dict get $bins "$i $j"] {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

proc eco_restore_spacers {removed} {
  set block [eco_block]
  set db [ord::get_db]
  # Placed cells by row and 10 um bin, to find overlaps quickly. Standard cells are one row high.
  set bin [expr {10 * [eco_dbu]}]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      dict lappend by_row "[$box yMin] $i" [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set lost {}
  foreach entry $removed {
    lassign $entry name master location orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set box [$inst getBBox]
    set clear 1
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin && $clear} {incr i} {
      if {![dict exists $by_row "[$box yMin] $i"]} {
        continue
      }
      foreach cell [dict get $by_row "[$box yMin] $i"] {
        lassign $cell x0 x1
        if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      $inst setPlacementStatus $status
      incr restored
    } else {
      odb::dbInst_destroy $inst
      lappend lost $name
    }
  }
  return $lost
}

# Legalization of what is new or resized, with every other cell locked
proc eco_legalize {start_places} {
  set locked {}
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
      continue
    }
    lassign [dict get $start_places $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend locked [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement} message]
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  if {$failed} {
    return -1
  }
  return [llength $locked]
}

# Spacers cleared around the targets, wider each time that legalization finds no room. Returns
# the cleared spacers; those that no cell overlaps are put back.
proc eco_legalize_new {start_places targets} {
  set removed {}
  foreach {reach rows} {2.0 2 4.0 4 8.0 8 16.0 12} {
    lappend removed {*}[eco_clear_spacers $targets $reach $rows]
    set locked [eco_legalize $start_places]
    if {$locked >= 0} {
      utl::info FLW 914 "Legalized with spacers cleared $reach um and $rows rows around each new cell, $locked cells locked"
      set lost [eco_restore_spacers $removed]
      return [list $locked [llength $removed] [llength $lost]]
    }
    utl::warn FLW 915 "No room within $reach um and $rows rows of the new cells; more spacers go"
  }
  utl::error FLW 916 "The new cells found no room even with spacers cleared 16 um around them"
}

proc eco_write_list {path header names} {
  set handle [open $path w]
  puts $handle "# $header"
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

# Clock root of a flop's clock pin: the ports behind it, as flow/lib.tcl sees them
proc eco_clock_domain {inst} {
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} {
    return ""
  }
  set root [clock_root $clock]
  if {[string match "port:*" $root]} {
    set sources [list [string range $root 5 end]]
  } elseif {[string match "inst:*" $root]} {
    set sources [cone_ports [[eco_block] findInst [string range $root 5 end]]]
  } else {
    return ""
  }
  if {"core_clk" in $sources} {
    return core
  }
  if {"pclk" in $sources} {
    return pclk
  }
  return ""
}
