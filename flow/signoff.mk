# Sign-off from a clean build: every level to GDS, the sign-off command at every level, then
# the project's own checks. It takes hours and runs outside CI.

SIGNOFF_LOGS := $(BUILD)/logs/signoff
final_results = $(call partition_results,$(1),base)

# The partitions' sign-off runs go side by side with the top's build, which reads only
# their hand-off views; the top's run reads the partitions' runs, so it comes after both.
# Every inner make runs with -j1: stages given as prerequisites of one target ran side by
# side under a job server. A failed run or check is noted and the rest still runs.
SIGNOFF_TOP_THREADS ?= 8

signoff:
	rm -rf $(BUILD)/rqd_lane $(BUILD)/rqd_decider $(BUILD)/rqd_top $(HANDOFF) $(BUILD)/checks $(BUILD)/signoff
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_LOGS)/failed
	$(MAKE) -j2 signoff-lane-build signoff-decider-build
	$(MAKE) -j1 handoff-lane handoff-decider budgets
	$(MAKE) -j2 signoff-top-build signoff-partition-runs
	$(MAKE) -j1 signoff-top-run || echo top run >> $(SIGNOFF_LOGS)/failed
	$(MAKE) -j1 -k signoff-checks || echo checks >> $(SIGNOFF_LOGS)/failed
	if [ -e $(SIGNOFF_LOGS)/failed ]; then echo "failed: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; fi

signoff-lane-build:
	$(MAKE) -j1 lane-place > $(SIGNOFF_LOGS)/lane_place.log 2>&1
	$(MAKE) -j1 lane-backend > $(SIGNOFF_LOGS)/lane_backend.log 2>&1

signoff-decider-build:
	$(MAKE) -j1 decider-place > $(SIGNOFF_LOGS)/decider_place.log 2>&1
	$(MAKE) -j1 decider-backend > $(SIGNOFF_LOGS)/decider_backend.log 2>&1

signoff-top-build:
	$(MAKE) -j1 top-place TOP_VIEWS=$(HANDOFF) > $(SIGNOFF_LOGS)/top_place.log 2>&1
	$(MAKE) -j1 top-backend TOP_VIEWS=$(HANDOFF) > $(SIGNOFF_LOGS)/top_backend.log 2>&1
	$(MAKE) -j1 handoff-top > $(SIGNOFF_LOGS)/handoff_top.log 2>&1

# OPEN exits 0, FAIL does not. Each run's figures go to runs/signoff.csv.
signoff_run = signoff run signoff/$(1).toml -j $(2) --record > $(SIGNOFF_LOGS)/$(1).log 2>&1 \
	  || echo $(1) >> $(SIGNOFF_LOGS)/failed; tail -n 1 $(SIGNOFF_LOGS)/$(1).log

signoff-partition-runs:
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_run,rqd_lane,$(THREADS))
	$(call signoff_run,rqd_decider,$(THREADS))

signoff-top-run:
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_run,rqd_top,$(SIGNOFF_TOP_THREADS))
	! grep -qx rqd_top $(SIGNOFF_LOGS)/failed 2>/dev/null

# all three runs on a finished build, one after another
signoff-runs: signoff-partition-runs
	$(MAKE) -j1 signoff-top-run

# The project's own checks on the final databases and netlists
signoff-checks: signoff-reset signoff-scan signoff-figures signoff-flat signoff-handoff

signoff-reset: xreset xreset-selftest

signoff-scan:
	for level in rqd_lane rqd_decider rqd_top; do \
	  $(MAKE) --no-print-directory scan-shift LEVEL=$$level NETLIST=$(call final_results,$$level)/6_final.v || exit 1; \
	done
	$(MAKE) --no-print-directory scan-selftest

signoff-figures:
	for level in rqd_lane rqd_decider rqd_top; do \
	  $(MAKE) --no-print-directory figures LEVEL=$$level FIGURES_ODB=$(call final_results,$$level)/6_final.odb || exit 1; \
	done
	$(MAKE) --no-print-directory top-tap-report top-tap-selftest
	for corner in slow typical fast; do \
	  $(MAKE) --no-print-directory figures-clock FIGURES_CORNER=$$corner || exit 1; \
	done
	$(MAKE) --no-print-directory figures-power figures-selftest \
	  FIGURES_TOP_ODB=$(call final_results,rqd_top)/6_final.odb FIGURES_TOP_SPEF=$(call final_results,rqd_top)/6_final.spef
	for level in rqd_lane rqd_decider rqd_top; do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory figures-scan-enable LEVEL=$$level FIGURES_CORNER=$$corner || exit 1; \
	  done; \
	done
	$(MAKE) --no-print-directory figures-scan-enable-selftest LEVEL=rqd_lane

signoff-flat: flat-timing flat-timing-selftest

signoff-handoff: handoff-selftest

.PHONY: signoff signoff-lane-build signoff-decider-build signoff-top-build signoff-partition-runs signoff-top-run \
	signoff-runs signoff-checks signoff-reset \
	signoff-scan signoff-figures signoff-flat signoff-handoff
