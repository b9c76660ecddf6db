# sqm_port views for the top from the routed partition: one Liberty model a corner, and the
# abstract LEF with the slow one
# Environment: ABSTRACT_ODB, ABSTRACT_SPEF, ABSTRACT_LIBS, ABSTRACT_CORNER, ABSTRACT_DIR
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_spef $::env(ABSTRACT_SPEF)

# The model's constraints set no driving cell. The timing model would otherwise count the
# driver of each clock pin into every arc, which hides hold at the top.
read_sdc $::env(PROJECT_ROOT)/constraints/sqm_port/model.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name sqm_port_$corner -cell_name sqm_port $::env(ABSTRACT_DIR)/sqm_port_$corner.lib

# Every routing layer that the partition uses is blocked whole, pins aside
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/sqm_port.lef
}
