# ECO on the routed database: hold misses mended by the slower threshold flavour of a cell on
# the path. A flavour swap keeps the footprint and the pins, so no wire moves and only the GDS
# is written again.
# Environment: ECO_ODB, ECO_SPEF, ECO_SDC, ECO_LIBS (fast corner), ECO_OUT, ECO_MARGIN (ps)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# The R twin of an L cell, where the library has one
proc slower_twin {instance} {
  set master [[$instance getMaster] getName]
  if {![regsub {_L$} $master {_R} twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

set block [ord::get_db_block]
set margin [expr {$::env(ECO_MARGIN) * 1e-12}]
set swaps {}

# Rounds
# Each round swaps the cell nearest the start of every missing path, then times again.
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui $margin] -group_path_count 500 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set twin [slower_twin $instance]
      if {$twin eq ""} {
        continue
      }
      set name [$instance getName]
      $instance swapMaster [[ord::get_db] findMaster $twin]
      lappend swaps "$name [[$instance getMaster] getName]"
      incr changed
      break
    }
  }
  utl::info FLW 801 "ECO round $round: [llength $paths] paths within the margin, $changed cells swapped"
  if {$changed == 0} {
    break
  }
}

# Forwarded clocks
# An output timed against a clock forwarded from an output port can miss hold with no slower
# cell left on its data path (the partition's fifo_wen[0] by 0.5 ps at FF, run P5). The
# forwarded clock's port driver then takes its faster flavour, which moves that clock's edge
# earlier at every output it times.
proc faster_twin {instance} {
  set master [[$instance getMaster] getName]
  if {![regsub {_R$} $master {_L} twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}
foreach path [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui $margin] -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set clock [get_property $path endpoint_clock]
  if {![get_property $endpoint is_port] || $clock eq ""} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port]} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set instance [$driver getInst]
    set twin [faster_twin $instance]
    if {$twin ne ""} {
      $instance swapMaster [[ord::get_db] findMaster $twin]
      lappend swaps "[$instance getName] $twin"
      utl::info FLW 803 "Forwarded clock [get_full_name $source]: driver [$instance getName] is $twin"
    }
  }
}

# Result
# Misses that no swap mends are left to sign-off, which reports them with the rest.
set left [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1]
foreach path $left {
  puts "ECO hold miss left: [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]] ps"
}
puts "ECO swaps: [llength $swaps]"
foreach swap $swaps {
  puts "  $swap"
}

# Supply pins
# global_connect skips cells marked dont_touch, which the top's PCS input buffers are, so their
# supply pins are joined here, with the mark lifted for the moment. Their rails already abut the
# rows' rails.
set supply_joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
    incr supply_joined
  }
}
utl::info FLW 804 "Supply pins joined: $supply_joined"

# Net names
# A net that carries a port's name without reaching the port would be joined with it in the
# Verilog netlist. The first top pass left each scan-out gate's input so named.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[string map {[ _ ] {}} [$bterm getName]]_internal"
    utl::info FLW 802 "Net [$bterm getName] renamed [$net getName], since port [$bterm getName] is on [[$bterm getNet] getName]"
  }
}

# Database, netlist and DEF for the GDS
file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/6_final.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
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
