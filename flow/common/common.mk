# ORFS settings common to both partitions

export PLATFORM = asap7
export COMMON_DIR = $(RQD_ROOT)/flow/common
export PLATFORM_COPY ?= $(RQD_ROOT)/build/platform

# synthesis
# The slow corner maps the logic. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 969.697

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100

# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
