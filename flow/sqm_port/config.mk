# sqm_port partition: ORFS settings by stage
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = sqm_port
export DESIGN_NICKNAME = sqm_port

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/sqm_port/flow.sdc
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

# Both corners from placement on, so that repair sees hold at FF as well as setup at SS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Clock tree
# The constraints are read again once the tree is built, because port budgets count from
# the mean clock arrival. The flow's own SDC leaves scan_en free so that the shift paths get
# hold repair.
export FLOW_SDC = $(PROJECT_ROOT)/constraints/sqm_port/flow.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/clock_wires.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 5

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
