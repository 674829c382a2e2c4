# Sensa-RQD top level on ASAP7

export DESIGN_NAME = rqd_top
export DESIGN_NICKNAME = rqd_top
export PLATFORM = asap7

RQD_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_SCRIPTS := $(RQD_ROOT)/flow/rqd_top

# Partition views: estimates until the partitions are placed, then their own abstracts.
export PARTITION_VIEWS ?= $(RQD_ROOT)/build/rqd_top/views/estimate
PARTITION_LEFS = $(PARTITION_VIEWS)/rqd_lane/rqd_lane.lef $(PARTITION_VIEWS)/rqd_decider/rqd_decider.lef

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/rqd_clock_gate.sv,$(wildcard $(RQD_ROOT)/rtl/*.sv)) \
                       $(RQD_ROOT)/flow/synth/rqd_clock_gate.v \
                       $(wildcard $(RQD_ROOT)/macros/*.sv)
export SDC_FILE = $(RQD_ROOT)/constraints/rqd_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 970
# ABC maps adders itself. The kit's half-adder map gave ripple chains 337 ps too slow
# in the replay counters.
export ADDER_MAP_FILE =
export CORNER = WC
# LVT comes first, so flops and buffers are LVT. Repair may swap critical cells to SLVT,
# whose share is held to 28% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PARTITION_LEFS)
# The partitions are black boxes in synthesis. Their Liberty views stay out of Yosys, whose
# cells from Liberty would lack the decider's CANDIDATES parameter.
export SYNTH_BLACKBOXES = rqd_lane rqd_decider
export SYNTH_CANONICALIZE_TCL = $(TOP_SCRIPTS)/synth_canonicalize.tcl

# Timing repair sees the slow and the fast corner together.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/rqd_lane/rqd_lane_slow.lib $(PARTITION_VIEWS)/rqd_decider/rqd_decider_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/rqd_lane/rqd_lane_fast.lib $(PARTITION_VIEWS)/rqd_decider/rqd_decider_fast.lib

# floorplan
# Two lanes, the decider and two channels of 11.556 um side by side, on the row grid
export DIE_AREA = 0 0 245.16 245.16
export CORE_AREA = 0 0 245.16 245.16
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL = $(TOP_SCRIPTS)/post_resize.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_SCRIPTS)/post_place_repair.tcl
export SETUP_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(TOP_SCRIPTS)/htree.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export TOP_SDC = $(RQD_ROOT)/constraints/rqd_top.sdc
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/pre_final_report.tcl

# GDS: the partitions' own GDS are merged in. The SRAM inside a lane has no layout.
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*
