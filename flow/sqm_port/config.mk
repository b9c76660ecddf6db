# sqm_port partition: ORFS settings by stage
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = sqm_port
export DESIGN_NICKNAME = sqm_port

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/sqm_port/fast.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HIERARCHICAL = 0

# The kit's half-adder map gives ripple carries (a 32-bit counter missed rx_fast by 23 ps
# before placement), so adders go to the flow's parallel-prefix map instead
export ADDER_MAP_FILE =

# Floorplan, scan flops and pins
# ORFS wants a first outline; the footprint script replaces it with the planned one
export CORE_UTILIZATION = 58
export FOOTPRINT_TCL = $(FLOW_DIR)/sqm_port/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/sqm_port/pdn.tcl
export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2

# Placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/sqm_port/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export SKIP_REPORT_METRICS = 1
