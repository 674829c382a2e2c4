# rqd_lane back end: clock tree, routing, fill and GDS from the placed database

BACKEND_DIR := $(RQD_ROOT)/flow/backend
BACKEND_VARIANT ?= base

# The do- targets run a stage without make's dependency chain, which would otherwise
# rebuild synthesis whenever an RTL file is newer than the netlist.
lane_backend = $(call partition_orfs,rqd_lane,$(BACKEND_VARIANT),$(1) \
	SKIP_CTS_REPAIR_TIMING=1 \
	PRE_CTS_TCL=$(BACKEND_DIR)/pre_cts.tcl \
	POST_CTS_TCL=$(BACKEND_DIR)/post_cts.tcl \
	BACKEND_SDC=$(RQD_ROOT)/constraints/rqd_lane.sdc \
	CTS_BUF_LIST=BUFx12_ASAP7_75t_L \
	POST_GLOBAL_ROUTE_TCL=$(BACKEND_DIR)/post_global_route.tcl)

# clock tree, then setup and hold repair at both corners
lane-cts:
	$(call lane_backend,do-cts)

# global route (stops on overflow), detailed route on M1 to M5, filler cells
lane-route:
	$(call lane_backend,do-route)

# final database and netlist, GDS, then one report session for each corner and mode
lane_corner_report = $(call partition_orfs,rqd_lane,$(BACKEND_VARIANT),run RUN_SCRIPT=$(BACKEND_DIR)/report_final.tcl \
	RUN_LOG_NAME_STEM=6_3_report_$(1)_$(2) BACKEND_SDC=$(RQD_ROOT)/constraints/rqd_lane.sdc CORNERS=$(1) BACKEND_MODE=$(2) $(3))

lane-final: $(PLATFORM_COPY)/fakeregfile_128x64_typical.lib
	$(call lane_backend,do-finish)
	$(call lane_backend,do-gds)
	$(call lane_corner_report,slow,func)
	$(call lane_corner_report,typical,func,TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(PLATFORM_COPY)/fakeregfile_128x64_typical.lib')
	$(call lane_corner_report,fast,func)
	$(call lane_corner_report,slow,shift)
	$(call lane_corner_report,fast,shift)

lane-backend: lane-cts lane-route lane-final

.PHONY: lane-cts lane-route lane-final lane-backend
