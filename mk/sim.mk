DESIGN_JSON := design.json
design_field = $(shell python3 -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')

DESIGN_FILES := $(call design_field,["files"])
BENCH_FILES := $(call design_field,["bench"]["files"])
BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH_PERIOD := $(call design_field,["clocks"][0]["period_ns"])
SIM_MODELS := sim/fakeram_256x128.v sim/fakeregfile_128x64.v sim/ICGx2_ASAP7_75t_R.v

# the sign-off command's verilator options
VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique

BENCH_BUILD := $(BUILD)/bench
BENCH_PROGRAM := $(BENCH_BUILD)/obj/bench
BENCH_START ?=

.PHONY: bench bench-build xcheck

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(DESIGN_JSON) $(DESIGN_FILES) $(SIM_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary $(VERILATOR_FLAGS) -j 4 --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/obj -o bench \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(DESIGN_FILES) $(SIM_MODELS) $(BENCH_FILES) \
		> $(BENCH_BUILD)/build.log 2>&1 || (grep -m 10 '%Error' $(BENCH_BUILD)/build.log; exit 1)

# every run from the repository root, the clock period last; a run passes on a last line of BENCH PASS
bench: $(BENCH_PROGRAM)
	@python3 -c 'import json; [print(entry) for entry in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' \
		> $(BENCH_BUILD)/runs.txt
	@failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g'); \
		log=$(BENCH_BUILD)/run.$$name.log; \
		start=$$(date +%s%N); \
		timeout 600 $(BENCH_PROGRAM) +verilator+seed+1 $(BENCH_START) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		code=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
			printf '%-24s PASS  %6d ms\n' "$$name" "$$milliseconds"; \
		else \
			printf '%-24s FAIL  %6d ms  %s\n' "$$name" "$$milliseconds" "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || echo "$$last")"; \
			failed=$$((failed + 1)); \
		fi; \
		grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done < $(BENCH_BUILD)/runs.txt; \
	test $$failed -eq 0

# four-state simulation from reset; XCHECK_FILES can name a modified copy of the design
XCHECK_BUILD ?= $(BUILD)/xcheck
XCHECK_FILES ?= $(DESIGN_FILES)

xcheck: $(DESIGN_JSON) $(XCHECK_FILES) $(SIM_MODELS) tests/xcheck_tb.sv
	mkdir -p $(XCHECK_BUILD)
	iverilog -g2012 -s xcheck_tb -o $(XCHECK_BUILD)/xcheck.vvp $(XCHECK_FILES) $(SIM_MODELS) tests/xcheck_tb.sv \
		> $(XCHECK_BUILD)/build.log 2>&1 || (head -n 20 $(XCHECK_BUILD)/build.log; exit 1)
	timeout 900 vvp -n $(XCHECK_BUILD)/xcheck.vvp > $(XCHECK_BUILD)/xcheck.log 2>&1; \
		grep -m 20 -e 'XCHECK' $(XCHECK_BUILD)/xcheck.log; \
		grep -q '^XCHECK PASS' $(XCHECK_BUILD)/xcheck.log && ! grep -q 'XCHECK FAIL' $(XCHECK_BUILD)/xcheck.log
