SCAN_LEVELS := voq_port hihi_voq
SCAN_STAGE ?= place
SCAN_MOST_FLOPS := 450
SCAN_BUILD ?= $(BUILD)/scan_shift

# SCAN_NETLIST can name a modified copy of the netlist that the stage database gives
SCAN_NETLIST ?=

.PHONY: $(addprefix scan-shift-,$(SCAN_LEVELS))

# cell models from the kit's typical Liberty. the clock gates have no function there, so their
# model comes with the project's own simulation models.
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))

$(SCAN_BUILD)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(SCAN_BUILD)/cells.log \
		-p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp'
	mv $@.tmp $@

# reads whatever the level's stage database holds, so a missing database fails here instead of being rebuilt
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: $(SCAN_BUILD)/cells.v $(SIM_MODELS) scripts/scan_shift.tcl tests/scan_shift_tb.sv
	mkdir -p $(SCAN_BUILD)/$*
	set -o pipefail; SCAN_DB=$(BUILD)/$*/$(SCAN_STAGE).odb SCAN_DIR=$(SCAN_BUILD)/$* \
		openroad -threads 4 -no_init -no_splash -exit scripts/scan_shift.tcl 2>&1 | tee $(SCAN_BUILD)/$*/chains.log
	iverilog -g2012 -s scan_shift_tb -I $(SCAN_BUILD)/$* -P scan_shift_tb.MAX_LENGTH=$(SCAN_MOST_FLOPS) \
		-o $(SCAN_BUILD)/$*/scan_shift.vvp $(or $(SCAN_NETLIST),$(SCAN_BUILD)/$*/netlist.v) \
		$(SCAN_BUILD)/$*/scan_design.v $(SCAN_BUILD)/cells.v $(SIM_MODELS) tests/scan_shift_tb.sv \
		> $(SCAN_BUILD)/$*/build.log 2>&1 || (head -n 20 $(SCAN_BUILD)/$*/build.log; exit 1)
	set -o pipefail; timeout 300 vvp -n $(SCAN_BUILD)/$*/scan_shift.vvp 2>&1 | grep -v 'finish called' | tee $(SCAN_BUILD)/$*/scan_shift.log
	grep -q '^SCAN PASS' $(SCAN_BUILD)/$*/scan_shift.log
