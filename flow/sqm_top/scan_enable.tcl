# Scan enable
# Placement reads scan_en as held low, so it reaches its 18,000 loads unbuffered, which stops
# the global router (GRT-0229). The flow's constraints leave it free from the clock tree on,
# and it is buffered here, ahead of the first global route.
estimate_parasitics -placement
repair_design_helper
detailed_placement
source $::env(FLOW_DIR)/global_connect.tcl
