# Sign-off from a clean build: every level to GDS, the sign-off command at every level, then
# the project's own checks. It takes hours and runs outside CI.

SIGNOFF_LOGS := $(BUILD)/logs/signoff
final_results = $(call partition_results,$(1),base)

signoff:
	rm -rf $(BUILD)/rqd_lane $(BUILD)/rqd_decider $(BUILD)/rqd_top $(HANDOFF) $(BUILD)/checks $(BUILD)/signoff
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -j2 signoff-lane-build signoff-decider-build
	$(MAKE) handoff-lane handoff-decider budgets
	$(MAKE) top-place top-backend TOP_VIEWS=$(HANDOFF)
	$(MAKE) handoff-top
	status=0; \
	$(MAKE) -k signoff-runs || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

signoff-lane-build:
	$(MAKE) lane-place > $(SIGNOFF_LOGS)/lane_place.log 2>&1
	$(MAKE) lane-backend > $(SIGNOFF_LOGS)/lane_backend.log 2>&1

signoff-decider-build:
	$(MAKE) decider-place > $(SIGNOFF_LOGS)/decider_place.log 2>&1
	$(MAKE) decider-backend > $(SIGNOFF_LOGS)/decider_backend.log 2>&1

# The top's run reads the partitions' runs, so it comes last. OPEN exits 0, FAIL does not.
# Each run's figures go to runs/signoff.csv.
signoff-runs:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	for level in rqd_lane rqd_decider rqd_top; do \
	  signoff run signoff/$$level.toml -j $(THREADS) --record > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$level.log; \
	done; \
	exit $$status

# The project's own checks on the final databases and netlists
signoff-checks: signoff-reset signoff-scan signoff-figures signoff-flat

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

signoff-flat: flat-timing flat-timing-selftest

.PHONY: signoff signoff-lane-build signoff-decider-build signoff-runs signoff-checks signoff-reset \
	signoff-scan signoff-figures signoff-flat
