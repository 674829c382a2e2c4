# Sign-off from a clean build: every level to GDS, the ECOs, the sign-off command at every
# level, then the project's own checks. It takes hours and runs outside CI.
#
# The released databases come first, from the released RTL and flow: both partitions, their
# views (kept apart in SIGNOFF_RELEASED_VIEWS) and the top built on those views. The ECOs then
# work on copies of them: the scan enable ECO on each partition, whose views replace the
# released ones in the hand-off, and the ring write ECO on the top.

SIGNOFF_LOGS := $(BUILD)/logs/signoff
SIGNOFF_RELEASED_VIEWS := $(BUILD)/handoff_released
final_results = $(call partition_results,$(1),eco)
released_results = $(call partition_results,$(1),base)
# The released partitions' views and the released top read these settings in every make
# that builds them: without the databases named here the views' rules would name the ECO'd
# partitions, which do not exist yet in a clean build.
SIGNOFF_RELEASED := HANDOFF=$(SIGNOFF_RELEASED_VIEWS) TOP_VIEWS=$(SIGNOFF_RELEASED_VIEWS) \
	LANE_HANDOFF_ODB=$(call released_results,rqd_lane)/6_final.odb DECIDER_HANDOFF_ODB=$(call released_results,rqd_decider)/6_final.odb

# Every inner make of a build runs with -j1: stages given as prerequisites of one target
# ran side by side under a job server. The views are one session each and go side by side.
# A failed run or check is noted and the rest still runs. The top's run and the checks that
# read no sign-off output go side by side, since the top's run is the longest serial step
# (its DRC and mutants).
SIGNOFF_TOP_THREADS ?= 12

signoff:
	rm -rf $(BUILD)/rqd_lane $(BUILD)/rqd_decider $(BUILD)/rqd_top $(ECO_BUILD) $(HANDOFF) $(SIGNOFF_RELEASED_VIEWS) \
	  $(BUILD)/checks $(BUILD)/signoff
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_LOGS)/failed
	$(MAKE) -j2 signoff-lane-build signoff-decider-build
	$(MAKE) -j6 handoff-lane handoff-decider $(SIGNOFF_RELEASED)
	$(MAKE) -j2 signoff-top-build signoff-partitions
	$(MAKE) -j1 signoff-top-eco
	$(MAKE) -j2 --output-sync=target signoff-top-run signoff-layout-checks
	$(MAKE) -j1 -k signoff-flat || echo flat >> $(SIGNOFF_LOGS)/failed
	if [ -e $(SIGNOFF_LOGS)/failed ]; then echo "failed: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; fi

signoff-lane-build:
	$(MAKE) -j1 lane-place > $(SIGNOFF_LOGS)/lane_place.log 2>&1
	$(MAKE) -j1 lane-backend > $(SIGNOFF_LOGS)/lane_backend.log 2>&1

signoff-decider-build:
	$(MAKE) -j1 decider-place > $(SIGNOFF_LOGS)/decider_place.log 2>&1
	$(MAKE) -j1 decider-backend > $(SIGNOFF_LOGS)/decider_backend.log 2>&1

# the released top, on the released partitions' views
signoff-top-build:
	$(MAKE) -j1 top-place $(SIGNOFF_RELEASED) > $(SIGNOFF_LOGS)/top_place.log 2>&1
	$(MAKE) -j1 top-backend $(SIGNOFF_RELEASED) > $(SIGNOFF_LOGS)/top_backend.log 2>&1

# The partitions' ECOs and their sign-off runs need nothing of the top, so they go beside
# the released top's build, which is the longest step.
signoff-partitions:
	$(MAKE) -j1 signoff-partition-ecos
	$(MAKE) -j1 signoff-partition-runs

signoff-partition-ecos:
	$(MAKE) -j1 eco-lane > $(SIGNOFF_LOGS)/eco_lane.log 2>&1
	$(MAKE) -j1 eco-decider > $(SIGNOFF_LOGS)/eco_decider.log 2>&1
	$(MAKE) -j6 handoff-lane handoff-decider budgets > $(SIGNOFF_LOGS)/handoff_partitions.log 2>&1

signoff-top-eco:
	$(MAKE) -j1 eco > $(SIGNOFF_LOGS)/eco.log 2>&1
	$(MAKE) -j3 handoff-top > $(SIGNOFF_LOGS)/handoff_top.log 2>&1

# OPEN exits 0, FAIL does not. Each run's figures go to runs/signoff.csv.
signoff_run = signoff run signoff/$(1).toml -j $(2) --record > $(SIGNOFF_LOGS)/$(1).log 2>&1 \
	  || echo $(1) >> $(SIGNOFF_LOGS)/failed; tail -n 1 $(SIGNOFF_LOGS)/$(1).log

# The partitions and the top are judged as the ECOs made them (NAME_eco.toml, which goes by
# the level's name).
signoff-partition-runs:
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_run,rqd_lane_eco,$(THREADS))
	$(call signoff_run,rqd_decider_eco,$(THREADS))

signoff-top-run:
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_run,rqd_top_eco,$(SIGNOFF_TOP_THREADS))

# all three runs on a finished build, one after another
signoff-runs: signoff-partition-runs
	$(MAKE) -j1 signoff-top-run

# The project's own checks on the final databases and netlists. Flat timing reads the
# sign-off runs' netlists and parasitics.
signoff-checks: signoff-reset signoff-scan signoff-figures signoff-flat signoff-handoff

signoff-layout-checks:
	$(MAKE) -j1 -k signoff-reset signoff-scan signoff-figures signoff-handoff || echo checks >> $(SIGNOFF_LOGS)/failed

signoff-reset:
	$(MAKE) --no-print-directory xreset XRESET_RTL_FILES='$(ECO_RTL_FILES)' \
	  XRESET_TOP_NETLIST=$(ECO_SYNTH)/results/asap7/rqd_top/base/1_2_yosys.v
	$(MAKE) --no-print-directory xreset-selftest

signoff-scan:
	for level in rqd_lane rqd_decider rqd_top; do \
	  $(MAKE) --no-print-directory scan-shift LEVEL=$$level NETLIST=$(call final_results,$$level)/6_final.v || exit 1; \
	done
	$(MAKE) --no-print-directory scan-selftest

signoff-figures:
	for level in rqd_lane rqd_decider rqd_top; do \
	  $(MAKE) --no-print-directory figures LEVEL=$$level FIGURES_ODB=$(call final_results,$$level)/6_final.odb || exit 1; \
	done
	$(MAKE) --no-print-directory top-tap-report top-tap-selftest TOP_RESULTS=$(TOP_ECO_RESULTS)
	$(MAKE) --no-print-directory top-htree-image TOP_HTREE_ODB=$(TOP_ECO_RESULTS)/6_final.odb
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

.PHONY: signoff signoff-lane-build signoff-decider-build signoff-top-build signoff-partitions signoff-partition-ecos signoff-top-eco \
	signoff-partition-runs signoff-top-run \
	signoff-runs signoff-checks signoff-layout-checks signoff-reset \
	signoff-scan signoff-figures signoff-flat signoff-handoff
