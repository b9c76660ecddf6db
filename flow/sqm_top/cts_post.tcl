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

source $::env(FLOW_DIR)/cts_repair.tcl
