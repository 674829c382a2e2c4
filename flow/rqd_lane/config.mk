# rqd_lane partition

export DESIGN_NAME = rqd_lane
export DESIGN_NICKNAME = rqd_lane
export VERILOG_FILES = $(RQD_ROOT)/rtl/rqd_pkg.sv $(sort $(wildcard $(RQD_ROOT)/rtl/rqd_lane*.sv)) \
  $(RQD_ROOT)/rtl/rqd_sram_1r1w_128x64.sv
export SDC_FILE = $(RQD_ROOT)/constraints/rqd_lane.sdc

include $(RQD_ROOT)/flow/common/common.mk

# SRAM: the platform's LEF, and per-corner copies of its only (typical) Liberty view
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_COPY)/fakeregfile_128x64_slow.lib
export SLOW_MACRO_LIBS = $(PLATFORM_COPY)/fakeregfile_128x64_slow.lib
export FAST_MACRO_LIBS = $(PLATFORM_COPY)/fakeregfile_128x64_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# 202 steps of 0.432 um wide: about 54% of the core is taken by cells, taps and SRAMs at
# RTL freeze (5,314 um2 in a 9,891 um2 core), within the die-area goal of 10,200 um2
export DIE_AREA = 0 0 87.264 116.64
export CORE_AREA = 0.432 1.08 86.832 115.56
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
export PLACE_DENSITY = 0.60
