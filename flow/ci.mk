# Continuous integration: function checks, lane placement, early sign-off, floorplan targets

SIGNOFF_LEVELS := rqd_lane rqd_decider rqd_top
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-function ci-lane-place ci-early ci-floorplan

ci-function:
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

CI_LANE_ODB := $(BUILD)/rqd_lane/results/asap7/rqd_lane/ci/3_3_place_gp.odb

ci-early: ci-lane-place top-synth decider-synth
	signoff run signoff/rqd_lane.toml -j $(THREADS) --early $(CI_LANE_ODB)
	signoff run signoff/rqd_decider.toml -j $(THREADS) --early $(BUILD)/rqd_decider/results/asap7/rqd_decider/base/1_2_yosys.v
	signoff run signoff/rqd_top.toml -j $(THREADS) --early $(BUILD)/rqd_top/synth.v

LANE_CHECK_CONFIG := flow/rqd_lane/config.mk flow/common/common.mk

ci-floorplan: ci-lane-place floorplan-selftest
	LEVEL=rqd_lane ODB=$(CI_LANE_ODB) CONFIG="$(LANE_CHECK_CONFIG)" \
	  openroad -exit -no_init flow/check/floorplan_targets.tcl

.PHONY: ci ci-function ci-early ci-floorplan

# The check must fail on a database with one SRAM turned the wrong way.
floorplan-selftest: ci-lane-place
	ODB=$(CI_LANE_ODB) BAD_ODB=$(BUILD)/rqd_lane/turned.odb \
	  openroad -exit -no_init tests/cases/floorplan_turn_macro.tcl
	if LEVEL=rqd_lane ODB=$(BUILD)/rqd_lane/turned.odb CONFIG="$(LANE_CHECK_CONFIG)" \
	  openroad -exit -no_init flow/check/floorplan_targets.tcl; then \
	  echo "floorplan check passed a turned SRAM"; exit 1; fi

.PHONY: floorplan-selftest
