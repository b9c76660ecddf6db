# A partition that breaks its floorplan plan: a PCS pin on the south edge, a FIFO write pin on
# the north edge and a scan chain cut after its first flop. The floorplan check must fail on each.
# Environment: BAD_SOURCE (a placed sqm_port database), BAD_ODB (the database to write)
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $unit}]
set height [expr {double([$die yMax]) / $unit}]

place_pin -pin_name {rx_data[5]} -layer M5 -location [list [expr {0.60 * $width}] 0.0] \
  -pin_size {0.024 0.084} -force_to_die_boundary
place_pin -pin_name {fifo_wdata[7]} -layer M5 -location [list [expr {0.30 * $width}] $height] \
  -pin_size {0.024 0.084} -force_to_die_boundary

# Cut chain 0 after its first flop
set first ""
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
if {$first eq ""} {
  foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal]} {
      foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          set first [$load getInst]
        }
      }
    }
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(BAD_ODB)
