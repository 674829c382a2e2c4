# rqd_decider partition

export DESIGN_NAME = rqd_decider
export DESIGN_NICKNAME = rqd_decider
export VERILOG_FILES = $(RQD_ROOT)/rtl/rqd_pkg.sv $(sort $(wildcard $(RQD_ROOT)/rtl/rqd_decider*.sv))
export SDC_FILE = $(RQD_ROOT)/constraints/rqd_decider.sdc

include $(RQD_ROOT)/flow/common/common.mk

# floorplan
export DIE_AREA = 0 0 60.048 114.48
export CORE_AREA = 0.432 1.08 59.616 113.4

# placement
export PLACE_DENSITY = 0.60
