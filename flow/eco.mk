# Functional ECO on the routed top: the ring's configuration write in core reset
#
# The released RTL and flow stay as they are and rebuild the released top (top-backend).
# The fix is a patch of the RTL in eco/, applied to a copy, and the ECO is a script on the
# released routed database. The patched top goes to the flow variant eco beside it.

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN := $(ECO_BUILD)/rqd_top_eco.json
ECO_RTL_PATCHES ?= eco/ring_write_reset_rtl.patch
ECO_BENCH_PATCHES ?= eco/ring_write_reset_bench.patch
ECO_RTL_FILES = $(if $(ECO_RTL_PATCHES),$(shell sed -n 's|^+++ b/\(rtl/\S*\).*|$(ECO_SOURCE)/\1|p' $(ECO_RTL_PATCHES)))

# The released top's final netlist and DEF, built from the released RTL and flow
ECO_RELEASED_SUMS := eco/released.sha256

# Patched copies of the RTL and bench, and the design file that names them. With
# ECO_RTL_PATCHES empty the copy holds the released RTL with the new bench, which must fail.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 eco/design.py designs/rqd_top.json $(ECO_SOURCE) $(ECO_DESIGN)

# synthesis of the patched RTL, the netlist that sign-off proves the patched top against
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_VERILOG = $(abspath $(filter-out %/rqd_clock_gate.sv $(patsubst $(ECO_SOURCE)/%,%,$(ECO_RTL_FILES)),$(wildcard rtl/*.sv)) \
	$(ECO_RTL_FILES) flow/synth/rqd_clock_gate.v $(wildcard macros/*.sv))
eco-synth: TOP_VIEWS = $(TOP_FINAL_VIEWS)
eco-synth: eco-source
	$(TOP_ORFS) WORK_HOME=$(abspath $(ECO_SYNTH)) VERILOG_FILES='$(ECO_VERILOG)' synth

# The released database must be the one the release was signed off on.
eco-released-check:
	cd $(TOP_RESULTS) && sha256sum --check --strict $(abspath $(ECO_RELEASED_SUMS))

# The ECO starts from a copy of the released final database and its extracted parasitics;
# the final report, GDS and corner reports follow as after the flow's own ECO rounds.
ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
eco-top: TOP_VIEWS = $(TOP_FINAL_VIEWS)
eco-top: eco-released-check
	rm -rf $(TOP_ECO_RESULTS) $(TOP_BUILD)/logs/asap7/rqd_top/eco $(TOP_BUILD)/reports/asap7/rqd_top/eco
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(RQD_ROOT)/flow/rqd_top/eco_ring_write.tcl RUN_LOG_NAME_STEM=6_0_eco_ring_write
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds PARTITION_GDS='$(TOP_PARTITION_GDS)'
	$(call top_corner_report,slow,func) FLOW_VARIANT=eco
	$(call top_corner_report,fast,func) FLOW_VARIANT=eco
	$(call top_corner_report,slow,shift) FLOW_VARIANT=eco
	$(call top_corner_report,fast,shift) FLOW_VARIANT=eco

eco: eco-synth eco-top

.PHONY: eco eco-source eco-synth eco-released-check eco-top
