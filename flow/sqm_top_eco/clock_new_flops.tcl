# core_clk insertion at the ECO's new flops beside the existing top flops, one mode and corner (sta)
# Environment as for flow/checks/load_design.tcl, and NEW_FLOPS (layout_place.tcl's new_flops.txt)
source [file join [file dirname [info script]] ../checks/load_design.tcl]
set unmatched [load_design sqm_top]
if {[llength $unmatched]} {
  stop "constraint names nothing: [lindex $unmatched 0]"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set flops {}
set handle [open [readable [setting NEW_FLOPS]]]
while {[gets $handle line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[string match {#*} $line] || [llength $fields] != 2} {
    continue
  }
  lappend flops $fields
}
close $handle

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    return ""
  }
  return $time
}

# Register clock pins by name, since the names' brackets and dollar signs defeat get_pins
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}

# Existing top flops on core_clk, for the median
set existing {}
set new_names [dict create]
foreach entry $flops {
  dict set new_names [string map {\\ {}} [lindex $entry 0]] 1
}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set name [get_full_name $pin]
  if {[string match u_port*/* $name] || [dict exists $new_names [file dirname $name]]} {
    continue
  }
  set time [arrival $pin]
  if {$time ne ""} {
    lappend existing $time
  }
}
set existing [lsort -real $existing]
set median [lindex $existing [expr {[llength $existing] / 2}]]
puts [format "new flops %s %s: existing top flops on core_clk %d, %.1f .. %.1f ps, median %.1f ps" \
  $mode $corner [llength $existing] [lindex $existing 0] [lindex $existing end] $median]

set times {}
set failures 0
foreach entry $flops {
  lassign $entry raw domain
  set name [string map {\\ {}} $raw]
  if {![dict exists $clock_pins $name/CLK]} {
    puts "FAIL no clock pin $name/CLK"
    incr failures
    continue
  }
  set pin [dict get $clock_pins $name/CLK]
  set time [arrival $pin]
  if {$time eq ""} {
    puts "FAIL no arrival at $name/CLK"
    incr failures
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  puts [format "  %-8s %7.1f ps  %-36s %s" $domain $time $net $name]
  if {$domain eq "core_clk"} {
    lappend times $time
  }
}
if {[llength $times]} {
  set times [lsort -real $times]
  puts [format "new flops %s %s: %d on core_clk, %.1f .. %.1f ps" $mode $corner [llength $times] \
    [lindex $times 0] [lindex $times end]]
}
if {$failures} {
  puts "NEW FLOPS FAIL $mode $corner: $failures flops without a clock arrival"
  exit 1
}
