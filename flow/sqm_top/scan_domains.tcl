# Top flops by scan chain: scan_in/scan_out[18:16] for core_clk, [19] for pclk
# Both clocks pass a scan mux at the root. The reset synchronizers have no scan twin.
set scan_flops [dict create core {} pclk {} none {}]
foreach {inst sources} [flop_clock_sources] {
  if {[lindex $sources 0] eq "mux" && "core_clk" in $sources && "scan_clk" in $sources} {
    dict lappend scan_flops core $inst
  } elseif {[lindex $sources 0] eq "mux" && "pclk" in $sources && "scan_clk" in $sources} {
    dict lappend scan_flops pclk $inst
  } else {
    dict lappend scan_flops none $inst
  }
}
