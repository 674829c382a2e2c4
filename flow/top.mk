# top targets

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD := $(BUILD)/rqd_top
TOP_CONFIG := $(abspath flow/rqd_top/config.mk)
TOP_RESULTS = $(TOP_BUILD)/results/asap7/rqd_top/base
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
TOP_CORES ?= 4
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(abspath $(TOP_BUILD)) PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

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

top-report:
	SIGNOFF_MODE=func TOP_ODB=$(TOP_BUILD)/placed.odb TOP_VIEWS=$(abspath $(TOP_VIEWS)) \
	  openroad -no_init -exit -threads $(TOP_CORES) flow/rqd_top/report.tcl \
	  | tee $(TOP_BUILD)/placed_report.txt

top-image:
	TOP_ODB=$(TOP_BUILD)/placed.odb TOP_VIEWS=$(abspath $(TOP_VIEWS)) TOP_IMAGE=$(TOP_BUILD)/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/rqd_top/image.tcl

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports

.PHONY: top-views top-synth top-floorplan top-place top-report top-image top-clean
