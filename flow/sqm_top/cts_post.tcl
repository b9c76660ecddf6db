# sqm_top after the clock tree: the RAMs' clock pins onto the register tree, then repair
# Each RAM clock pin that clock_roots.tcl took off goes to the leaf net of the same clock's
# register tree whose buffer stands nearest to the pin. A leaf counts only if buffers alone
# lead to it from the pin's old net, so that no pin lands behind a clock gate.
global sram_clock_pins
source $::env(FLOW_DIR)/lib.tcl

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Leaf nets below a root net through buffers only, each with its driver's location
proc register_leaves {root_name} {
  set root [[block] findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 764 "No clock net $root_name after the tree"
  }
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[is_flop $inst]} {
        incr flops
      }
    }
    set driver [$net getFirstOutput]
    if {$flops && $driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

set leaves_of [dict create]
set farthest 0
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [register_leaves $root_name]
  }
  set leaves [dict get $leaves_of $root_name]
  if {![llength $leaves]} {
    utl::error FLW 765 "No register leaf below $root_name for $inst_name/$pin"
  }
  set inst [[block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  set farthest [expr {max($farthest, $best_distance)}]
}
utl::info FLW 766 [format "RAM clock pins on register-tree leaves: %d, farthest %.1f um from its leaf buffer" \
  [llength $sram_clock_pins] [expr {$farthest / double([[block] getDbUnitsPerMicron])}]]

# Partition clock taps
# A partition's flops see its core_clk pin plus its internal insertion, which the slow view
# gives as min and max clock-tree paths. Each pin is tapped from the buffer-only net of the
# register tree whose slow arrival, plus that insertion, comes nearest the median arrival at
# the top's register leaves; distance counts 0.25 ps a micron against a far net.
global partition_clock_pins
proc view_insertion {lib pin} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp "pin\\(\"$pin\"\\) \\{(.*?)\n    \\}" $text -> body]} {
    utl::error FLW 769 "No pin $pin in $lib"
  }
  set values [regexp -all -inline {clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)} $body]
  if {[llength $values] != 4} {
    utl::error FLW 769 "No clock-tree paths for $pin in $lib"
  }
  return [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
}

proc slow_arrival {pin_name clock} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\s(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# Every net of the tree that buffers alone reach from the root, with its flop count
proc tree_nets {root_name} {
  set queue [list [[block] findNet $root_name]]
  set nets {}
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[is_flop $inst]} {
        incr flops
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend nets [list $net $driver $flops]
    }
  }
  return $nets
}

if {[llength $partition_clock_pins]} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set insertion [view_insertion $::env(PORT_VIEWS)/sqm_port_slow.lib core_clk]
  set unit [expr {double([[block] getDbUnitsPerMicron])}]
  foreach entry $partition_clock_pins {
    lassign $entry inst_name pin root_name
    if {![info exists candidates($root_name)]} {
      set candidates($root_name) {}
      set leaf_times {}
      foreach item [tree_nets $root_name] {
        lassign $item net driver flops
        set inst [$driver getInst]
        set time [slow_arrival "[$inst getName]/[[$driver getMTerm] getName]" core_clk]
        if {$time eq ""} {
          continue
        }
        lassign [$inst getLocation] x y
        lappend candidates($root_name) [list $net $time $x $y]
        for {set i 0} {$i < $flops} {incr i} {
          lappend leaf_times $time
        }
      }
      set leaf_times [lsort -real $leaf_times]
      set median($root_name) [lindex $leaf_times [expr {[llength $leaf_times] / 2}]]
    }
    set target [expr {$median($root_name) - $insertion}]
    set iterm [[[block] findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach candidate $candidates($root_name) {
      lassign $candidate net time x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / $unit}]
      set score [expr {abs($time - $target) + 0.25 * $distance}]
      if {$best eq "" || $score < $best_score} {
        set best $candidate
        set best_score $score
      }
    }
    lassign $best net time x y
    $iterm connect $net
    utl::info FLW 770 [format "%s/%s on %s: %.1f ps at the tap for a target of %.1f ps, %.1f um away" \
      $inst_name $pin [$net getName] $time $target [expr {(abs($x - $px) + abs($y - $py)) / $unit}]]
  }
}

source $::env(FLOW_DIR)/cts_repair.tcl
