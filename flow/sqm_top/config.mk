# sqm_top: ORFS settings by stage
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR := $(PROJECT_ROOT)/flow
export PORT_VIEWS := $(PROJECT_ROOT)/build/sqm_port/views

export PLATFORM = asap7
export DESIGN_NAME = sqm_top
export DESIGN_NICKNAME = sqm_top

# Macros: the partition's views from its placed database, the kit's FIFO and bitmap RAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PORT_VIEWS)/sqm_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PORT_VIEWS)/sqm_port_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The partition comes from its Liberty view, so its own module is left out: a black box
# from the RTL would carry parameters that the view lacks.
export VERILOG_FILES = $(filter-out %/sqm_port.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/sqm_top/fast.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =

# Floorplan: die from the partition's outline, partitions and RAMs by column, pins
# ORFS wants a first outline; the footprint script replaces it with the planned one
export CORE_UTILIZATION = 20
export FOOTPRINT_TCL = $(FLOW_DIR)/sqm_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sqm_top/macros.tcl
export PDN_TCL = $(FLOW_DIR)/sqm_top/pdn.tcl
# Rows stop this far from every macro. The tapcell step can leave a row one site or one row
# closer than its halo, so the halo is a row more than the 1.08 um keep-out of the plan. Two
# halos must not overlap (the band's 2.7 um gaps), or tapcell leaves rows under a partition.
export MACRO_ROWS_HALO_X = 1.35
export MACRO_ROWS_HALO_Y = 1.35
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/sqm_top/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export SKIP_REPORT_METRICS = 1
