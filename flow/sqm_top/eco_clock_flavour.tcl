# Last ECO step of the top: core_clk's latest gated flops
# Every clock gate (ICG) with a flop behind it whose core_clk arrival at SS is over the target
# takes its LVT twin, which has the same footprint and pins, so that no wire moves and the
# extracted parasitics still hold. On run N2 the split of the longest gate leaf net
# (eco_clock_split.tcl) took the latest gated flop from 588.3 ps to 562.4 ps, still over the
# specification's 560 ps; the gates on the new buffer's net read 112 to 132 ps of slew at their
# clock pins, and each gate's own delay is most of the rest. A flop over the target after the
# swaps stops the step (FLW-0891). Hold is read by the hold lists that the Makefile runs next.
# Environment: ECO_ODB, ECO_SPEF, ECO_SDC, ECO_LIBS (SS), ECO_CLOCK_LATEST (ps), ECO_OUT
foreach name {ECO_ODB ECO_SPEF ECO_SDC ECO_LIBS ECO_CLOCK_LATEST ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 890 "eco_clock_flavour.tcl: $name is not set"
  }
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set target $::env(ECO_CLOCK_LATEST)

# Latest core_clk arrival (rising source edge) at a pin, in ps; empty where core_clk does not reach
proc core_clk_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\s(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne "core_clk"} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Latest arrival at the flops behind a gate
proc gated_latest {inst} {
  set latest 0.0
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    return $latest
  }
  foreach sink [$gclk getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set time [core_clk_arrival [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]]
    if {$time ne ""} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

sta::worst_slack_cmd max
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set over {}
set latest_all 0.0
foreach inst $gates {
  set latest [gated_latest $inst]
  set latest_all [expr {max($latest_all, $latest)}]
  if {$latest > $target} {
    lappend over [list $inst $latest]
  }
}
if {$latest_all <= 0.0} {
  utl::error FLW 891 "No core_clk arrival at any gated flop"
}
puts [format "ECO flavour: %d clock gates, latest gated flop %.1f ps at SS, %d gates with a flop over %s ps" \
  [llength $gates] $latest_all [llength $over] $target]

# Swaps
set swapped {}
foreach entry $over {
  lassign $entry inst latest
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $master match stem]} {
    utl::warn FLW 892 "[$inst getName] ($master) has no LVT twin to take"
    continue
  }
  set twin [$db findMaster ${stem}_ASAP7_75t_L]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
    utl::warn FLW 892 "[$inst getName] ($master) has no LVT twin of its footprint"
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $held
  lappend swapped [list $inst $latest]
}

# The gates again, after the swaps
sta::worst_slack_cmd max
set left 0
foreach entry $swapped {
  lassign $entry inst latest
  set now [gated_latest $inst]
  puts [format "ECO flavour: %s -> %s: gated flops up to %.1f -> %.1f ps" [$inst getName] \
    [[$inst getMaster] getName] $latest $now]
  if {$now > $target} {
    incr left
  }
}
set latest_all 0.0
foreach inst $gates {
  set latest_all [expr {max($latest_all, [gated_latest $inst])}]
}
puts [format "ECO flavour: %d gates swapped; latest gated flop %.1f ps at SS; setup %.1f ps (fast mode, SS)" \
  [llength $swapped] $latest_all [sta::time_sta_ui [sta::worst_slack_cmd max]]]
if {$left > 0 || [llength $swapped] < [llength $over] || $latest_all > $target} {
  utl::error FLW 891 "Gated flops stay over $target ps at SS"
}

# Database, netlist and DEF; the wires are unchanged, so the parasitics are copied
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
if {[file normalize $::env(ECO_SPEF)] ne [file normalize $::env(ECO_OUT)/6_final.spef]} {
  file copy -force $::env(ECO_SPEF) $::env(ECO_OUT)/6_final.spef
}
