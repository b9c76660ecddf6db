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
