# Continuous integration: function checks, lane placement, early sign-off, floorplan targets

SIGNOFF_LEVELS := rqd_lane rqd_decider rqd_top
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Jobs and threads for the 15-core CI machine. The function runs, the lane placement and
# the two syntheses are independent and run side by side. The top run gets the most
# threads because its mutants take longest. Set the counts lower on a smaller machine
# (on six cores: CI_JOBS=6, 4 for the top and 2 for every other run).
CI_JOBS ?= 8
CI_CORES_rqd_top ?= 8
CI_CORES_rqd_lane ?= 3
CI_CORES_rqd_decider ?= 3
CI_EARLY_CORES ?= 4

# each job's output in one piece
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-checks

ci-checks: ci-function-rqd_top ci-lane-place ci-function ci-early ci-floorplan

ci-function: $(addprefix ci-function-,$(SIGNOFF_LEVELS))

# The top's function is the ECO's: the patched RTL with the ECO's bench, whose ring write
# test must also fail on the released RTL (faults).
CI_CONFIG_rqd_top := rqd_top_eco
CI_CHECKS_rqd_top := $(CI_FUNCTION_CHECKS),faults

$(addprefix ci-function-,$(SIGNOFF_LEVELS)): ci-function-%:
	signoff run signoff/$(or $(CI_CONFIG_$*),$*).toml -j $(CI_CORES_$*) --only $(or $(CI_CHECKS_$*),$(CI_FUNCTION_CHECKS)) \
	  --out $(BUILD)/signoff/$*.function

ci-function-rqd_top: eco-source

CI_LANE_ODB := $(BUILD)/rqd_lane/results/asap7/rqd_lane/ci/3_3_place_gp.odb

# early sign-off, each level once its database or netlist is there
ci-early: $(addprefix ci-early-,$(SIGNOFF_LEVELS))

ci-early-rqd_lane: ci-lane-gp
	signoff run signoff/rqd_lane.toml -j $(CI_EARLY_CORES) --early $(CI_LANE_ODB)

ci-early-rqd_decider: decider-synth
	signoff run signoff/rqd_decider.toml -j $(CI_EARLY_CORES) --early $(BUILD)/rqd_decider/results/asap7/rqd_decider/base/1_2_yosys.v

ci-early-rqd_top: top-synth
	signoff run signoff/rqd_top.toml -j $(CI_EARLY_CORES) --early $(BUILD)/rqd_top/synth.v

LANE_CHECK_CONFIG := flow/rqd_lane/config.mk flow/common/common.mk

ci-floorplan: ci-lane-gp floorplan-selftest
	LEVEL=rqd_lane ODB=$(CI_LANE_ODB) CONFIG="$(LANE_CHECK_CONFIG)" \
	  openroad -exit -no_init flow/check/floorplan_targets.tcl

.PHONY: ci ci-checks ci-function $(addprefix ci-function-,$(SIGNOFF_LEVELS)) ci-early \
	$(addprefix ci-early-,$(SIGNOFF_LEVELS)) ci-floorplan

# The check must fail on a database with one SRAM turned the wrong way.
floorplan-selftest: ci-lane-gp
	ODB=$(CI_LANE_ODB) BAD_ODB=$(BUILD)/rqd_lane/turned.odb \
	  openroad -exit -no_init tests/cases/floorplan_turn_macro.tcl
	if LEVEL=rqd_lane ODB=$(BUILD)/rqd_lane/turned.odb CONFIG="$(LANE_CHECK_CONFIG)" \
	  openroad -exit -no_init flow/check/floorplan_targets.tcl; then \
	  echo "floorplan check passed a turned SRAM"; exit 1; fi

.PHONY: floorplan-selftest
