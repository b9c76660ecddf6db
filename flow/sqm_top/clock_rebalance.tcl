# core_clk heads balanced again on extracted parasitics, sourced by eco_route.tcl in the first pass
#
# The tree step balances the column heads of clock_trunk.tcl on placement estimates that give
# every clock wire M5's resistance, while the trunk routes on M6. On run M5's routed top the
# western heads then came last: column 1's flops at 547.7 ps mean against 512.6 ps for column 3's
# gate head, and the latest sink at 577.4 ps (runs/core_clk_tree.rst). Here each head whose mean
# slow arrival lies more than half a delay cell above the earliest head's loses delay cells from
# the head's end of its chain, one for each step that the chain's own cells measure. Every load of
# a removed cell's output (the head, and any partition tap on that net) moves to the net before it.
# The nets that now reach the heads are returned for routing again.
# Needs: block, timing loaded with parasitics (SS is the slow corner). Returns the nets touched.
proc clock_rebalance {block} {
  set heads {}
  foreach net [$block getNets] {
    if {[regexp {^core_clk_column_\d+_(flops|gates)$} [$net getName]]} {
      lappend heads $net
    }
  }
  if {![llength $heads]} {
    utl::error FLW 847 "Clock rebalance: no core_clk column head"
  }
  set means [dict create]
  set chains [dict create]
  foreach net $heads {
    dict set means [$net getName] [clock_rebalance_mean $net]
    # The chain from the trunk: cell names in order, the cell nearest the trunk first
    set head [[$net getFirstOutput] getInst]
    set chain {}
    set input [[$head findITerm A] getNet]
    while {[string match *_delay_net_* [$input getName]]} {
      set cell [[$input getFirstOutput] getInst]
      set chain [linsert $chain 0 $cell]
      set input [[$cell findITerm A] getNet]
    }
    dict set chains [$net getName] $chain
  }
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  # The step a delay cell adds: its own delay on the slow corner, the median over all chains
  set steps {}
  dict for {name chain} $chains {
    foreach cell $chain {
      set in [get_property [get_pins "[$cell getName]/A"] arrival_max_rise]
      set out [get_property [get_pins "[$cell getName]/Y"] arrival_max_rise]
      lappend steps [expr {$out - $in}]
    }
  }
  if {![llength $steps]} {
    utl::error FLW 848 "Clock rebalance: no delay cell in front of any head"
  }
  set steps [lsort -real $steps]
  set step [lindex $steps [expr {[llength $steps] / 2}]]
  set touched {}
  foreach net $heads {
    set name [$net getName]
    set chain [dict get $chains $name]
    set count [expr {min([llength $chain], int(round(([dict get $means $name] - $earliest) / $step)))}]
    utl::info FLW 849 [format "Clock rebalance: %s mean %.1f ps, earliest head %.1f ps, %d of %d delay cells off (step %.1f ps)" \
      $name [dict get $means $name] $earliest $count [llength $chain] $step]
    for {set i 0} {$i < $count} {incr i} {
      set cell [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set input [[$cell findITerm A] getNet]
      set output [[$cell findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      # A chain loses its cells from the head's end, so the output net of this cell can be the
      # input net that the cell after it returned: it leaves the list before it is destroyed,
      # since any later write to a destroyed net corrupts the database's free list
      set touched [lsearch -all -inline -not -exact $touched $output]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      if {$input ni $touched} {
        lappend touched $input
      }
    }
  }
  return $touched
}

# Mean slow arrival of a head's flops, gated flops behind their gates
proc clock_rebalance_mean {net} {
  set queue [list $net]
  set sum 0.0
  set count 0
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
          set time [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
          if {[string is double -strict $time]} {
            set sum [expr {$sum + $time}]
            incr count
          }
        }
        continue
      }
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  if {!$count} {
    utl::error FLW 850 "Clock rebalance: no timed flop below [$net getName]"
  }
  return [expr {$sum / $count}]
}
