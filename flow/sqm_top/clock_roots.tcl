source $::env(FLOW_DIR)/lib.tcl

# Clock roots
# The root scan muxes map to x1 logic cells, which took 84 ps at the slow corner on the first
# clock-tree run. They are swapped for the x2 cell of the same function ahead of the tree.
foreach net {core_clk_int pclk_int} {
  set root [[[ord::get_db_block] findNet $net] getFirstOutput]
  set inst [$root getInst]
  regsub {x[0-9p]+_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {x2_ASAP7_75t_L} strong
  set master [[ord::get_db] findMaster $strong]
  if {$master eq "NULL"} {
    utl::error FLW 760 "No $strong for the root of $net"
  }
  $inst swapMaster $master
  utl::info FLW 761 "Clock root of $net: [$inst getName] is $strong"
}

source $::env(FLOW_DIR)/clock_wires.tcl

# RAM clock pins off the tree builder's macro tree
# The tree builder puts RAMs and partitions on one macro tree, balanced to the partitions'
# internal insertion, which clocks a RAM well before the flops around it. The RAMs' core_clk
# pins are taken off the tree here and hung on the nearest leaf of the register tree once it
# is built (sqm_top/cts_post.tcl).
global sram_clock_pins
set sram_clock_pins {}
foreach inst [concat [insts_of_master fakeregfile_128x64] [insts_of_master fakeram_256x64]] {
  set pin [expr {[string match fakeram* [[$inst getMaster] getName]] ? "clk" : "rclk"}]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 762 "[$inst getName]/$pin has no net"
  }
  lappend sram_clock_pins [list [$inst getName] $pin [$net getName]]
  $iterm disconnect
}
utl::info FLW 763 "RAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Partition clock pins off the tree as well
# On the macro tree the tree builder balanced each partition's internal insertion with delay
# buffers, and then delayed the whole register tree to match: core_clk reached 600 ps at SS
# (scratch run). Each partition's core_clk pin is taken off here and tapped from the register
# tree after it is built, at the depth that its internal insertion calls for (cts_post.tcl).
global partition_clock_pins
set partition_clock_pins {}
foreach inst [insts_of_master sqm_port] {
  set iterm [$inst findITerm core_clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 767 "[$inst getName]/core_clk has no net"
  }
  lappend partition_clock_pins [list [$inst getName] core_clk [$net getName]]
  $iterm disconnect
}
utl::info FLW 768 "Partition clock pins taken off the tree: [llength $partition_clock_pins]"
