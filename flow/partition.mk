# Partitions rqd_lane and rqd_decider: ORFS from RTL through placement

FLOW_HOME ?= /opt/orfs/flow
export RQD_ROOT := $(CURDIR)

# Runs repeat exactly only at a fixed thread count.
PARTITION_CORES := 4

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 is added because it has no scan twin. Synthesis maps to LVT and RVT only:
# with SLVT, ABC took it for 40% of the lane's cells. Repair may still use SLVT where
# a path needs it.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
PARTITION_DONT_USE_SYNTH := $(PARTITION_DONT_USE) *_ASAP7_75t_SL

# $(1) level, $(2) flow variant, $(3) ORFS targets and settings, $(4) cells not to use.
# ORFS writes a step's .sdc beside its database without a rule for it, so its steps run
# one at a time (-j1) even under a parallel make, which raced on 2_1_floorplan.sdc.
partition_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(RQD_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(RQD_ROOT)/$(BUILD)/$(1) FLOW_VARIANT=$(2) \
	NUM_CORES=$(PARTITION_CORES) DONT_USE_CELLS='$(if $(4),$(4),$(PARTITION_DONT_USE))' $(3)

# result folder of a level and variant
partition_results = $(BUILD)/$(1)/results/asap7/$(1)/$(2)

# ORFS follows the RTL and the SDC but not our settings and hooks, so results older
# than them are removed first. $(1) level, $(2) flow variant
partition_stale = \
	synth=$(call partition_results,$(1),$(2))/1_2_yosys.v; \
	if [ -e $$synth ] && [ -n "$$(find flow/$(1)/config.mk flow/common/common.mk -newer $$synth)" ]; then \
		$(call partition_orfs,$(1),$(2),clean_synth clean_floorplan clean_place); fi; \
	floorplan=$(call partition_results,$(1),$(2))/2_1_floorplan.odb; \
	if [ -e $$floorplan ] && [ -n "$$(find flow/$(1) flow/common constraints/$(1).sdc -newer $$floorplan ! -name '*_place.tcl')" ]; then \
		$(call partition_orfs,$(1),$(2),clean_floorplan clean_place); fi

# SRAM Liberty, one run-time copy per corner under its own library name, so that
# both corners can hold it in one session
export PLATFORM_COPY := $(RQD_ROOT)/$(BUILD)/platform
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

$(PLATFORM_COPY)/fakeregfile_128x64_%.lib: $(SRAM_LIB)
	mkdir -p $(@D)
	sed 's/^library *( *fakeregfile_128x64 *)/library(fakeregfile_128x64_$*)/' $< > $@

partition-platform: $(PLATFORM_COPY)/fakeregfile_128x64_slow.lib $(PLATFORM_COPY)/fakeregfile_128x64_fast.lib

# $(1) short name, $(2) level
define partition_targets
$(1)-synth: partition-platform
	$$(call partition_stale,$(2),base)
	$$(call partition_orfs,$(2),base,synth,$(PARTITION_DONT_USE_SYNTH))

$(1)-floorplan: $(1)-synth
	$$(call partition_orfs,$(2),base,floorplan)

# Placed database and its reports. The early sign-off run reads placed.odb.
$(1)-place: $(1)-synth
	$$(call partition_orfs,$(2),base,place)
	cp $$(call partition_results,$(2),base)/3_place.odb $(BUILD)/$(2)/placed.odb
	$$(call partition_orfs,$(2),base,run RUN_SCRIPT=$(RQD_ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_7_report)

# CI: a clean build through global placement, then the floorplan and constraint checks. The
# constraints are checked in both sign-off modes. The flow's own mode leaves the scan
# enable's paths out, so the SE pins are unconstrained there by design.
ci-$(1)-place: ci-$(1)-check-func ci-$(1)-check-shift

ci-$(1)-gp: partition-platform
	rm -rf $(BUILD)/$(2)/*/asap7/$(2)/ci
	$$(call partition_orfs,$(2),ci,synth,$(PARTITION_DONT_USE_SYNTH))
	$$(call partition_orfs,$(2),ci,3_3_place_gp)

# Each mode reads the placed database in a session of its own and writes only its log,
# so the two can run side by side.
ci-$(1)-check-func: CHECK_MODE := func
ci-$(1)-check-shift: CHECK_MODE := shift
ci-$(1)-check-func ci-$(1)-check-shift: ci-$(1)-gp
	SIGNOFF_MODE=$$(CHECK_MODE) $$(call partition_orfs,$(2),ci,run RUN_SCRIPT=$(RQD_ROOT)/flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_8_check_$$(CHECK_MODE) CHECK_ODB=3_3_place_gp.odb)

$(1)-clean:
	rm -rf $(BUILD)/$(2)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place ci-$(1)-place ci-$(1)-gp ci-$(1)-check-func ci-$(1)-check-shift $(1)-clean
endef

$(eval $(call partition_targets,lane,rqd_lane))
$(eval $(call partition_targets,decider,rqd_decider))

.PHONY: partition-platform
