# Top-level testbench: build once with Verilator, then every run

BENCH_BUILD := $(BUILD)/bench
BENCH_BINARY := $(BENCH_BUILD)/obj/Vrqd_tb
BENCH_DESIGN := designs/rqd_top.json
BENCH_PERIOD := 0.9697

# RTL as the design file lists it, else every RTL file with the package first, then the macro model
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))' 2> /dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/rqd_pkg.sv $(filter-out rtl/rqd_pkg.sv,$(wildcard rtl/*.sv))
endif
BENCH_RTL += $(wildcard macros/*.sv)
BENCH_FILES := model/rqd_model_pkg.sv tb/rqd_tb.sv

# one run per entry, plusargs joined by commas as the sign-off tool names them
BENCH_RUNS := test=workload test=idle test=random,seed=1 test=random,seed=2 test=resets \
	test=transfer test=stall test=sequences test=burst test=wake \
	test=cold,seed=5,verilator+rand+reset+2,verilator+seed+5 \
	test=cold,first=both,seed=3,verilator+rand+reset+2,verilator+seed+3

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--top-module rqd_tb -Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| (tail -40 $(BENCH_BUILD)/build.log; exit 1)

# A run passes when its last line before Verilator's own closing report is
# BENCH PASS and no line says BENCH FAIL.
bench_run = $(BENCH_BINARY) +$(subst $(comma), +,$(1)) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$(1).log 2>&1; \
	status=$$?; verdict=$$(sed '/^- \(.*: Verilog \$$finish\|S i m u l a t i o n\)/,$$d' $(BENCH_BUILD)/$(1).log | grep -v '^FIGURE ' | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$(1).log; \
	then echo "pass  $(1)"; else echo "FAIL  $(1)  (see $(BENCH_BUILD)/$(1).log)"; false; fi

comma := ,

bench: $(BENCH_BINARY)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-one RUN=$$run || failed=1; \
	done; exit $$failed

bench-one: $(BENCH_BINARY)
	@$(call bench_run,$(RUN))
	@grep '^FIGURE' $(BENCH_BUILD)/$(RUN).log || true

.PHONY: bench bench-one
