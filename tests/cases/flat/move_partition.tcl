# A copy of the top's database with partition 1 moved 6 um east (openroad)
# Environment: SOURCE_ODB, BAD_ODB
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set inst [$block findInst {u_port\[1\].u_partition}]
if {$inst eq "NULL"} {
  puts "move_partition.tcl: no u_port\[1\].u_partition in $::env(SOURCE_ODB)"
  exit 1
}
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus $status
write_db $::env(BAD_ODB)
puts "move_partition.tcl: u_port\[1\].u_partition moved 6 um east in $::env(BAD_ODB)"
