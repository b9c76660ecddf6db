# Clock insertion and skew to every sink, one level, mode and corner (sta)
# Environment as for load_design.tcl, and CHECK_LEVEL: sqm_top (flat) or sqm_port (alone)
source [file join [file dirname [info script]] load_design.tcl]
set started [clock milliseconds]
set level [setting CHECK_LEVEL]
if {$level ni {sqm_top sqm_port}} {
  stop "level $level is neither sqm_top nor sqm_port"
}
set unmatched [load_design $level]
if {[llength $unmatched]} {
  stop "constraint names nothing: [lindex $unmatched 0]"
}
set_propagated_clock [all_clocks]

# Arrivals are read from the timer's paths, so both sides are searched first
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Limits in ps: insertion, skew
set limits(core_clk) {560.0 100.0}
set limits(rx) {500.0 100.0}

# Clocks of each mode
# Shift runs every tree on scan_clk at 100 MHz. We print its figures, and the specification
# sets no insertion or skew limit for it.
if {$level eq "sqm_top"} {
  set rx_clocks [lmap p {0 1 2 3 4 5 6 7} {format "rx_%s_%d" $mode $p}]
} else {
  set rx_clocks [list rx_$mode]
}
switch $mode {
  fast - slow {
    set clocks [concat core_clk $rx_clocks]
  }
  shift {
    set clocks [expr {$level eq "sqm_top" ? "scan_clk" : "scan_clk core_clk"}]
  }
  default {
    stop "mode $mode"
  }
}

# Insertion of the source's rising edge at a pin: the latest arrival on the late side, the
# earliest on the early side, in ps. Empty where the clock does not reach the pin.
proc insertion {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\s(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
        continue
      }
      if {$name ne $clock || $mark ne "^"} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# Sinks of a clock
# Register clock pins, the RAMs' clock pins and, on the partition alone, the fifo_wclk port
# that feeds the FIFO macros. ICG cells pass the clock on to their own sinks and are no sinks
# themselves. The rate mux's enable synchronizers run on the raw PCS clock ahead of the mux
# and are listed apart.
# Clocks that the constraints derive from a clock with its own edges: the flat shift constraints
# give each partition copy's rx side a clock of its own at the copy's scan mux, so that the copy's
# crossings are timed as the partition times them. Their sinks count as the master's.
proc derived_clocks {clock} {
  global level mode
  if {$level eq "sqm_top" && $mode eq "shift" && $clock eq "scan_clk"} {
    set names [lmap derived [get_clocks -quiet scan_rx_*] {get_name $derived}]
    if {[llength $names] != 8} {
      stop "shift: [llength $names] partition rx clocks derived from scan_clk, 8 expected"
    }
    return $names
  }
  return {}
}

set macro_pins {}
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros]} {
  set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
}
proc sinks {clock} {
  global level macro_pins
  set found [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    if {[string match *u_rx_clock_mux.u_*_sync.* $name]} {
      dict set found $name [list mux $pin]
    } elseif {$level eq "sqm_port" || [string match u_port*/* $name]} {
      dict set found $name [list partition $pin]
    } else {
      dict set found $name [list top $pin]
    }
  }
  foreach pin $macro_pins {
    if {[get_property $pin name] ni {clk rclk wclk}} {
      continue
    }
    foreach name [concat $clock [derived_clocks $clock]] {
      if {[insertion $pin $name max] ne ""} {
        dict set found [get_full_name $pin] [list ram $pin $name]
        break
      }
    }
  }
  # The partition's constraints start the forwarded clock at fifo_wclk, with the rx tree up
  # to the port as its source latency.
  if {$level eq "sqm_port" && [string match rx_* $clock]} {
    set port_pin [sta::get_port_pin [get_ports fifo_wclk]]
    if {[insertion $port_pin ${clock}_wr max] eq ""} {
      fail "$clock does not reach fifo_wclk"
    } else {
      dict set found fifo_wclk [list ram $port_pin ${clock}_wr]
    }
  }
  return $found
}

foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    stop "no clock $clock"
  }
  set derived [derived_clocks $clock]
  set counts [dict create partition 0 top 0 ram 0 mux 0]
  set late {}
  set early {}
  set mux_times {}
  dict for {name entry} [sinks $clock] {
    lassign $entry kind pin name_at_pin
    if {$name_at_pin eq ""} {
      set name_at_pin $clock
    }
    set max [insertion $pin $name_at_pin max]
    set min [insertion $pin $name_at_pin min]
    foreach other $derived {
      if {$max eq "" && $min eq ""} {
        set max [insertion $pin $other max]
        set min [insertion $pin $other min]
      }
    }
    if {$max eq "" || $min eq ""} {
      fail "$level $mode $corner $clock: no arrival at $name"
      continue
    }
    dict incr counts $kind
    if {$kind eq "mux"} {
      lappend mux_times $max
      continue
    }
    lappend late [list $max $name]
    lappend early $min
  }
  set total [llength $late]
  if {!$total} {
    fail "$level $mode $corner $clock reaches no sink"
    continue
  }

  # Skew is taken on the late side alone, so that the derates' spread between early and late
  # does not count as skew. The earliest early arrival is printed beside it.
  set late [lsort -real -index 0 $late]
  lassign [lindex $late 0] first first_name
  lassign [lindex $late end] last last_name
  set skew [expr {$last - $first}]
  puts [format "clock %s %-5s %s %-10s %6d sinks (partition flops %d, top flops %d, RAM clock pins %d)" \
    $level $mode $corner $clock $total [dict get $counts partition] [dict get $counts top] [dict get $counts ram]]
  puts [format "  insertion %.1f .. %.1f ps (early %.1f ps), skew %.1f ps" $first $last \
    [tcl::mathfunc::min {*}$early] $skew]
  puts "  earliest $first_name"
  puts "  latest   $last_name"
  if {[llength $mux_times]} {
    puts [format "  rate mux enable synchronizers: %d, at %.1f .. %.1f ps" [llength $mux_times] \
      [tcl::mathfunc::min {*}$mux_times] [tcl::mathfunc::max {*}$mux_times]]
  }
  set kind [expr {$clock eq "core_clk" ? "core_clk" : ([string match rx_* $clock] ? "rx" : "")}]
  if {$kind eq ""} {
    puts "  no limit for $clock"
    continue
  }
  lassign $limits($kind) insertion_limit skew_limit
  if {$last > $insertion_limit} {
    fail [format "%s %s %s %s insertion %.1f ps at %s, limit %.0f ps" $level $mode $corner $clock \
      $last $last_name $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s %s %s %s skew %.1f ps, limit %.0f ps" $level $mode $corner $clock $skew $skew_limit]
  }
}

# Clock slew
# Measured only where a constraint of this mode limits it with set_max_transition -clock_path.
set slew_limits {}
foreach sdc [list $project/constraints/flat/$mode.sdc $project/constraints/sqm_top/$mode.sdc \
  $project/constraints/sqm_port/$mode.sdc] {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach {line value} [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*?\s([0-9.]+)\s.*$} $text] {
    lappend slew_limits $value
  }
}
if {![llength $slew_limits]} {
  puts "clock slew $level $mode $corner: not asked, no constraint of this mode sets set_max_transition -clock_path"
} else {
  set slew_limit [tcl::mathfunc::min {*}$slew_limits]
  set worst 0.0
  set worst_name ""
  set checked 0
  foreach clock $clocks {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set queue [get_pins -of_objects [get_nets -of_objects $source]]
    set seen [dict create]
    while {[llength $queue]} {
      set pin [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        dict set seen $name 1
        set inner [string map {[ \\[ ] \\]} $name]
        lappend queue {*}[get_pins -quiet -of_objects [get_nets -quiet $inner]]
        continue
      }
      dict set seen $name 1
      if {[insertion $pin $clock max] eq ""} {
        continue
      }
      incr checked
      set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      if {$slew > $worst} {
        set worst $slew
        set worst_name $name
      }
      if {$slew > $slew_limit} {
        fail [format "%s %s %s slew %.1f ps at %s, limit %.1f ps" $level $mode $corner $slew $name $slew_limit]
      }
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          lappend queue $output
        }
      } elseif {[get_property $pin direction] eq "output"} {
        lappend queue {*}[get_pins -of_objects [get_nets -of_objects $pin]]
      }
    }
  }
  puts [format "clock slew %s %s %s: %d pins, worst %.1f ps at %s, limit %.1f ps" $level $mode $corner \
    $checked $worst $worst_name $slew_limit]
}

puts [format "clock %s %s %s took %.0f s" $level $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $failures]} {
  puts "CLOCK TREE FAIL $level $mode $corner: [llength $failures] problems"
  exit 1
}
puts "CLOCK TREE PASS $level $mode $corner"
