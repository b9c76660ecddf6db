# sqm_top: the PCS input buffers into the edge strips
# Global placement leaves the strips empty (macros.tcl blocks them), so the buffer that the
# flow puts on each PCS input lands in a channel. Each goes back into its strip, straight
# between its die pin and its partition pin, and stays there: fixed, and not to be resized.
# Its input net is left alone as well, since hold repair otherwise tried to buffer the port
# net ahead of the fixed buffer and stopped (RSZ-3009). Hold delay goes on the net after it.
source $::env(FLOW_DIR)/lib.tcl

# Supply pins first, since global_connect skips cells marked dont_touch
source $::env(FLOW_DIR)/global_connect.tcl

proc strip_rows {y0 y1} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend rows $row
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
}

# Sites taken in a row, as index intervals, by the cells that stand in it already
proc row_taken {row} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set taken {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] && [$ibox xMax] > [$box xMin] \
        && [$ibox xMin] < [$box xMax]} {
      lappend taken [list [expr {([$ibox xMin] - [$box xMin]) / $site}] \
        [expr {([$ibox xMax] - [$box xMin] + $site - 1) / $site}]]
    }
  }
  return $taken
}

proc free_at {taken from to} {
  foreach span $taken {
    lassign $span a b
    if {$from < $b && $to > $a} {
      return 0
    }
  }
  return 1
}

set core [[block] getCoreArea]
set die [[block] getDieArea]
set moved 0
set worst 0
foreach side {north south} {
  if {$side eq "north"} {
    set blockage_rows [strip_rows [expr {[$die yMax] - [um 4.32]}] [$core yMax]]
    set ports [concat [ports_matching {rx[0-3]_*}]]
  } else {
    set blockage_rows [strip_rows [$core yMin] [um 4.32]]
    set ports [concat [ports_matching {rx[4-7]_*}]]
  }
  if {![llength $blockage_rows]} {
    utl::error FLW 781 "No rows in the $side edge strip"
  }
  # The middle rows first, then outwards
  set mid [expr {[llength $blockage_rows] / 2}]
  set order {}
  for {set d 0} {$d < [llength $blockage_rows]} {incr d} {
    foreach r [list [expr {$mid + $d}] [expr {$mid - $d - 1}]] {
      if {$r >= 0 && $r < [llength $blockage_rows] && [lsearch $order $r] < 0} {
        lappend order $r
      }
    }
  }
  set taken {}
  foreach row $blockage_rows {
    lappend taken [row_taken $row]
  }
  foreach port $ports {
    set bterm [[block] findBTerm $port]
    set net [$bterm getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set buffer $inst
      }
    }
    if {$buffer eq "" || [llength [$net getITerms]] != 1} {
      # A clock input goes straight to its partition pin, with no buffer
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set master [$buffer getMaster]
    set width [$master getWidth]
    set placed 0
    for {set shift 0} {$shift < 40 && !$placed} {incr shift} {
      foreach r $order {
        set row [lindex $blockage_rows $r]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set sites [expr {($width + $site - 1) / $site}]
        set centre [expr {round(double($pin_x - [$box xMin] - $width / 2) / $site)}]
        foreach start [list [expr {$centre + $shift}] [expr {$centre - $shift}]] {
          if {$start < 0 || ($start + $sites) * $site > [$box dx]} {
            continue
          }
          if {[free_at [lindex $taken $r] $start [expr {$start + $sites}]]} {
            $buffer setOrient [$row getOrient]
            $buffer setLocation [expr {[$box xMin] + $start * $site}] [$box yMin]
            $buffer setPlacementStatus FIRM
            $buffer setDoNotTouch 1
            $net setDoNotTouch 1
            lset taken $r [concat [lindex $taken $r] [list [list $start [expr {$start + $sites}]]]]
            set placed 1
            set worst [expr {max($worst, $shift * $site)}]
            break
          }
        }
        if {$placed} {
          break
        }
      }
    }
    if {!$placed} {
      utl::error FLW 782 "No room in the $side strip for the buffer of $port"
    }
    incr moved
  }
}
utl::info FLW 780 [format "PCS input buffers fixed in the edge strips: %d, farthest %.3f um off their pins" \
  $moved [expr {$worst / double([[block] getDbUnitsPerMicron])}]]

# The blockages go once global placement is done. Repair later buffers the rx resets, which
# also feed top logic in the band, next to their input buffers, and the detailed placer could
# not move such a buffer out of a blocked strip past the partition beside it (DPL-0036).
foreach blockage [[block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source $::env(FLOW_DIR)/global_connect.tcl
