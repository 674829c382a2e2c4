# top targets

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD := $(BUILD)/rqd_top
TOP_CONFIG := $(abspath flow/rqd_top/config.mk)
TOP_RESULTS = $(TOP_BUILD)/results/asap7/rqd_top/base
# the top with the ring write ECO (eco.mk), the released design
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/rqd_top/eco
TOP_ESTIMATE := $(TOP_BUILD)/views/estimate
TOP_PLACED_VIEWS := $(BUILD)/views
TOP_RTL := $(wildcard rtl/*.sv) $(wildcard macros/*.sv)
TOP_PARTITIONS := rqd_lane rqd_decider

# Each partition's views sit in a folder of its own name. The partitions' own views
# replace the estimates once both have a placed database.
TOP_PARTITION_ODBS := $(foreach name,$(TOP_PARTITIONS),$(BUILD)/$(name)/placed.odb)
ifndef TOP_VIEWS
TOP_VIEWS := $(if $(strip $(foreach odb,$(TOP_PARTITION_ODBS),$(if $(wildcard $(odb)),,missing))),$(TOP_ESTIMATE),$(TOP_PLACED_VIEWS))
endif

# The platform sets DONT_USE_CELLS itself, so our list goes on the command line. DFFHQx4
# has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_CORES ?= 8
# -j1: see partition_orfs
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(abspath $(TOP_BUILD)) PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' CLOCK_INSERTION_TARGET=$(CLOCK_INSERTION_TARGET)

# $(1) partition
define top_partition_views
$(TOP_ESTIMATE)/$(1)/$(1).json: $(TOP_RTL)
	mkdir -p $$(@D)
	yosys -q -p "read_slang -D SYNTHESIS --ignore-assertions --top $(1) $(TOP_RTL); hierarchy -top $(1); write_json $$@"

$(TOP_ESTIMATE)/$(1)/$(1).lef: $(TOP_ESTIMATE)/$(1)/$(1).json flow/rqd_top/estimate_views.py
	python3 flow/rqd_top/estimate_views.py --netlist $$< --module $(1) --out $$(@D)

# one corner a session, from the placed database
$(TOP_PLACED_VIEWS)/$(1)/$(1).lef: $(BUILD)/$(1)/placed.odb flow/rqd_top/partition_views.tcl
	mkdir -p $$(@D)
	for corner in slow fast typical; do \
	  VIEW_NAME=$(1) VIEW_ODB=$$< VIEW_CORNER=$$$$corner VIEW_OUT=$$(@D) \
	    openroad -no_init -exit -threads $(TOP_CORES) flow/rqd_top/partition_views.tcl \
	    > $$(@D)/$(1)_$$$$corner.log 2>&1 || exit 1; \
	done
endef

$(foreach name,$(TOP_PARTITIONS),$(eval $(call top_partition_views,$(name))))

top-views: $(foreach name,$(TOP_PARTITIONS),$(TOP_VIEWS)/$(name)/$(name).lef)

top-synth: top-views
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

# Setup repair runs again once the cells are legal.
top-place: top-floorplan
	$(TOP_ORFS) place place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/placed.odb

# Partition views for the clock tree. Before its own tree a partition's clock pin carries
# its whole clock net (2 pF in a lane), and after it one buffer. The views come from the
# partition's tree where it has one and from an estimate of that tree otherwise.
# Once the partitions are routed, their hand-off views take the place of these.
TOP_EARLY_CLOCK_VIEWS := $(TOP_BUILD)/views/clock
TOP_CLOCK_VIEWS ?= $(HANDOFF)
partition_tree = $(BUILD)/$(1)/results/asap7/$(1)/base/4_cts.odb

top-clock-views:
	for name in $(TOP_PARTITIONS); do \
	  out=$(TOP_EARLY_CLOCK_VIEWS)/$$name; mkdir -p $$out; \
	  if [ -f $(call partition_tree,$$name) ]; then \
	    echo "$$name: own tree" > $$out/source.txt; cp $(call partition_tree,$$name) $$out/$${name}_tree.odb; \
	  else \
	    echo "$$name: estimated tree" > $$out/source.txt; \
	    ESTIMATE_NAME=$$name ESTIMATE_IN=$(BUILD)/$$name/placed.odb ESTIMATE_OUT=$$out/$${name}_tree.odb \
	      openroad -no_init -exit -threads $(TOP_CORES) flow/rqd_top/clock_estimate.tcl > $$out/estimate.log 2>&1 || exit 1; \
	  fi; \
	  for corner in slow fast typical; do \
	    VIEW_NAME=$$name VIEW_ODB=$$out/$${name}_tree.odb VIEW_CORNER=$$corner VIEW_OUT=$$out \
	      openroad -no_init -exit -threads $(TOP_CORES) flow/rqd_top/clock_views.tcl \
	      > $$out/$${name}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done

# The tree starts from the placement after its last setup repair. The H-tree goes in
# ahead of the builder (htree.tcl), and repair follows it (post_cts.tcl).
# Each partition's tree is measured first where the partition is routed.
top-cts: TOP_VIEWS = $(TOP_CLOCK_VIEWS)
top-cts: top-partition-insertion
	cp $(TOP_BUILD)/placed.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts TAP_INSERTION=$(abspath $(TOP_TAPS))
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb

# Tap report at each corner, one corner a session, on the routed top where there is one.
# Each partition's own insertion delay is measured first on its routed database.
TOP_TAPS := $(TOP_BUILD)/taps
TOP_CORNERS := slow typical fast
top_tap_report = TAP_CORNER=$(2) TAP_ODB=$(1) TAP_VIEWS=$(abspath $(TOP_CLOCK_VIEWS)) TAP_INSERTION=$(abspath $(TOP_TAPS)) \
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads $(TOP_CORES) flow/rqd_top/tap_report.tcl

top-partition-insertion:
	mkdir -p $(TOP_TAPS)
	rm -f $(TOP_TAPS)/*.txt
	for name in $(TOP_PARTITIONS); do \
	  if [ -f $(HANDOFF)/$$name/$${name}_slow.spef ]; then \
	    for corner in $(TOP_CORNERS); do \
	      INSERTION_NAME=$$name INSERTION_ODB=$(call partition_results,$$name,base)/6_final.odb INSERTION_CORNER=$$corner \
	        INSERTION_SPEF=$(HANDOFF)/$$name/$${name}_$$corner.spef \
	        INSERTION_OUT=$(TOP_TAPS)/$${name}_$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	        openroad -no_init -exit -threads $(TOP_CORES) flow/rqd_top/partition_insertion.tcl \
	        > $(TOP_TAPS)/$${name}_$$corner.log 2>&1 || exit 1; \
	    done; \
	  fi; \
	done

top-tap-report: top-partition-insertion
	status=0; export TAP_PENDING=$(abspath signoff/pending); \
	if [ -f $(TOP_RESULTS)/6_final.spef ]; then \
	  odb=$(TOP_RESULTS)/6_final.odb; export TAP_SPEF=$(TOP_RESULTS)/6_final.spef; else odb=$(TOP_BUILD)/cts.odb; fi; \
	for corner in $(TOP_CORNERS); do \
	  $(call top_tap_report,$$odb,$$corner) > $(TOP_TAPS)/tap_$$corner.log 2>&1 || status=1; \
	  sed -n '/^tap report/,$$p' $(TOP_TAPS)/tap_$$corner.log; \
	done; \
	exit $$status

# The tap report must fail on a copy of the tree with one lane's branch buffer moved away,
# and on the released routed top, whose own taps come some 50 ps ahead of the partitions'.
TOP_RELEASED_RESULTS = $(TOP_BUILD)/results/asap7/rqd_top/base

top-tap-selftest:
	mkdir -p $(TOP_TAPS)
	FAULT_IN=$(TOP_BUILD)/cts.odb FAULT_OUT=$(TOP_TAPS)/moved_branch.odb \
	  openroad -no_init -exit flow/rqd_top/tap_fault.tcl > $(TOP_TAPS)/moved_branch.log 2>&1
	if $(call top_tap_report,$(TOP_TAPS)/moved_branch.odb,slow) > $(TOP_TAPS)/selftest.log 2>&1; then \
	  echo "tap report passed a tree with a moved branch buffer"; exit 1; \
	fi
	grep -E "^(u_lane0|tap spread|FAIL)" $(TOP_TAPS)/selftest.log
	if TAP_SPEF=$(TOP_RELEASED_RESULTS)/6_final.spef $(call top_tap_report,$(TOP_RELEASED_RESULTS)/6_final.odb,slow) \
	  > $(TOP_TAPS)/selftest_released.log 2>&1; then \
	  echo "tap report passed the released top"; exit 1; \
	fi
	grep -E "^(clk_tap_|tap spread|FAIL)" $(TOP_TAPS)/selftest_released.log
	grep -q "^FAIL: tap spread" $(TOP_TAPS)/selftest_released.log

# Global route of the tree and the top's nets, with the trunk on M6 and M7. Repair after
# global routing waits until the scan enable paths into the ring are constrained apart.
top-grt: TOP_VIEWS = $(TOP_CLOCK_VIEWS)
top-grt:
	$(TOP_ORFS) do-5_1_grt SKIP_INCREMENTAL_REPAIR=1

# Global route without the flow's pin access, and the picture of the tree
top-grt-check:
	TOP_ODB=$(TOP_BUILD)/cts.odb TOP_GRT_ODB=$(TOP_BUILD)/grt_check.odb TOP_VIEWS=$(abspath $(TOP_CLOCK_VIEWS)) \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads $(TOP_CORES) flow/rqd_top/global_route_check.tcl \
	  > $(TOP_BUILD)/grt_check.log 2>&1
	grep -E "^trunk|^Total" $(TOP_BUILD)/grt_check.log

# from the global route check, or from the final database with TOP_HTREE_ODB
TOP_HTREE_ODB ?= $(TOP_BUILD)/grt_check.odb
top-htree-image:
	TOP_ODB=$(TOP_HTREE_ODB) TOP_IMAGE=runs/rqd_top_htree.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/rqd_top/htree_image.tcl

# Routing and the final database read the partitions' hand-off views from their routed
# databases, and the merged GDS takes in the partitions' own.
TOP_FINAL_VIEWS = $(HANDOFF)
TOP_PARTITION_GDS := $(foreach name,$(TOP_PARTITIONS),$(abspath $(call partition_results,$(name),base))/6_final.gds)

top-route: TOP_VIEWS = $(TOP_FINAL_VIEWS)
top-route:
	$(TOP_ORFS) do-route

top_corner_report = $(TOP_ORFS) run RUN_SCRIPT=$(RQD_ROOT)/flow/backend/report_final.tcl \
	RUN_LOG_NAME_STEM=6_3_report_$(1)_$(2) BACKEND_SDC=$(RQD_ROOT)/constraints/rqd_top.sdc CORNERS=$(1) BACKEND_MODE=$(2)

# final report, GDS and corner reports again after an ECO round
define top_after_eco
$(TOP_ORFS) do-6_report
	$(TOP_ORFS) do-gds PARTITION_GDS='$(TOP_PARTITION_GDS)'
	$(call top_corner_report,slow,func)
	$(call top_corner_report,fast,func)
	$(call top_corner_report,slow,shift)
	$(call top_corner_report,fast,shift)
endef

top-final: TOP_VIEWS = $(TOP_FINAL_VIEWS)
top-final:
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds PARTITION_GDS='$(TOP_PARTITION_GDS)'
	$(call top_corner_report,slow,func)
	$(call top_corner_report,fast,func)
	$(call top_corner_report,slow,shift)
	$(call top_corner_report,fast,shift)

# Timing ECO on the routed database (eco.tcl), then the final report, GDS and corner reports
# again. The repair re-estimates what it changes from placement, hence the setup margin.
# The ECO brings the top's registers and the partitions' to one mean clock arrival, with
# each partition's own tree measured on its routed database. Delay ahead of the partitions
# may take the write gates' check this far below zero before repair (ps).
ECO_GATING_DEFICIT ?= 60
ECO_SCRIPT ?= $(RQD_ROOT)/flow/rqd_top/eco.tcl
top-eco: TOP_VIEWS = $(TOP_FINAL_VIEWS)
top-eco: top-partition-insertion
	$(TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=8 ECO_GATING_DEFICIT=$(ECO_GATING_DEFICIT) TAP_INSERTION=$(abspath $(TOP_TAPS))
	$(top_after_eco)

# Electrical ECO on the timing ECO's database (eco_electrical.tcl): drivers of pins over the
# slew limit with extracted wires, the partitions' taps evened out by delay stages where
# they stand more than ECO_TAP_SPREAD ps apart at SS (a stage is about 18 ps), and the
# trunk's nets beside the changed ones routed again under their own rule. Its router runs
# on eight threads.
ECO_TAP_SPREAD ?= 8
# Loads under this hold slack at FF (ps), extracted, get a delay buffer where their setup
# slack at SS is at least ECO_FINAL_SETUP_ROOM (ps).
ECO_FINAL_HOLD_MARGIN ?= 5
ECO_FINAL_SETUP_ROOM ?= 40
top-eco-electrical: TOP_VIEWS = $(TOP_FINAL_VIEWS)
top-eco-electrical: TOP_CORES = 8
top-eco-electrical:
	$(TOP_ORFS) run RUN_SCRIPT=$(RQD_ROOT)/flow/rqd_top/eco_electrical.tcl RUN_LOG_NAME_STEM=6_0_eco_electrical \
	  ECO_TAP_SPREAD=$(ECO_TAP_SPREAD) ECO_FINAL_HOLD_MARGIN=$(ECO_FINAL_HOLD_MARGIN) ECO_FINAL_SETUP_ROOM=$(ECO_FINAL_SETUP_ROOM)
	$(top_after_eco)

# Routing ECO for named nets (eco_nets.tcl): ECO_NETS lose their wires and are routed
# again with every other trunk net held, for markers that sign-off's routing check finds and
# the router's own check does not.
top-eco-nets: TOP_VIEWS = $(TOP_FINAL_VIEWS)
top-eco-nets: TOP_CORES = 8
top-eco-nets:
	test -n "$(ECO_NETS)"
	$(TOP_ORFS) run RUN_SCRIPT=$(RQD_ROOT)/flow/rqd_top/eco_nets.tcl RUN_LOG_NAME_STEM=6_0_eco_nets ECO_NETS='$(ECO_NETS)'
	$(top_after_eco)

# one stage after another (see the partitions' back end)
top-backend:
	for stage in top-cts top-route top-final top-eco top-eco-electrical; do \
	  $(MAKE) --no-print-directory $$stage || exit 1; \
	done

top-report:
	SIGNOFF_MODE=func TOP_ODB=$(TOP_BUILD)/placed.odb TOP_VIEWS=$(abspath $(TOP_VIEWS)) \
	  openroad -no_init -exit -threads $(TOP_CORES) flow/rqd_top/report.tcl \
	  | tee $(TOP_BUILD)/placed_report.txt

top-image:
	TOP_ODB=$(TOP_BUILD)/placed.odb TOP_VIEWS=$(abspath $(TOP_VIEWS)) TOP_IMAGE=$(TOP_BUILD)/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/rqd_top/image.tcl

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports

.PHONY: top-views top-synth top-floorplan top-place top-clock-views top-cts top-partition-insertion top-tap-report top-tap-selftest \
	top-grt top-grt-check top-htree-image top-route top-final top-eco top-eco-electrical top-eco-nets top-backend top-report top-image top-clean
