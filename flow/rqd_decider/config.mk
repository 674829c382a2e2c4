# rqd_decider partition

export DESIGN_NAME = rqd_decider
export DESIGN_NICKNAME = rqd_decider
export VERILOG_FILES = $(RQD_ROOT)/rtl/rqd_pkg.sv $(sort $(wildcard $(RQD_ROOT)/rtl/rqd_decider*.sv))
export SDC_FILE = $(RQD_ROOT)/constraints/rqd_decider.sdc

include $(RQD_ROOT)/flow/common/common.mk

# floorplan
# 394 rows tall: 2,908 um2 of cells at RTL freeze take about 59.8% of the 4,862 um2 core,
# which leaves room on both sides of 60% for the few um2 that repair moves from run to run
export DIE_AREA = 0 0 47.52 106.38
export CORE_AREA = 0.432 1.08 47.088 105.30

# placement
export PLACE_DENSITY = 0.60
