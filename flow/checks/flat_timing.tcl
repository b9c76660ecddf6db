# Flat timing of sqm_top with its eight partitions, one mode at one corner (sta)
source [file join [file dirname [info script]] load_design.tcl]
set started [clock milliseconds]
set unmatched [load_design sqm_top]
set report_stem $work/${mode}_$corner
if {$no_parasitics} {
  puts "NOTE flat $mode $corner: clocks ideal, since the placed netlists have no clock tree"
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
foreach line $unmatched {
  fail "constraint names nothing: $line"
}

# Setup and hold
# One path per endpoint, so that the count of violating endpoints is exact.
proc endpoints {side} {
  return [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0.0]
}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [sta::worst_slack_cmd $side]
  set worst_ps [sta::time_sta_ui $worst]
  set violating 0
  set by_clock [dict create]
  foreach path_end [endpoints $side] {
    set slack [get_property $path_end slack]
    if {$slack < 0.0} {
      incr violating
      set clock [get_property $path_end endpoint_clock]
      dict incr by_clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    }
  }
  puts [format "flat %-5s %s %-5s WNS %9.1f ps  violating endpoints %d" $mode $corner $check $worst_ps $violating]
  dict for {clock count} $by_clock {
    puts [format "  %-12s %d violating" $clock $count]
  }
  if {$worst_ps < 0.0 || $violating} {
    fail [format "%s %s %s: WNS %.1f ps, %d endpoints violate" $mode $corner $check $worst_ps $violating]
  }
}

# Worst slack by capturing clock
foreach side {max min} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    dict set worst $name [get_property $path_end slack]
  }
  foreach name [lsort [dict keys $worst]] {
    puts [format "  %-5s %-12s %9.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $name [dict get $worst $name]]
  }
}

# Worst paths, whole in the report file, their ends here
set handle [open $report_stem.paths.txt w]
foreach side {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 5 -fields {fanout cap slew} -digits 1
  puts $handle [sta::redirect_string_end]
}
close $handle
foreach side {max min} {
  set path_ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 4] {
    puts [format "  worst %-5s %9.1f ps  %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $path_end slack] [get_property [get_property $path_end startpoint] full_name] \
      [get_property [get_property $path_end endpoint] full_name]]
  }
}

# Unconstrained endpoints and other constraint faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
set handle [open $report_stem.check_setup.txt w]
puts $handle $setup_log
close $handle
set setup_faults 0
foreach line [split $setup_log \n] {
  if {[regexp {unconstrained endpoint|unclocked|multiple clocks|combinational loop|generated clock} $line]} {
    fail "check_setup: $line"
    incr setup_faults
  }
}
if {!$setup_faults} {
  puts "  check_setup clean: no unconstrained endpoint, unclocked register, loop or stray generated clock"
}

puts [format "flat %s %s took %.0f s" $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $failures]} {
  puts "FLAT TIMING FAIL $mode $corner: [llength $failures] problems"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
