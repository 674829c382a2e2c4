# rqd_decider partition

export DESIGN_NAME = rqd_decider
export DESIGN_NICKNAME = rqd_decider
export VERILOG_FILES = $(RQD_ROOT)/rtl/rqd_pkg.sv $(sort $(wildcard $(RQD_ROOT)/rtl/rqd_decider*.sv))
export SDC_FILE = $(RQD_ROOT)/constraints/rqd_decider.sdc

include $(RQD_ROOT)/flow/common/common.mk

# floorplan
export DIE_AREA = 0 0 47.52 106.92
export CORE_AREA = 0.432 1.08 47.088 105.84

# placement
export PLACE_DENSITY = 0.60
