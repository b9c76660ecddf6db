# A probe, not a check: the slew at every clock pin of the routed top at one corner, split into
# the registers' clock pins and the clock gates' (ICG) clock pins, with every pin above a
# threshold and the net and driver of the worst gate pin. It judges nothing and passes nothing;
# it reads where the tree's leaf nets are long.
# Environment: PROBE_ODB, PROBE_SPEF, PROBE_SDC, PROBE_LIBS, PROBE_SLEW (ps)
foreach name {PROBE_ODB PROBE_SPEF PROBE_SDC PROBE_LIBS PROBE_SLEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 860 "clock_pin_slew.tcl: $name is not set"
  }
}
foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_db $::env(PROBE_ODB)
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
set threshold $::env(PROBE_SLEW)
foreach kind {register gate} {
  set count($kind) 0
  set over($kind) 0
  set worst($kind) 0.0
  set worst_pin($kind) ""
}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match "ICG*" $ref]} {
    set kind gate
  } elseif {[string match "*DFF*" $ref] || [string match "SDF*" $ref] || [string match "DHL*" $ref] || [string match "DLL*" $ref]} {
    set kind register
  } else {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    utl::error FLW 861 "No slew at [get_full_name $pin]"
  }
  incr count($kind)
  if {$slew > $worst($kind)} {
    set worst($kind) $slew
    set worst_pin($kind) [get_full_name $pin]
  }
  if {$slew > $threshold} {
    incr over($kind)
    puts [format "PROBE over %s %.1f ps %s" $kind $slew [get_full_name $pin]]
  }
}
foreach kind {register gate} {
  puts [format "PROBE %s clock pins: %d, %d over %s ps, worst %.1f ps at %s" $kind $count($kind) \
    $over($kind) $threshold $worst($kind) $worst_pin($kind)]
}
if {$worst_pin(gate) ne ""} {
  set net [get_nets -of_objects [get_pins $worst_pin(gate)]]
  set net_name [get_full_name $net]
  puts "PROBE worst gate pin's net: $net_name"
  report_net -digits 1 $net_name
}
