# New scan flops into the top's chains, sourced by layout_place.tcl
#
# Each new flop goes into the link of its domain's chains (scan_in[16..18] for core_clk, [19] for
# pclk) where it adds the least wire: from the cell that drives the link's net, through the new
# flop, to the link's load. The load's SI pin then takes the new flop's QN, and the new flop's SI
# the link's net, so any hold cell on the link stays in front of the new flop. Only loads on the
# rising edge or the chain's scan-out gate take a new flop, so that falling-edge flops still lead
# their chain, and no synchronizer's first stage ends a chain. SE joins the enable net of the
# link's load, or of the flop before it.

# Next chain element on a net: a scan flop's SI, the scan-out gate, or through buffers to either.
# A flop's QN can also drive functional buffers, so a buffer counts only if the chain goes on
# behind it.
proc scan_next {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
      return [list flop $iterm $net]
    }
    if {[string match AND2* [[$inst getMaster] getName]] && $pin eq "A" && [string match scan_out* [$inst getName]]} {
      return [list end $iterm $net]
    }
  }
  if {$depth >= 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Links of one chain: the load iterm, the cell that drives its net, the chain's bit, and the SE
# net of the link's load or of the flop before it
proc scan_links {bit} {
  set block [eco_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set links {}
  set flops 0
  set enable ""
  while {1} {
    set next [scan_next $net 0]
    if {$next eq ""} {
      utl::error FLW 930 "Chain scan_in\[$bit\] stops at net [$net getName] after $flops flops"
    }
    lassign $next kind iterm load_net
    set inst [$iterm getInst]
    set driver [$load_net getFirstOutput]
    if {$kind eq "flop"} {
      set enable [[$inst findITerm SE] getNet]
    }
    if {$driver ne "NULL" && $enable ne "" && ($kind eq "end" || [string match SDFH* [[$inst getMaster] getName]])} {
      lappend links [scan_link $iterm [$driver getInst] $bit $enable]
    }
    if {$kind eq "end"} {
      break
    }
    incr flops
    if {$flops > 100000} {
      utl::error FLW 936 "Chain scan_in\[$bit\] loops"
    }
    set net [[$inst findITerm QN] getNet]
  }
  return [list $links $flops]
}

# A link with the places of its ends and their distance, kept for the searches
proc scan_link {load source bit enable} {
  lassign [eco_center $source] sx sy
  lassign [eco_center [$load getInst]] lx ly
  return [list $load $source $bit $enable $sx $sy $lx $ly [expr {abs($sx - $lx) + abs($sy - $ly)}]]
}

proc scan_insert {flops} {
  set block [eco_block]
  set links [dict create core {} pclk {}]
  set lengths [dict create]
  foreach {domain bits} {core {16 17 18} pclk {19}} {
    foreach bit $bits {
      lassign [scan_links $bit] found count
      dict set lengths $bit $count
      dict set links $domain [concat [dict get $links $domain] $found]
    }
  }
  set added [dict create 16 0 17 0 18 0 19 0]
  set total_wire 0.0
  foreach inst $flops {
    set domain [eco_clock_domain $inst]
    set best ""
    set best_cost 1e12
    set index 0
    set synchronizer [string match *.meta* [$inst getName]]
    lassign [eco_center $inst] x y
    foreach link [dict get $links $domain] {
      lassign $link load source bit enable sx sy lx ly length
      if {$synchronizer && [string match scan_out* [[$load getInst] getName]]} {
        incr index
        continue
      }
      set cost [expr {abs($sx - $x) + abs($sy - $y) + abs($x - $lx) + abs($y - $ly) - $length}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    if {$best eq ""} {
      utl::error FLW 931 "No $domain chain link for [$inst getName]"
    }
    set link [lindex [dict get $links $domain] $best]
    lassign $link load source bit enable
    set link_net [$load getNet]
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
      set out [odb::dbNet_create $block "[string map {[ _ ] _ \\ {} . _ $ _} [$inst getName]]_scan"]
      [$inst findITerm QN] connect $out
    }
    foreach pin {SI SE} {
      [$inst findITerm $pin] disconnect
    }
    [$inst findITerm SI] connect $link_net
    [$inst findITerm SE] connect $enable
    $load disconnect
    $load connect $out
    # The link splits in two: into the new flop, and from it to the old load
    set list [dict get $links $domain]
    set list [lreplace $list $best $best [scan_link [$inst findITerm SI] $source $bit $enable] \
      [scan_link $load $inst $bit $enable]]
    dict set links $domain $list
    dict incr added $bit
    set total_wire [expr {$total_wire + $best_cost}]
    utl::info FLW 933 [format "Scan: %s into scan_in\[%s\] ahead of %s, %.1f um more wire" [$inst getName] $bit \
      [[$load getInst] getName] $best_cost]
  }
  set result {}
  foreach bit {16 17 18 19} {
    set before [dict get $lengths $bit]
    lappend result [format "scan_in\[%s\] %d %d" $bit $before [expr {$before + [dict get $added $bit]}]]
    utl::info FLW 934 [format "Scan chain scan_in\[%s\]: %d flops, %d new" $bit $before [dict get $added $bit]]
  }
  utl::info FLW 935 [format "Scan: %d new flops stitched, %.0f um more wire in all" [llength $flops] $total_wire]
  return $result
}
