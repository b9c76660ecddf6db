# Procedures shared by the partition and top flows

proc block {} {
  return [ord::get_db_block]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

proc um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set unit [[block] getDbUnitsPerMicron]
  return [expr {$area / double($unit) / $unit}]
}

# One group of ports in the given order, spread along part of an edge
# Pins spread evenly along the north edge between two x positions (um), on the M5 tracks
# (offset 0.012, pitch 0.048), in the order given. The top's input buffer of each pin then
# stands straight between the die pin and this one, with room to its neighbours.
proc pin_spread_north {from to ports} {
  set count [llength $ports]
  set height [expr {[[[block] getDieArea] yMax] / double([[block] getDbUnitsPerMicron])}]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set i 0
  foreach port $ports {
    set x [expr {0.012 + 0.048 * round(($from + $i * $step - 0.012) / 0.048)}]
    place_pin -pin_name $port -layer M5 -location [list $x $height] -pin_size {0.024 0.084} \
      -force_to_die_boundary
    incr i
  }
  return $step
}

proc pin_group {edge from to ports} {
  set names [join $ports " "]
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names -group -order
}

# Scan

# Upstream through buffers, inverters and clock gates to the port or cell that roots a clock net
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "ICG*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "inst:[$inst getName]"
    }
  }
  return ""
}

# Input ports in the fan-in cone of an instance, stopping at registers
proc cone_ports {inst} {
  set ports {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isSequential]} {
          lappend queue [$other getInst]
        }
      }
    }
  }
  return [lsort -unique $ports]
}

# Each flop with the clock ports behind its clock pin: the port itself, or every port in the
# cone of the mux that roots its clock
proc flop_clock_sources {} {
  set cones [dict create]
  set found {}
  foreach inst [[block] getInsts] {
    if {![regexp {^(DFFHQN|DFFLQN|SDFH|SDFL)x} [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {[string match "port:*" $root]} {
      set sources [list "direct" [string range $root 5 end]]
    } elseif {[string match "inst:*" $root]} {
      if {![dict exists $cones $root]} {
        dict set cones $root [cone_ports [[block] findInst [string range $root 5 end]]]
      }
      set sources [concat "mux" [dict get $cones $root]]
    } else {
      set sources {}
    }
    lappend found $inst $sources
  }
  return $found
}

# Plain flops and their scan twins: same drive, same clock edge
proc scan_twin {base} {
  return [dict get {
    DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
  } $base]
}

# Swaps every plain flop for its scan twin, with SE on the scan enable
proc scan_swap {flops scan_enable} {
  set db [ord::get_db]
  set enable_net [[block] findNet $scan_enable]
  set swapped 0
  foreach inst $flops {
    set name [[$inst getMaster] getName]
    regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $name -> base vt
    set twin [$db findMaster "[scan_twin $base]_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} {
      utl::error FLW 701 "No scan twin for $name"
    }

    # The twin has more pins, which swapMaster refuses: build it beside the flop, move the
    # nets over and take the flop's name
    set flop_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set scan_flop [odb::dbInst_create [block] $twin "${flop_name}_scan"]
    odb::dbInst_destroy $inst
    foreach {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    $scan_flop rename $flop_name
    incr swapped
  }
  return $swapped
}

# Flops ordered in rows of the given height, west to east and back again
proc snake_order {flops row_height} {
  set unit [[block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($row_height * $unit))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Chain order: falling-edge flops lead, so that no rising-edge flop feeds one within a shift
# cycle. A chain must not end on a synchronizer's first stage (bit_sync's meta register), so
# the last such stage at the end trades places with the nearest other flop.
proc scan_order {flops row_height} {
  set falling {}
  set rising {}
  foreach inst $flops {
    if {[string match "SDFL*" [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat [snake_order $falling $row_height] [snake_order $rising $row_height]]
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match "*.meta*" [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 703 "Every flop of a chain is a synchronizer's first stage"
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}

# Connects scan_in, the flops in order and scan_out; the scan output was tied low in RTL
proc scan_stitch {scan_in scan_out flops} {
  set in_net [[[block] findBTerm $scan_in] getNet]
  set out_bterm [[block] findBTerm $scan_out]
  set old_net [$out_bterm getNet]
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drop the tie cell that held the port low once nothing else uses it
  $out_bterm disconnect
  if {$old_net ne "NULL"} {
    set loads [llength [$old_net getBTerms]]
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_bterm connect $previous
}

# An AND gate between a chain's end and its scan_out port, enabled by scan_mode, and a buffer
# between the gate and the port, both placed at the port. Outside shift the port then stays low,
# as the RTL ties it. The buffer gives the port a driver of its own, as sign-off's electrical
# check asks of every port that switches (run T7 had the gate drive the port).
proc scan_out_gate {scan_out scan_mode} {
  set bterm [[block] findBTerm $scan_out]
  set chain_end [$bterm getNet]
  set name [string map {[ _ ] {}} $scan_out]
  set gate [odb::dbInst_create [block] [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "${name}_gate"]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${name}_buffer"]

  # The chain end's net carries the port's name, which the Verilog netlist would join with the
  # port, so it is renamed and the port's net takes the name
  $chain_end rename "${name}_chain"
  set gated_net [odb::dbNet_create [block] "${name}_gated"]
  set out_net [odb::dbNet_create [block] $scan_out]
  $bterm disconnect
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect [[block] findNet $scan_mode]
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  $bterm connect $out_net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [[block] getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [um 1.0])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [um 1.0])}]
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  # Timing-driven global placement removes every buffer first (run T8 lost these 20)
  $buffer setDoNotTouch 1
  return $gate
}
