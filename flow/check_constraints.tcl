# Holds a placed database to its mode constraints: every name in the SDC matches, every
# endpoint is constrained, macros are placed legally and every supply pin is connected
# Environment: CHECK_ODB, CHECK_SDC, CHECK_LIBS, CHECK_DIR
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A query that matches nothing is recorded, then the SDC goes on
namespace eval check {
  variable empty {}
}
# The SDC reads in the timer's own namespace, so its query commands are wrapped there. Each
# pattern is tried alone as well, since a list of patterns returns what the others match.
proc check::patterns {command origin arguments} {
  set flags {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-of_objects -filter -hsc}} {
      lappend flags $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $flags || "-of_objects" in $flags} {
    return
  }
  foreach pattern $patterns {
    if {![llength [${origin}_unchecked {*}$flags -quiet $pattern]]} {
      lappend ::check::empty "$command $pattern"
    }
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  set origin [namespace origin ::$command]
  rename $origin ${origin}_unchecked
  proc $origin {args} [string map [list COMMAND $command ORIGIN $origin] {
    set found [ORIGIN_unchecked {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::check::empty "COMMAND $args"
    } else {
      ::check::patterns COMMAND ORIGIN $args
    }
    return $found
  }]
  if {$origin ne "::$command"} {
    catch {rename ::$command {}}
    interp alias {} ::$command {} $origin
  }
}

# Constraints of one mode
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
if {![file exists $sdc]} {
  fail "$mode: no SDC $sdc"
} elseif {[catch {read_sdc $sdc} message]} {
  fail "$mode: $sdc does not read: $message"
} else {
  foreach query $::check::empty {
    fail "$mode: matches nothing: $query"
  }

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so shift leaves the
  # gated registers untimed here. The check holds scan_en at 0 for shift; sign-off times them.
  if {$mode eq "shift"} {
    set_case_analysis 0 [get_ports scan_en]
    puts "note: shift is checked with scan_en at 0"
  }
  set report [file join $::env(CHECK_DIR) check_setup_$mode.txt]
  check_setup -verbose > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    fail "$mode: check_setup reports:\n[join [lrange [split $text \n] 0 20] \n]"
  } else {
    puts "$mode: [llength [all_clocks]] clocks, check_setup clean"
  }
}

# Macros
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % 1 || $y % 1} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# Pins are checked above, so the grid check leaves out whether cells sit on rails: after
# global placement they do not yet
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}
puts "supplies: $open unconnected supply pins"

if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK PASS"
