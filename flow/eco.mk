# ECOs on the released routed databases, each into the flow variant eco beside them: the
# ring's configuration write in core reset on the top, and the scan enable on each partition
#
# The released RTL and flow stay as they are and rebuild the released databases. The ring
# fix is a patch of the RTL in eco/, applied to a copy, and each ECO is a script on a copy
# of the released database.

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN := $(ECO_BUILD)/rqd_top_eco.json
ECO_RTL_PATCHES ?= eco/ring_write_reset_rtl.patch
ECO_BENCH_PATCHES ?= eco/ring_write_reset_bench.patch
ECO_RTL_FILES = $(if $(ECO_RTL_PATCHES),$(shell sed -n 's|^+++ b/\(rtl/\S*\).*|$(ECO_SOURCE)/\1|p' $(ECO_RTL_PATCHES)))

# The ECOs' hold margin in ps (the scan enable's hold repair at every level)
ECO_HOLD_MARGIN ?= 5
# Rounds of the ECO's route and check at most (eco_route.tcl)
ECO_ROUTE_ROUNDS ?= 3

# Each ECO starts from the released level's final netlist and DEF, as the released RTL and
# flow build them (eco/LEVEL.sha256).
eco_released_check = cd $(call partition_results,$(1),base) && sha256sum --check --strict $(abspath eco/$(1).sha256)

# Patched copies of the RTL and bench, and the design file that names them. With
# ECO_RTL_PATCHES empty the copy holds the released RTL with the new bench, which must fail.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 eco/design.py designs/rqd_top.json $(ECO_SOURCE) $(ECO_DESIGN)

# synthesis of the patched RTL, the netlist that sign-off proves the patched top against
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_VERILOG = $(abspath $(filter-out %/rqd_clock_gate.sv $(patsubst $(ECO_SOURCE)/%,%,$(ECO_RTL_FILES)),$(wildcard rtl/*.sv)) \
	$(ECO_RTL_FILES) flow/synth/rqd_clock_gate.v $(wildcard macros/*.sv))
eco-synth: TOP_VIEWS = $(TOP_FINAL_VIEWS)
eco-synth: eco-source
	$(TOP_ORFS) WORK_HOME=$(abspath $(ECO_SYNTH)) VERILOG_FILES='$(ECO_VERILOG)' synth

# The partitions' GDS come from their own ECO (below).
TOP_ECO_PARTITION_GDS = $(foreach name,$(TOP_PARTITIONS),$(abspath $(call partition_results,$(name),eco))/6_final.gds)

# The ECO starts from a copy of the released final database and its extracted parasitics:
# the ring write's edit, the scan enable's hold repair, the route of the changed nets alone
# in two scratch sessions, and their wires written back; the final report, GDS and corner
# reports follow as after the flow's own ECO rounds.
ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
eco-top: TOP_VIEWS = $(TOP_FINAL_VIEWS)
eco-top:
	$(call eco_released_check,rqd_top)
	rm -rf $(TOP_ECO_RESULTS) $(TOP_BUILD)/logs/asap7/rqd_top/eco $(TOP_BUILD)/reports/asap7/rqd_top/eco
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(RQD_ROOT)/flow/rqd_top/eco_ring_write.tcl RUN_LOG_NAME_STEM=6_0_eco_ring_write
	$(ECO_ORFS) run RUN_SCRIPT=$(RQD_ROOT)/flow/rqd_top/eco_scan_enable_top.tcl RUN_LOG_NAME_STEM=6_0_eco_scan_enable \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	rm -f $(TOP_ECO_RESULTS)/6_0_eco_extra.txt
	for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(RQD_ROOT)/flow/rqd_top/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$round \
	    ECO_ROUTE_STEP=route ECO_ROUTE_ROUND=$$round || exit 1; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(RQD_ROOT)/flow/rqd_top/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_check_$$round \
	    ECO_ROUTE_STEP=check ECO_ROUTE_ROUND=$$round || exit 1; \
	  if [ "$$(cat $(TOP_ECO_RESULTS)/6_0_eco_check.txt)" = 0 ]; then break; fi; \
	  if [ $$round = $(ECO_ROUTE_ROUNDS) ]; then echo "eco route: markers on routed nets after $$round rounds"; exit 1; fi; \
	done
	$(ECO_ORFS) run RUN_SCRIPT=$(RQD_ROOT)/flow/rqd_top/eco_merge.tcl RUN_LOG_NAME_STEM=6_0_eco_merge
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds PARTITION_GDS='$(TOP_ECO_PARTITION_GDS)'
	$(call top_corner_report,slow,func) FLOW_VARIANT=eco
	$(call top_corner_report,fast,func) FLOW_VARIANT=eco
	$(call top_corner_report,slow,shift) FLOW_VARIANT=eco
	$(call top_corner_report,fast,shift) FLOW_VARIANT=eco

eco: eco-synth eco-top

.PHONY: eco eco-source eco-synth eco-top

# Scan enable ECO on each routed partition (flow/backend/eco_scan_enable.tcl), into the
# variant eco beside the released database: a port buffer on scan_en and hold repair of its
# paths in shift.

# $(1) short name, $(2) level
define eco_partition_targets
eco-$(1): BACKEND_VARIANT = eco
eco-$(1): $(PLATFORM_COPY)/fakeregfile_128x64_typical.lib
	$$(call eco_released_check,$(2))
	rm -rf $(call partition_results,$(2),eco) $(BUILD)/$(2)/logs/asap7/$(2)/eco $(BUILD)/$(2)/reports/asap7/$(2)/eco
	mkdir -p $(call partition_results,$(2),eco)
	cp $(addprefix $(call partition_results,$(2),base)/,6_final.odb 6_final.spef 6_1_fill.sdc) $(call partition_results,$(2),eco)/
	$$(call partition_backend,$(2),run RUN_SCRIPT=$$(BACKEND_DIR)/eco_scan_enable.tcl RUN_LOG_NAME_STEM=6_0_eco_scan_enable \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))
	$$(call partition_backend,$(2),do-6_report)
	$$(call partition_backend,$(2),do-gds)
	$$(call partition_corner_report,$(2),slow,func)
	$$(call partition_corner_report,$(2),typical,func,TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(PLATFORM_COPY)/fakeregfile_128x64_typical.lib')
	$$(call partition_corner_report,$(2),fast,func)
	$$(call partition_corner_report,$(2),slow,shift)
	$$(call partition_corner_report,$(2),fast,shift)

.PHONY: eco-$(1)
endef

$(eval $(call eco_partition_targets,lane,rqd_lane))
$(eval $(call eco_partition_targets,decider,rqd_decider))
