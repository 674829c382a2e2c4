# Figures that the sign-off command does not measure, with their self-tests

FIGURES_BUILD := $(BUILD)/checks/figures
FIGURES := checks/figures
figures_final = $(BUILD)/$(1)/results/asap7/$(1)/eco/6_final

# The top has no final database yet, so its placed one stands in.
FIGURES_ODB ?= $(if $(filter rqd_top,$(LEVEL)),$(BUILD)/rqd_top/placed.odb,$(call figures_final,$(LEVEL)).odb)

figures:
	FIGURES_LEVEL=$(LEVEL) FIGURES_ODB=$(FIGURES_ODB) \
	  openroad -no_init -no_splash -exit -threads 2 $(FIGURES)/area.tcl

# idle power: every level's database, with its extracted parasitics where it has them
FIGURES_TOP_ODB ?= $(BUILD)/rqd_top/placed.odb
FIGURES_TOP_SPEF ?=
FIGURES_LANE_ODB ?= $(call figures_final,rqd_lane).odb
FIGURES_LANE_SPEF ?= $(call figures_final,rqd_lane).spef
FIGURES_DECIDER_ODB ?= $(call figures_final,rqd_decider).odb
FIGURES_DECIDER_SPEF ?= $(call figures_final,rqd_decider).spef

figures-power:
	$(FIGURES)/idle_power.sh $(FIGURES_BUILD)/power "$(FIGURES_TOP_ODB)" "$(FIGURES_TOP_SPEF)" \
	  $(FIGURES_LANE_ODB) $(FIGURES_LANE_SPEF) $(FIGURES_DECIDER_ODB) $(FIGURES_DECIDER_SPEF)

# clock across levels: the top's tap report with each partition's own tree at one corner
FIGURES_CORNER ?= slow
FIGURES_TAP_LOG ?= $(BUILD)/rqd_top/taps/tap_$(FIGURES_CORNER).log
FIGURES_CLOCK := $(FIGURES_BUILD)/clock

# $(1) level, $(2) database, $(3) parasitics
figures_partition_clock = FIGURES_LEVEL=$(1) FIGURES_CORNER=$(FIGURES_CORNER) FIGURES_ODB=$(2) FIGURES_SPEF=$(3) \
	FIGURES_OUT=$(FIGURES_CLOCK) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 2 \
	$(FIGURES)/partition_clock.tcl > $(FIGURES_CLOCK)/$(1)_$(FIGURES_CORNER).log 2>&1 \
	|| { grep 'FAIL\|Error' $(FIGURES_CLOCK)/$(1)_$(FIGURES_CORNER).log; false; }

figures-clock:
	mkdir -p $(FIGURES_CLOCK)
	$(call figures_partition_clock,rqd_lane,$(FIGURES_LANE_ODB),$(FIGURES_LANE_SPEF))
	$(call figures_partition_clock,rqd_decider,$(FIGURES_DECIDER_ODB),$(FIGURES_DECIDER_SPEF))
	$(FIGURES)/clock_levels.py --pending signoff/pending $(FIGURES_TAP_LOG) $(FIGURES_CLOCK)/rqd_lane_$(FIGURES_CORNER).log \
	  $(FIGURES_CLOCK)/rqd_decider_$(FIGURES_CORNER).log

# Worst scan_en paths of a level at one corner, in shift by default, on the flow's final
# database and SPEF (FIGURES_SCAN_SPEF may name sign-off's parasitics/SS.spef or FF.spef).
# The top reads the partitions' timing views from FIGURES_VIEWS.
FIGURES_SCAN_MODE ?= shift
FIGURES_SCAN_ODB ?= $(call figures_final,$(LEVEL)).odb
FIGURES_SCAN_SPEF ?= $(call figures_final,$(LEVEL)).spef
FIGURES_VIEWS ?= $(HANDOFF)
FIGURES_SCAN := $(FIGURES_BUILD)/scan_enable
figures_partitions_rqd_top := rqd_lane rqd_decider

figures-scan-enable:
	mkdir -p $(FIGURES_SCAN)
	FIGURES_LEVEL=$(LEVEL) FIGURES_CORNER=$(FIGURES_CORNER) FIGURES_MODE=$(FIGURES_SCAN_MODE) \
	  FIGURES_ODB=$(FIGURES_SCAN_ODB) FIGURES_SPEF=$(FIGURES_SCAN_SPEF) FIGURES_OUT=$(FIGURES_SCAN) \
	  FIGURES_PARTITIONS='$(figures_partitions_$(LEVEL))' FIGURES_VIEWS=$(abspath $(FIGURES_VIEWS)) \
	  FIGURES_SRAM_LIB=$(SRAM_LIB) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 2 \
	  $(FIGURES)/scan_enable.tcl > $(FIGURES_SCAN)/$(LEVEL)_$(FIGURES_CORNER)_$(FIGURES_SCAN_MODE).log 2>&1 \
	  || { grep 'FAIL\|Error' $(FIGURES_SCAN)/$(LEVEL)_$(FIGURES_CORNER)_$(FIGURES_SCAN_MODE).log; false; }
	cat $(FIGURES_SCAN)/$(LEVEL)_$(FIGURES_CORNER)_$(FIGURES_SCAN_MODE).txt

# In func scan_en is held at 0, so the report must fail for want of a path.
figures-scan-enable-selftest:
	mkdir -p $(FIGURES_SCAN)
	if $(MAKE) --no-print-directory figures-scan-enable FIGURES_SCAN_MODE=func > $(FIGURES_SCAN)/selftest.log 2>&1; then \
	  echo "figures-scan-enable-selftest: func gave scan_en paths"; false; \
	elif ! grep -q "scan_en FAIL: no timed setup or hold path" $(FIGURES_SCAN)/selftest.log; then \
	  cat $(FIGURES_SCAN)/selftest.log; echo "figures-scan-enable-selftest: failed on something other than the paths"; false; \
	else echo "figures-scan-enable-selftest: func failed as expected"; fi

# The area self-test spoils copies of a passing lane database. The power self-test holds
# the root clock gates open in a copy of the top, so the partitions stay clocked while idle.
FIGURES_SELFTEST_ODB ?= $(call figures_final,rqd_lane).odb
FIGURES_OPEN_GATES := $(FIGURES_BUILD)/selftest/power/rqd_top.open_gates.odb

figures-selftest:
	$(FIGURES)/area_selftest.sh $(FIGURES_SELFTEST_ODB) $(FIGURES_BUILD)/selftest/area
	mkdir -p $(dir $(FIGURES_OPEN_GATES))
	FIGURES_FAULT=open_gates FIGURES_ODB=$(FIGURES_TOP_ODB) FIGURES_OUTPUT=$(FIGURES_OPEN_GATES) \
	  openroad -no_init -no_splash -exit -threads 2 $(FIGURES)/plant.tcl
	if $(FIGURES)/idle_power.sh $(FIGURES_BUILD)/selftest/power $(FIGURES_OPEN_GATES) "$(FIGURES_TOP_SPEF)" \
	     $(FIGURES_LANE_ODB) $(FIGURES_LANE_SPEF) $(FIGURES_DECIDER_ODB) $(FIGURES_DECIDER_SPEF); then \
	  echo "figures-selftest: idle power passed with the clock gates held open"; false; \
	elif ! grep -q '^figure idle_power .*FAIL' $(FIGURES_BUILD)/selftest/power/report/idle_power.txt; then \
	  echo "figures-selftest: idle power failed on something other than its figure"; false; \
	else echo "figures-selftest: idle power with the clock gates held open failed as expected"; fi
	$(MAKE) --no-print-directory figures-clock-selftest

# The released top's tap report at SS (top-tap-selftest) must fail on the tap spread, since
# the top logic's taps come well ahead of the partitions', and so must a copy with lane 0's
# tap 30 ps late. A copy with the top logic's three taps moved to the partition taps' mean
# must pass it.
FIGURES_RELEASED_TAP ?= $(BUILD)/rqd_top/taps/selftest_released.log
FIGURES_LATE_TAP := $(FIGURES_BUILD)/selftest/clock/tap_late_lane0.log
FIGURES_EVEN_TAP := $(FIGURES_BUILD)/selftest/clock/tap_even.log

# $(1) tap report that must fail on the spread, $(2) what it holds
figures_spread_fails = if $(FIGURES)/clock_levels.py $(1) $(FIGURES_CLOCK)/rqd_lane_$(FIGURES_CORNER).log \
	     $(FIGURES_CLOCK)/rqd_decider_$(FIGURES_CORNER).log > $(basename $(1)).out; then \
	  echo "figures-clock-selftest: $(2) passed"; false; \
	elif ! grep '^figure tap_spread .*FAIL' $(basename $(1)).out; then \
	  cat $(basename $(1)).out; echo "figures-clock-selftest: $(2) failed on something other than the spread"; false; \
	else echo "figures-clock-selftest: $(2) failed as expected"; fi

figures-clock-selftest:
	mkdir -p $(dir $(FIGURES_LATE_TAP)) $(FIGURES_CLOCK)
	$(call figures_partition_clock,rqd_lane,$(FIGURES_LANE_ODB),$(FIGURES_LANE_SPEF))
	$(call figures_partition_clock,rqd_decider,$(FIGURES_DECIDER_ODB),$(FIGURES_DECIDER_SPEF))
	test -f $(FIGURES_RELEASED_TAP)
	$(call figures_spread_fails,$(FIGURES_RELEASED_TAP),the released top)
	awk '$$1 == "u_lane0" { $$2 = sprintf("%.1f", $$2 + 30.0) } { print }' $(FIGURES_TAP_LOG) > $(FIGURES_LATE_TAP)
	! cmp -s $(FIGURES_TAP_LOG) $(FIGURES_LATE_TAP)
	$(call figures_spread_fails,$(FIGURES_LATE_TAP),a partition tap 30 ps late)
	awk 'FNR == NR { if ($$1 ~ /^u_(lane[0-9]|decider)$$/ && NF >= 5) { total += $$2; count++ } next } \
	  $$1 ~ /^clk_tap_/ { $$2 = sprintf("%.1f", total / count) } { print }' \
	  $(FIGURES_TAP_LOG) $(FIGURES_TAP_LOG) > $(FIGURES_EVEN_TAP)
	! cmp -s $(FIGURES_TAP_LOG) $(FIGURES_EVEN_TAP)
	$(FIGURES)/clock_levels.py $(FIGURES_EVEN_TAP) $(FIGURES_CLOCK)/rqd_lane_$(FIGURES_CORNER).log \
	  $(FIGURES_CLOCK)/rqd_decider_$(FIGURES_CORNER).log > $(FIGURES_EVEN_TAP:.log=.out) || true
	if grep '^figure tap_spread .*PASS' $(FIGURES_EVEN_TAP:.log=.out); then \
	  echo "figures-clock-selftest: the top logic's taps at the partitions' mean passed the spread as expected"; \
	else cat $(FIGURES_EVEN_TAP:.log=.out); echo "figures-clock-selftest: even taps did not pass the spread"; false; fi
	if $(FIGURES)/clock_levels.py $(FIGURES_TAP_LOG) $(FIGURES_CLOCK)/rqd_lane_$(FIGURES_CORNER).log; then \
	  echo "figures-clock-selftest: a missing partition passed"; false; \
	else echo "figures-clock-selftest: a missing partition failed as expected"; fi

.PHONY: figures figures-power figures-clock figures-scan-enable figures-scan-enable-selftest figures-selftest \
	figures-clock-selftest
