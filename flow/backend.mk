# Partition back end: clock tree, routing, fill and GDS from the placed database

BACKEND_DIR := $(RQD_ROOT)/flow/backend
BACKEND_VARIANT ?= base

# Mean insertion delay at SS from a partition's clock pin to its registers and SRAM
# clock pins. The lane's tree reached 191.5 ps unpadded (run 101).
CLOCK_INSERTION_TARGET := 190

# The do- targets run a stage without make's dependency chain, which would otherwise
# rebuild synthesis whenever an RTL file is newer than the netlist.
# $(1) level, $(2) ORFS target and settings
partition_backend = $(call partition_orfs,$(1),$(BACKEND_VARIANT),$(2) \
	SKIP_CTS_REPAIR_TIMING=1 \
	PRE_CTS_TCL=$(BACKEND_DIR)/pre_cts.tcl \
	POST_CTS_TCL=$(BACKEND_DIR)/post_cts.tcl \
	BACKEND_SDC=$(RQD_ROOT)/constraints/$(1).sdc \
	CTS_BUF_LIST=BUFx12_ASAP7_75t_L \
	CLOCK_INSERTION_TARGET=$(CLOCK_INSERTION_TARGET) \
	SKIP_INCREMENTAL_REPAIR=1 \
	PRE_GLOBAL_ROUTE_TCL=$(BACKEND_DIR)/pre_global_route.tcl \
	POST_GLOBAL_ROUTE_TCL=$(BACKEND_DIR)/post_global_route.tcl)

# $(1) level, $(2) corner, $(3) mode, $(4) extra settings
partition_corner_report = $(call partition_orfs,$(1),$(BACKEND_VARIANT),run RUN_SCRIPT=$(BACKEND_DIR)/report_final.tcl \
	RUN_LOG_NAME_STEM=6_3_report_$(2)_$(3) BACKEND_SDC=$(RQD_ROOT)/constraints/$(1).sdc CORNERS=$(2) BACKEND_MODE=$(3) $(4))

# $(1) short name, $(2) level
define backend_targets
# clock tree, then setup and hold repair at both corners
$(1)-cts:
	$$(call partition_backend,$(2),do-cts)

# global route (stops on overflow), detailed route on M1 to M5, filler cells
$(1)-route:
	$$(call partition_backend,$(2),do-route)

# final database and netlist, GDS, then one report session for each corner and mode
$(1)-final: $(PLATFORM_COPY)/fakeregfile_128x64_typical.lib
	$$(call partition_backend,$(2),do-finish)
	$$(call partition_backend,$(2),do-gds)
	$$(call partition_corner_report,$(2),slow,func)
	$$(call partition_corner_report,$(2),typical,func,TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(PLATFORM_COPY)/fakeregfile_128x64_typical.lib')
	$$(call partition_corner_report,$(2),fast,func)
	$$(call partition_corner_report,$(2),slow,shift)
	$$(call partition_corner_report,$(2),fast,shift)

# The stages run one after another in sub-makes: as prerequisites of one target they ran
# side by side under a job server (make -j2 in make signoff), and the final stage read the
# routed database before the router had written it.
$(1)-backend:
	$$(MAKE) --no-print-directory $(1)-cts
	$$(MAKE) --no-print-directory $(1)-route
	$$(MAKE) --no-print-directory $(1)-final

.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-backend
endef

$(eval $(call backend_targets,lane,rqd_lane))
$(eval $(call backend_targets,decider,rqd_decider))
