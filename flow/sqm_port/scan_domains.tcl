# Partition flops by scan chain: 0 for the muxed rx clock, 1 for core_clk
# The rate mux's own flops run on the raw PCS clocks, which scan_clk never reaches, so they
# stay plain. So do the reset synchronizers, which have no scan twin.
set scan_flops [dict create rx {} core {} none {}]
foreach {inst sources} [flop_clock_sources] {
  if {$sources eq {direct core_clk}} {
    dict lappend scan_flops core $inst
  } elseif {[lindex $sources 0] eq "mux" && "rx_fast_clk" in $sources && "scan_clk" in $sources} {
    dict lappend scan_flops rx $inst
  } else {
    dict lappend scan_flops none $inst
  }
}
set scan_chains {rx {scan_in[0] scan_out[0]} core {scan_in[1] scan_out[1]}}
