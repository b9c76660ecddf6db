# sqm_port views for the top from the placed partition: one Liberty model a corner, and the
# abstract LEF with the slow one
# Environment: ABSTRACT_ODB, ABSTRACT_LIBS, ABSTRACT_CORNER, ABSTRACT_DIR
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(PROJECT_ROOT)/constraints/sqm_port/model.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A trial clock tree, in this session only: without one, each clock pin of the view would
# carry the delay of one net to every flop
clock_tree_synthesis -sink_clustering_enable -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name sqm_port_$corner -cell_name sqm_port $::env(ABSTRACT_DIR)/sqm_port_$corner.lib

# Every routing layer that the partition uses is blocked whole, pins aside
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/sqm_port.lef
}
