# sqm_port scan chains, stitched by location after a first placement
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/sqm_port/scan_domains.tcl

# First placement
# ORFS skips this step when every pin is placed; the chains need cell locations.
global_placement -density $::env(PLACE_DENSITY)

# Chains
foreach {domain ports} $scan_chains {
  lassign $ports scan_in scan_out
  set order [scan_order [dict get $scan_flops $domain] 2.7]
  scan_stitch $scan_in $scan_out $order
  utl::info FLW 720 "Scan chain $scan_in -> $scan_out: [llength $order] flops, last [[lindex $order end] getName]"
}
