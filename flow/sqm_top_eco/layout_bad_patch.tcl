# A bad patch for eco11-place-bad: the netlist patch with one of release 1.0's flops of tas_engine 1
# shifted by two sites, which the placement stage must refuse as a moved cell
# Environment: BAD_SOURCE, BAD_ODB
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_tas\\\[1\\\]*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * [[[$inst getMaster] getSite] getWidth]}] $y
    puts "BAD moved [$inst getName] by two sites"
    break
  }
}
write_db $::env(BAD_ODB)
