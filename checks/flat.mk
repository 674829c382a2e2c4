# Flat timing across the levels in sta

FLAT_TOP ?= rqd_top
FLAT_SOURCE ?= signoff
FLAT_OUT ?= $(BUILD)/checks/flat/$(FLAT_TOP)
FLAT_SDC ?= $(RQD_ROOT)/constraints/$(FLAT_TOP).sdc
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Percentage of cells whose loaded output may lack parasitics (nets routed after extraction)
FLAT_UNANNOTATED_LIMIT ?= 0.1

flat_blocks_rqd_top := u_lane0=rqd_lane u_lane1=rqd_lane u_lane2=rqd_lane u_lane3=rqd_lane u_decider=rqd_decider
flat_blocks = $(foreach block,$(flat_blocks_$(FLAT_TOP)),$(subst =, ,$(block)))
flat_modules = $(sort $(foreach block,$(flat_blocks_$(FLAT_TOP)),$(word 2,$(subst =, ,$(block)))))

# Netlist and parasitics of a level from its sign-off outputs (FLAT_SOURCE=signoff), the flow's
# results after the ECOs (flow) or the hand-off views (handoff). FLAT_NETLIST_LEVEL and FLAT_SPEF_LEVEL_CORNER
# name other files. $(1) level, $(2) corner
flat_netlist_signoff = $(BUILD)/signoff/$(1)/layout/final.v
flat_netlist_flow = $(call partition_results,$(1),eco)/6_final.v
flat_netlist_handoff = $(HANDOFF)/$(1)/$(1).v
flat_spef_signoff = $(BUILD)/signoff/$(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
flat_spef_flow = $(call partition_results,$(1),eco)/6_final.spef
flat_spef_handoff = $(HANDOFF)/$(1)/$(1)_$(2).spef
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(call flat_netlist_$(FLAT_SOURCE),$(1)))
flat_spef = $(or $(FLAT_SPEF_$(1)_$(2)),$(call flat_spef_$(FLAT_SOURCE),$(1),$(2)))
flat_parasitics = $(FLAT_TOP) $(call flat_spef,$(FLAT_TOP),$(1)) \
	$(foreach block,$(flat_blocks_$(FLAT_TOP)),$(word 1,$(subst =, ,$(block))) $(call flat_spef,$(word 2,$(subst =, ,$(block))),$(1)))

# one session a corner and mode
define flat_session
flat-$(1)-$(2):
	mkdir -p $(FLAT_OUT)/$(1)_$(2)
	FLAT_TOP=$(FLAT_TOP) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(FLAT_OUT)/$(1)_$(2) FLOW_HOME=$(FLOW_HOME) \
	FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) FLAT_NETLISTS='$(call flat_netlist,$(FLAT_TOP)) $(foreach name,$(flat_modules),$(call flat_netlist,$(name)))' \
	FLAT_BLOCKS='$(flat_blocks)' FLAT_PARASITICS='$(call flat_parasitics,$(1))' FLAT_SDC=$(FLAT_SDC) \
	  sta -no_init -no_splash -threads 2 -exit checks/flat/flat.tcl > $(FLAT_OUT)/$(1)_$(2)/sta.log 2>&1; \
	echo $$$$? > $(FLAT_OUT)/$(1)_$(2)/status

.PHONY: flat-$(1)-$(2)
endef

$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

flat_sessions := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))

# A session of the whole top takes about 6 GB, so they run one at a time.
.NOTPARALLEL: flat-timing

flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-$(corner)-$(mode)))
	tclsh checks/flat/summary.tcl $(FLAT_OUT) $(FLAT_UNANNOTATED_LIMIT) $(flat_sessions) | tee $(FLAT_OUT)/summary.txt; \
	exit $${PIPESTATUS[0]}

# The lane alone, once without the parasitics of the fast corner, once with a register's
# clock pin left open in a copy of its netlist, and once with scan_en held at 1 in a copy
# of its constraints. Each run must fail for its own reason.
FLAT_SELFTEST := $(BUILD)/checks/flat/selftest

flat-timing-selftest:
	mkdir -p $(FLAT_SELFTEST)
	if $(MAKE) --no-print-directory flat-timing FLAT_TOP=rqd_lane FLAT_OUT=$(FLAT_SELFTEST)/missing_spef \
	    FLAT_SPEF_rqd_lane_fast=$(FLAT_SELFTEST)/absent.spef > $(FLAT_SELFTEST)/missing_spef.log 2>&1; then \
	  echo "flat timing passed without the fast corner's parasitics"; exit 1; \
	fi
	grep -q "cannot read parasitics" $(FLAT_SELFTEST)/missing_spef/fast_func/sta.log
	grep -E "did not run|FLAT TIMING" $(FLAT_SELFTEST)/missing_spef.log
	awk '!done && /^ *SDFH.*\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK()"); done = 1 } { print }' \
	  $(call flat_netlist,rqd_lane) > $(FLAT_SELFTEST)/open_clock.v
	! cmp -s $(call flat_netlist,rqd_lane) $(FLAT_SELFTEST)/open_clock.v
	if $(MAKE) --no-print-directory flat-timing FLAT_TOP=rqd_lane FLAT_OUT=$(FLAT_SELFTEST)/open_clock \
	    FLAT_NETLIST_rqd_lane=$(FLAT_SELFTEST)/open_clock.v > $(FLAT_SELFTEST)/open_clock.log 2>&1; then \
	  echo "flat timing passed a register without a clock"; exit 1; \
	fi
	grep -q "registers without a clock" $(FLAT_SELFTEST)/open_clock/summary.txt
	grep -E "registers without a clock|FLAT TIMING" $(FLAT_SELFTEST)/open_clock.log
	cp constraints/rqd_lane.sdc $(FLAT_SELFTEST)/scan_held.sdc
	echo 'set_case_analysis 1 [get_ports scan_en]' >> $(FLAT_SELFTEST)/scan_held.sdc
	if $(MAKE) --no-print-directory flat-timing FLAT_TOP=rqd_lane FLAT_OUT=$(FLAT_SELFTEST)/scan_held \
	    FLAT_SDC=$(abspath $(FLAT_SELFTEST)/scan_held.sdc) > $(FLAT_SELFTEST)/scan_held.log 2>&1; then \
	  echo "flat timing passed with scan_en held in shift"; exit 1; \
	fi
	grep -q "scan_en has no timed setup or hold path in shift" $(FLAT_SELFTEST)/scan_held/summary.txt
	grep -E "scan_en has no|FLAT TIMING" $(FLAT_SELFTEST)/scan_held.log

.PHONY: flat-timing flat-timing-selftest
