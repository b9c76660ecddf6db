# New core_clk leaves for the ECO's flops, sourced by layout_place.tcl
#
# Release 1.0 meets 560 ps at SS by 3.2 ps, at a bitmap RAM's clock pin on column 1's nearest
# leaf, so no new flop may load an existing leaf. The new flops of a column hang on leaf buffers
# of their own, at most 12 flops a leaf, under one BUFx12f. That branch starts at one of the
# column's two heads, the one whose existing sinks arrive earlier, so that its one extra input
# lands where there is the most margin. BUFx4 delay cells between the head and the branch bring
# the new flops' mean arrival to the median of the column's existing flops on the same
# estimates, less a margin. New pclk flops take the clock net of the nearest existing pclk flop,
# since pclk has margin to spare at 100 MHz.

set clock_leaf_size 12
set clock_leaf_cell BUFx8_ASAP7_75t_L
set clock_branch_cell BUFx12f_ASAP7_75t_L
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_step 26.0
# The mean aims this far below the median. The leaves' own spread (about 25 ps) then stays under
# the latest existing sink: aimed at the median itself, a new flop of apb_regs read 560.3 ps at
# SS on the first real patch, over the 560 ps limit.
set clock_target_below 15.0

# Column head above a clock net: core_clk_column_N_flops or core_clk_column_N_gates
proc clock_head_of {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[regexp {^core_clk_column_(\d+)_(flops|gates)$} [$net getName] -> column]} {
      return [list $column $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock pins of the top flops below a head net, gated flops behind their gates
proc clock_head_sinks {net} {
  set queue [list $net]
  set pins {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set out [[$inst findITerm GCLK] getNet]
      } else {
        if {[regexp {^(DFF|SDF)} $master]} {
          lappend pins [eco_pin $iterm]
        }
        continue
      }
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  return $pins
}

proc clock_arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  return [lsort -real $times]
}

proc clock_mean {times} {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [expr {$sum / [llength $times]}]
}

# Grid of existing flops by domain, 10 um a bin, for the nearest-flop searches
proc clock_flop_grid {exclude} {
  set grid [dict create]
  foreach {inst sources} [flop_clock_sources] {
    if {[dict exists $exclude [$inst getName]]} {
      continue
    }
    if {"core_clk" in $sources} {
      set domain core
    } elseif {"pclk" in $sources} {
      set domain pclk
    } else {
      continue
    }
    lassign [eco_xy $inst] x y
    dict lappend grid "$domain [expr {int($x / 10)}] [expr {int($y / 10)}]" $inst
  }
  return $grid
}

proc clock_nearest {grid domain inst} {
  lassign [eco_xy $inst] x y
  set bx [expr {int($x / 10)}]
  set by [expr {int($y / 10)}]
  for {set reach 0} {$reach < 45} {incr reach} {
    set best ""
    set best_distance 1e12
    for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
      for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
        if {![dict exists $grid "$domain $i $j"]} {
          continue
        }
        foreach other [dict get $grid "$domain $i $j"] {
          lassign [eco_xy $other] ox oy
          set distance [expr {abs($ox - $x) + abs($oy - $y)}]
          if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc clock_new_inst {master name x y} {
  set inst [odb::dbInst_create [eco_block] [[ord::get_db] findMaster $master] $name]
  set dbu [eco_dbu]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Delay cells between a head net and the branch buffer, spread along the line between them
proc clock_set_delays {column head_net branch count} {
  set block [eco_block]
  set prefix "eco_clock_column_${column}"
  set removed 0
  while {1} {
    set inst [$block findInst "${prefix}_delay_$removed"]
    if {$inst eq "NULL"} {
      break
    }
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  set input [$branch findITerm A]
  $input disconnect
  lassign [eco_center [[$head_net getFirstOutput] getInst]] hx hy
  lassign [eco_xy $branch] bx by
  set net $head_net
  set cells {}
  for {set i 0} {$i < $count} {incr i} {
    set f [expr {($i + 1.0) / ($count + 1)}]
    set cell [clock_new_inst $::clock_delay_cell "${prefix}_delay_$i" \
      [expr {$hx + ($bx - $hx) * $f}] [expr {$hy + ($by - $hy) * $f}]]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_delay_net_$i"]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  $input connect $net
  return $cells
}

proc clock_leaves_build {core_flops pclk_flops} {
  set block [eco_block]
  set exclude [dict create]
  foreach inst [concat $core_flops $pclk_flops] {
    dict set exclude [$inst getName] 1
  }
  set grid [clock_flop_grid $exclude]
  set cells {}

  # pclk flops onto their nearest existing pclk flop's clock net
  foreach inst $pclk_flops {
    set nearest [clock_nearest $grid pclk $inst]
    if {$nearest eq ""} {
      utl::error FLW 920 "No existing pclk flop near [$inst getName]"
    }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$nearest findITerm CLK] getNet]
    utl::info FLW 921 "pclk flop [$inst getName] on [[[$nearest findITerm CLK] getNet] getName]"
  }

  # Gated flops
  # A new flop that the patch hung on a clock gate's output keeps that enable: it gets a copy of
  # the gate of its own, on the new leaves like a flop, so that the existing gate's net gains no
  # load. The copies stand in the flops' place in the column's list below.
  set gated [dict create]
  set free {}
  foreach inst $core_flops {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend gated [[$driver getInst] getName] $inst
    } else {
      lappend free $inst
    }
  }
  set copies 0
  dict for {gate_name flops} $gated {
    set gate [$block findInst $gate_name]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
      lassign [eco_xy $inst] x y
      set sum_x [expr {$sum_x + $x / [llength $flops]}]
      set sum_y [expr {$sum_y + $y / [llength $flops]}]
    }
    set copy [clock_new_inst [[$gate getMaster] getName] "eco_clock_gate_$copies" $sum_x $sum_y]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {CLK GCLK} && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "eco_clock_gate_net_$copies"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach inst $flops {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
    [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
    lappend free $copy
    lappend cells $copy
    utl::info FLW 919 "Gate copy eco_clock_gate_$copies of $gate_name for [llength $flops] new flops"
    incr copies
  }

  # core_clk flops and gate copies by column, from the nearest existing core flop
  set columns [dict create]
  foreach inst $free {
    set nearest [clock_nearest $grid core $inst]
    if {$nearest eq ""} {
      utl::error FLW 922 "No existing core_clk flop near [$inst getName]"
    }
    set head [clock_head_of [[$nearest findITerm CLK] getNet]]
    if {$head eq ""} {
      utl::error FLW 923 "[$nearest getName], nearest to [$inst getName], is under no column head"
    }
    dict lappend columns [lindex $head 0] $inst
  }

  estimate_parasitics -placement
  set branches [dict create]
  dict for {column flops} $columns {
    # The head with the earlier latest sink, and the column's median over both heads
    set all {}
    set best ""
    foreach kind {flops gates} {
      set net [$block findNet "core_clk_column_${column}_$kind"]
      if {$net eq "NULL"} {
        utl::error FLW 924 "No net core_clk_column_${column}_$kind"
      }
      set times [clock_arrivals [clock_head_sinks $net]]
      if {![llength $times]} {
        utl::error FLW 925 "No timed flop under core_clk_column_${column}_$kind"
      }
      lappend all {*}$times
      set latest [lindex $times end]
      utl::info FLW 926 [format "Column %s %s head: %d flops, %.1f to %.1f ps at SS (placement estimates)" \
        $column $kind [llength $times] [lindex $times 0] $latest]
      if {$best eq "" || $latest < [lindex $best 1]} {
        set best [list $net $latest $kind]
      }
    }
    set all [lsort -real $all]
    set median [lindex $all [expr {[llength $all] / 2}]]
    lassign $best head_net latest kind

    # Leaves of up to 12 flops along a snake through the column's new flops
    set ordered [snake_order $flops 5.4]
    set leaves {}
    set sum_x 0.0
    set sum_y 0.0
    for {set first 0} {$first < [llength $ordered]} {incr first $::clock_leaf_size} {
      set group [lrange $ordered $first [expr {$first + $::clock_leaf_size - 1}]]
      set gx 0.0
      set gy 0.0
      foreach inst $group {
        lassign [eco_xy $inst] x y
        set gx [expr {$gx + $x / [llength $group]}]
        set gy [expr {$gy + $y / [llength $group]}]
      }
      set index [llength $leaves]
      set leaf [clock_new_inst $::clock_leaf_cell "eco_clock_column_${column}_leaf_$index" $gx $gy]
      set net [odb::dbNet_create $block "eco_clock_column_${column}_leaf_net_$index"]
      $net setSigType CLOCK
      [$leaf findITerm Y] connect $net
      foreach inst $group {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $net
      }
      lappend leaves $leaf
      lappend cells $leaf
      set sum_x [expr {$sum_x + $gx}]
      set sum_y [expr {$sum_y + $gy}]
    }
    set bx [expr {$sum_x / [llength $leaves]}]
    set by [expr {$sum_y / [llength $leaves]}]
    set branch [clock_new_inst $::clock_branch_cell "eco_clock_column_${column}_branch" $bx $by]
    set branch_net [odb::dbNet_create $block "eco_clock_column_${column}_branch_net"]
    $branch_net setSigType CLOCK
    [$branch findITerm Y] connect $branch_net
    foreach leaf $leaves {
      [$leaf findITerm A] connect $branch_net
    }
    [$branch findITerm A] connect $head_net
    lappend cells $branch
    dict set branches $column [list $head_net $branch $flops $median $kind 0]
    utl::info FLW 927 [format "Column %s: %d new flops on %d leaves from the %s head (latest existing sink %.1f ps), median %.1f ps" \
      $column [llength $flops] [llength $leaves] $kind $latest $median]
  }

  # Delay cells, in up to three rounds of timing
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {column entry} $branches {
      lassign $entry head_net branch flops median kind count
      set mean [clock_mean [clock_arrivals [lmap inst $flops {get_pins "[$inst getName]/CLK"}]]]
      set change [expr {int(round(($median - $::clock_target_below - $mean) / $::clock_delay_step))}]
      utl::info FLW 928 [format "Column %s round %d: new flops %.1f ps against the median %.1f ps with %d delay cells" \
        $column $round $mean $median $count]
      if {$change == 0 || $count + $change < 0} {
        continue
      }
      set count [expr {$count + $change}]
      clock_set_delays $column $head_net $branch $count
      dict set branches $column [list $head_net $branch $flops $median $kind $count]
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  dict for {column entry} $branches {
    lassign $entry head_net branch flops median kind count
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [$block findInst "eco_clock_column_${column}_delay_$i"]
    }
    utl::info FLW 929 "Column $column: $count delay cells between core_clk_column_${column}_$kind and the new branch"
  }
  return $cells
}
