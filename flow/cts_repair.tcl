# Timing repair after the tree
# Port budgets count from the mean clock arrival, so the constraints are read again now that
# the tree exists, and repair starts from them.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Hold repair
# Every scan hop needs a little hold delay at FF. The kit's delay cells give it in one cell,
# where the platform's list bars them with every xp cell, and the stock buffer budget of 20%
# of the instances runs out before the chains are done.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/global_connect.tcl
