# Placed timing of one mode at one corner: worst and total slack per clock, the worst paths
# Environment: TIMING_ODB, TIMING_SDC, TIMING_LIBS
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "mode [file rootname [file tail $::env(TIMING_SDC)]]"

# Cells by threshold voltage, taps aside
set vts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TAPCELL} $master] || ![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    continue
  }
  dict incr vts $vt
  incr cells
}
puts [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $vts L] / $cells}] [expr {100.0 * [dict get $vts R] / $cells}] \
  [expr {100.0 * [dict get $vts SL] / $cells}]]
foreach side {max min} {
  set worst [dict create]
  set total [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path_end endpoint_clock]
    set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {$slack < 0} {
      set sum [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
      dict set total $name [expr {$sum + $slack}]
    }
  }
  foreach name [lsort [dict keys $worst]] {
    set tns [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
    puts [format "%s %-12s WNS %8.1f ps  TNS %10.1f ps" [expr {$side eq "max" ? "setup" : "hold "}] $name [dict get $worst $name] $tns]
  }
}

report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 10 -format end
check_setup -verbose
