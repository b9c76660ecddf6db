# Netlist of the patched database for the patch check, or of a copy with one patch gate swapped
# Environment: PATCH_ODB, PATCH_VERILOG, and PATCH_SWAP=1 for the broken copy
read_db $::env(PATCH_ODB)
set block [ord::get_db_block]

# Broken copy
# The first AND2 or OR2 of the patch that drives a register's D directly becomes the other, so
# the fault is seen at a compared endpoint.
if {[info exists ::env(PATCH_SWAP)] && $::env(PATCH_SWAP)} {
  set swapped ""
  foreach inst [lsort -dictionary -index 0 [lmap i [$block getInsts] {list [$i getName] $i}]] {
    lassign $inst name inst
    if {![string match eco_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(AND2x2|OR2x2)_ASAP7_75t_(\w)$} $master -> kind vt]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set drives_d 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
        set drives_d 1
      }
    }
    if {!$drives_d} {
      continue
    }
    set other [expr {$kind eq "AND2x2" ? "OR2x2" : "AND2x2"}]
    $inst swapMaster [[ord::get_db] findMaster ${other}_ASAP7_75t_$vt]
    set swapped "$name $master -> ${other}_ASAP7_75t_$vt"
    break
  }
  if {$swapped eq ""} {
    utl::error FLW 960 "No AND2 or OR2 of the patch drives a register's D"
  }
  utl::info FLW 961 "Broken patch: $swapped"
}

write_verilog $::env(PATCH_VERILOG)
