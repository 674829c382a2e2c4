# Continuous integration: function checks, lane placement, early sign-off, floorplan targets

SIGNOFF_LEVELS := rqd_lane rqd_decider rqd_top
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

ci: ci-function ci-lane-place ci-early ci-floorplan

ci-function:
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

ci-early: ci-lane-place top-synth decider-synth
	signoff run signoff/rqd_lane.toml -j $(THREADS) --early $(BUILD)/rqd_lane/placed.odb
	signoff run signoff/rqd_decider.toml -j $(THREADS) --early $(BUILD)/rqd_decider/synth.v
	signoff run signoff/rqd_top.toml -j $(THREADS) --early $(BUILD)/rqd_top/synth.v

ci-floorplan: ci-lane-place
	openroad -exit -no_init flow/check/floorplan_targets.tcl -- rqd_lane $(BUILD)/rqd_lane/placed.odb

.PHONY: ci ci-function ci-early ci-floorplan
