# sqm_top scan chains, stitched by location after a first placement
# The partitions' chains pass straight through to scan_in/scan_out[15:0] in the netlist.
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/sqm_top/scan_domains.tcl

# First placement
# ORFS skips this step when every pin is placed; the chains need cell locations.
global_placement -density $::env(PLACE_DENSITY)

# Three core_clk chains of equal length, cut from one path through the core flops
set core [snake_order [dict get $scan_flops core] 5.4]
set length [expr {int(ceil([llength $core] / 3.0))}]
for {set chain 0} {$chain < 3} {incr chain} {
  set part [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set order [scan_order $part 5.4]
  set bit [expr {16 + $chain}]
  scan_stitch "scan_in\[$bit\]" "scan_out\[$bit\]" $order
  utl::info FLW 750 "Scan chain scan_in\[$bit\] -> scan_out\[$bit\]: [llength $order] flops"
}

set order [scan_order [dict get $scan_flops pclk] 5.4]
scan_stitch {scan_in[19]} {scan_out[19]} $order
utl::info FLW 751 "Scan chain scan_in\[19\] -> scan_out\[19\]: [llength $order] flops"

# Scan-out gates
# In the functional modes every scan_out port is held low by scan_mode, so that no chain end
# is timed to a port at the functional clocks.
foreach port [ports_matching scan_out*] {
  scan_out_gate $port scan_mode
}
utl::info FLW 752 "Scan-out gates: [llength [ports_matching scan_out*]]"
