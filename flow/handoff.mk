# Hand-off views of each level from its routed database

HANDOFF ?= $(BUILD)/handoff
HANDOFF_SCRIPTS := $(RQD_ROOT)/flow/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
# the released levels with their ECOs (eco.mk)
LANE_HANDOFF_ODB ?= $(call partition_results,rqd_lane,eco)/6_final.odb
DECIDER_HANDOFF_ODB ?= $(call partition_results,rqd_decider,eco)/6_final.odb
TOP_HANDOFF_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb
TOP_HANDOFF_VIEWS ?= $(HANDOFF)

# Parasitics come from the routed layout (rcx). A level that is only placed can be given
# placement estimates (placement) to try the targets; such views are no hand-off.
HANDOFF_EXTRACTION ?= rcx

# Liberty read beside the cells at one corner, $(1)
handoff_libs_rqd_lane = $(PLATFORM_COPY)/fakeregfile_128x64_$(1).lib
handoff_libs_rqd_decider =
handoff_libs_rqd_top = $(foreach name,$(TOP_PARTITIONS),$(TOP_HANDOFF_VIEWS)/$(name)/$(name)_$(1).lib)

# $(1) level, $(2) routed database, $(3) script, $(4) log name, $(5) settings
handoff_session = mkdir -p $(HANDOFF)/$(1)/logs && \
	$(5) HANDOFF_NAME=$(1) HANDOFF_ODB=$(2) HANDOFF_OUT=$(abspath $(HANDOFF)/$(1)) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit -threads 2 $(HANDOFF_SCRIPTS)/$(3) > $(HANDOFF)/$(1)/logs/$(4).log 2>&1

# Transition at a partition's clock pin as the top delivers it (ps), by corner: the
# lanes' pins read 23.6 to 24.2 ps at SS, 16.4 to 17.1 at TT and 12.1 to 13.4 at FF in
# run 033, the decider's 12.7, 8.4 and 6.5. The timing views are written with it. The top's
# own view assumes none, since the chip's driver is not known.
handoff_clock_transition_rqd_lane = $(patsubst $(1):%,%,$(filter $(1):%,slow:24 typical:16.5 fast:12.5))
handoff_clock_transition_rqd_decider = $(patsubst $(1):%,%,$(filter $(1):%,slow:12.7 typical:8.4 fast:6.3))
handoff_clock_transition_rqd_top =

# Clocks that scan_en must reach in a level's timing view, with a setup and a hold arc each
handoff_scan_clocks_rqd_lane := clk
handoff_scan_clocks_rqd_decider := clk
handoff_scan_clocks_rqd_top := clk ring_clk

# $(1) view, $(2) level
handoff_view_arcs = tclsh $(HANDOFF_SCRIPTS)/view_arcs.tcl $(1) scan_en $(handoff_scan_clocks_$(2))

# $(1) level, $(2) routed database, $(3) corner
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(3).lib $(HANDOFF)/$(1)/$(1)_$(3).spef &: $(2) $(HANDOFF)/$(1)/logs/source $(call handoff_libs_$(1),$(3)) constraints/$(1).sdc \
		$(HANDOFF_SCRIPTS)/timing_view.tcl $(HANDOFF_SCRIPTS)/corner_libraries.tcl $(HANDOFF_SCRIPTS)/view_arcs.tcl $(RQD_ROOT)/flow/handoff.mk
	$$(call handoff_session,$(1),$(2),timing_view.tcl,$(3),HANDOFF_CORNER=$(3) HANDOFF_EXTRACTION=$(HANDOFF_EXTRACTION) \
		HANDOFF_CLOCK_TRANSITION='$(call handoff_clock_transition_$(1),$(3))' \
		HANDOFF_SDC=$(RQD_ROOT)/constraints/$(1).sdc HANDOFF_LIBS='$(abspath $(call handoff_libs_$(1),$(3)))') \
		|| { rm -f $(HANDOFF)/$(1)/$(1)_$(3).lib $(HANDOFF)/$(1)/$(1)_$(3).spef; exit 1; }
	$$(call handoff_view_arcs,$(HANDOFF)/$(1)/$(1)_$(3).lib,$(1)) | tee $(HANDOFF)/$(1)/logs/$(3)_arcs.txt; \
		test $$$${PIPESTATUS[0]} -eq 0 || { rm -f $(HANDOFF)/$(1)/$(1)_$(3).lib $(HANDOFF)/$(1)/$(1)_$(3).spef; exit 1; }
endef

# The written constraints name the register whose clock arrival the port budgets count
# from, chosen at the slow corner on the extracted layout.
# $(1) level, $(2) routed database, $(3) mode
define handoff_mode
$(HANDOFF)/$(1)/$(1)_$(3).sdc: $(2) $(HANDOFF)/$(1)/logs/source $(HANDOFF)/$(1)/$(1)_slow.spef constraints/$(1).sdc $(HANDOFF_SCRIPTS)/mode_constraints.tcl
	$$(call handoff_session,$(1),$(2),mode_constraints.tcl,$(3),HANDOFF_CORNER=slow HANDOFF_MODE=$(3) \
		HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(1)_slow.spef) HANDOFF_SDC=$(RQD_ROOT)/constraints/$(1).sdc \
		HANDOFF_LIBS='$(abspath $(call handoff_libs_$(1),slow))') || { rm -f $$@; exit 1; }
endef

# Mean clock arrival at the top's own registers, which the chip's port registers must match,
# one session a corner. $(1) routed database, $(2) corner
define handoff_clock
$(HANDOFF)/rqd_top/rqd_top_clock_$(2).txt: $(1) $(HANDOFF)/rqd_top/logs/source $(HANDOFF)/rqd_top/rqd_top_$(2).spef \
		$(call handoff_libs_rqd_top,$(2)) constraints/rqd_top.sdc $(HANDOFF_SCRIPTS)/clock_arrival.tcl
	$$(call handoff_session,rqd_top,$(1),clock_arrival.tcl,clock_$(2),HANDOFF_CORNER=$(2) \
		HANDOFF_SPEF=$(abspath $(HANDOFF)/rqd_top/rqd_top_$(2).spef) HANDOFF_SDC=$(RQD_ROOT)/constraints/rqd_top.sdc \
		HANDOFF_LIBS='$(abspath $(call handoff_libs_rqd_top,$(2)))') || { rm -f $$@; exit 1; }
endef

# The views are written again whenever another database or extraction is named, even one
# older than the views. $(1) level, $(2) routed database
define handoff_source
$(HANDOFF)/$(1)/logs/source: FORCE
	mkdir -p $$(@D)
	echo "$(abspath $(2)) $(HANDOFF_EXTRACTION)" | cmp -s - $$@ || echo "$(abspath $(2)) $(HANDOFF_EXTRACTION)" > $$@
endef

# $(1) short name, $(2) level, $(3) routed database
define handoff_targets
$(eval $(call handoff_source,$(2),$(3)))

$(HANDOFF)/$(2)/$(2).lef $(HANDOFF)/$(2)/$(2).v $(HANDOFF)/$(2)/$(2).pg.v &: $(3) $(HANDOFF)/$(2)/logs/source $(HANDOFF_SCRIPTS)/layout_view.tcl
	$$(call handoff_session,$(2),$(3),layout_view.tcl,layout) \
		|| { rm -f $(addprefix $(HANDOFF)/$(2)/$(2),.lef .v .pg.v); exit 1; }

$(HANDOFF)/$(2)/$(2).gds: $(dir $(3))6_final.gds $(HANDOFF)/$(2)/logs/source
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(2),$(3),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(2),$(3),$(mode))))

handoff-$(1): $(addprefix $(HANDOFF)/$(2)/$(2),.gds .lef .v .pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff-$(1)
endef

$(eval $(call handoff_targets,lane,rqd_lane,$(LANE_HANDOFF_ODB)))
$(eval $(call handoff_targets,decider,rqd_decider,$(DECIDER_HANDOFF_ODB)))
$(eval $(call handoff_targets,top,rqd_top,$(TOP_HANDOFF_ODB)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_clock,$(TOP_HANDOFF_ODB),$(corner))))

# The tap report of the final tree at every corner; it fails when the spread misses.
$(HANDOFF)/rqd_top/rqd_top_taps.txt: $(TOP_HANDOFF_ODB) $(HANDOFF)/rqd_top/logs/source flow/rqd_top/tap_report.tcl
	mkdir -p $(@D)
	$(MAKE) -s --no-print-directory top-tap-report > $@.partial && mv $@.partial $@

handoff-top: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rqd_top/rqd_top_clock_$(corner).txt) $(HANDOFF)/rqd_top/rqd_top_taps.txt

handoff: handoff-lane handoff-decider handoff-top

# A copy of the lane's slow view without scan_en's timing groups must fail the arc check,
# where the view itself passes it.
HANDOFF_SELFTEST := $(BUILD)/checks/handoff/selftest
HANDOFF_SELFTEST_VIEW ?= $(HANDOFF)/rqd_lane/rqd_lane_slow.lib
HANDOFF_DROP_SCAN_ARCS := /^ *pin\("scan_en"\)/ { inside = 1 } /^ *pin\(/ && !/"scan_en"/ { inside = 0 } \
	inside && /^ *timing\(\)/ { skip = 1; depth = 0 } skip { depth += gsub(/[{]/, "{") - gsub(/[}]/, "}"); if (depth == 0) skip = 0; next } \
	{ print }

handoff-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	$(call handoff_view_arcs,$(HANDOFF_SELFTEST_VIEW),rqd_lane)
	awk '$(HANDOFF_DROP_SCAN_ARCS)' $(HANDOFF_SELFTEST_VIEW) > $(HANDOFF_SELFTEST)/no_scan_arcs.lib
	! cmp -s $(HANDOFF_SELFTEST_VIEW) $(HANDOFF_SELFTEST)/no_scan_arcs.lib
	if $(call handoff_view_arcs,$(HANDOFF_SELFTEST)/no_scan_arcs.lib,rqd_lane) > $(HANDOFF_SELFTEST)/no_scan_arcs.txt; then \
	  echo "handoff-selftest: a view without scan_en's arcs passed"; exit 1; \
	fi
	cat $(HANDOFF_SELFTEST)/no_scan_arcs.txt
	grep -q "no setup_rising arc from scan_en to clk" $(HANDOFF_SELFTEST)/no_scan_arcs.txt
	grep -q "no hold_rising arc from scan_en to clk" $(HANDOFF_SELFTEST)/no_scan_arcs.txt
	@echo "handoff-selftest: the view without scan_en's arcs failed as expected"

# port budgets of a partition in both modes, $(1)
define handoff_budgets
$(HANDOFF)/$(1)/$(1)_budgets.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) $(HANDOFF_SCRIPTS)/budgets.tcl
	tclsh $(HANDOFF_SCRIPTS)/budgets.tcl $$@ $(foreach mode,$(HANDOFF_MODES),$(mode) $(HANDOFF)/$(1)/$(1)_$(mode).sdc)
endef

$(foreach name,$(TOP_PARTITIONS),$(eval $(call handoff_budgets,$(name))))

budgets: $(foreach name,$(TOP_PARTITIONS),$(HANDOFF)/$(name)/$(name)_budgets.txt)

.PHONY: handoff handoff-selftest budgets FORCE
