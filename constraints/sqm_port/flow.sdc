# sqm_port, flow constraints: FAST mode with scan_en free (times in ps, loads in fF)
source $::env(PROJECT_ROOT)/constraints/sqm_port/fast.sdc

# Scan enable
# Left free so that every scan-in pin is timed from its chain neighbour and gets hold repair.
# The sign-off modes hold it by case analysis, so it needs no input delay of its own.
unset_case_analysis [get_ports scan_en]

# FIFO writes
# With both corners in one session, the forwarded clock's latency mixes them, which shows
# hold misses at FF that a session with one corner does not. The flow times the FIFO
# writes against rx_fast at the pin that drives fifo_wclk instead, with the same budget.
set wclk_driver [get_pins -of_objects [get_nets fifo_wclk] -filter "direction == output"]
unset_output_delay -clock rx_fast_wr $fifo_outputs
set_output_delay -clock rx_fast -reference_pin $wclk_driver -max $fifo_setup $fifo_outputs
set_output_delay -clock rx_fast -reference_pin $wclk_driver -min [expr {-$fifo_hold}] $fifo_outputs
