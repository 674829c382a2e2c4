# Four-state reset simulation and scan shift simulation

CHECKS_BUILD := $(BUILD)/checks

# reset: word-level RTL, then the synthesised netlists with the kit's cell models
# XRESET_RTL_FILES replace the RTL files of their names and XRESET_TOP_NETLIST the top's
# netlist (the ECO's).
xreset:
	checks/xreset/xreset.sh rtl $(CHECKS_BUILD)/xreset/rtl $(XRESET_RTL_FILES)
	XRESET_TOP_NETLIST=$(XRESET_TOP_NETLIST) checks/xreset/xreset.sh netlist $(CHECKS_BUILD)/xreset/netlist

# The reset of resync_wait is removed from a copy of the replay control, so feed_resync
# stays X after reset and the check must fail. A reset of 10 ns spans one ring edge, which
# leaves ring_out_valid X at RE0, so the check must fail on that too.
XRESET_MUTANT := $(CHECKS_BUILD)/xreset/selftest/rqd_replay_control.sv
XRESET_SHORT_RESET := 10000

xreset-selftest:
	mkdir -p $(dir $(XRESET_MUTANT))
	sed "0,/resync_wait <= 1'b0;/{/resync_wait <= 1'b0;/d}" rtl/rqd_replay_control.sv > $(XRESET_MUTANT)
	! cmp -s rtl/rqd_replay_control.sv $(XRESET_MUTANT)
	if checks/xreset/xreset.sh rtl $(CHECKS_BUILD)/xreset/selftest $(XRESET_MUTANT); then \
	  echo "xreset-selftest: the check passed a design without that reset"; false; fi
	grep -q '^xreset: feed_resync\[0\] is x at edge E0+0 ' $(CHECKS_BUILD)/xreset/selftest/run.log
	@echo "xreset-selftest: the design without that reset failed as expected"
	if XRESET_RESET_LOW=$(XRESET_SHORT_RESET) checks/xreset/xreset.sh rtl $(CHECKS_BUILD)/xreset/selftest_short; then \
	  echo "xreset-selftest: the check passed a reset of $(XRESET_SHORT_RESET) ps"; false; fi
	grep -q '^xreset: ring_out_valid is x at edge RE0+0 ' $(CHECKS_BUILD)/xreset/selftest_short/run.log
	@echo "xreset-selftest: the reset of $(XRESET_SHORT_RESET) ps failed as expected"

# scan: LEVEL and a stitched NETLIST, else one written from the level's placed database
LEVEL ?= rqd_lane
NETLIST ?= $(CHECKS_BUILD)/scan/$(LEVEL).placed.v
SCAN_REQUIRED_rqd_lane := 0 1
SCAN_REQUIRED_rqd_decider := 0 1
SCAN_REQUIRED_rqd_top := 10 11 12

# $(1) level: its netlist is written afresh from the placed database, which no rule here rebuilds
write_placed_netlist = mkdir -p $(CHECKS_BUILD)/scan && SCAN_ODB=$(BUILD)/$(1)/placed.odb \
	SCAN_NETLIST=$(CHECKS_BUILD)/scan/$(1).placed.v openroad -no_init -no_splash -exit -threads 1 \
	checks/scan/write_netlist.tcl

scan-shift:
	$(if $(filter command line,$(origin NETLIST)),,$(call write_placed_netlist,$(LEVEL)))
	checks/scan/scan_shift.sh $(LEVEL) $(NETLIST) $(CHECKS_BUILD)/scan/$(LEVEL) "$(SCAN_REQUIRED_$(LEVEL))"

# One copy has a scan input tied low, which breaks the chain for the trace. The other has
# a scan enable tied low, which only the shift itself can find.
SCAN_SELFTEST_NETLIST := $(CHECKS_BUILD)/scan/rqd_lane.placed.v

scan-selftest:
	$(call write_placed_netlist,rqd_lane)
	for pin in SI SE; do \
	  checks/scan/break_link.py $(SCAN_SELFTEST_NETLIST) $(CHECKS_BUILD)/scan/selftest_$$pin.v $$pin || exit 1; \
	  if checks/scan/scan_shift.sh rqd_lane $(CHECKS_BUILD)/scan/selftest_$$pin.v \
	       $(CHECKS_BUILD)/scan/selftest_$$pin "0 1"; then \
	    echo "scan-selftest: the check passed a chain with $$pin tied low"; exit 1; \
	  else echo "scan-selftest: $$pin tied low failed as expected"; fi; \
	done

.PHONY: xreset xreset-selftest scan-shift scan-selftest
