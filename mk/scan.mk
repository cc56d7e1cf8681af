SCAN_LEVELS := voq_port hihi_voq
SCAN_STAGE ?= place
SCAN_MOST_FLOPS := 450
SCAN_BUILD ?= $(BUILD)/scan_shift
# _eco shifts the chains of the eco levels, whose databases lie beside those of release 1.1
SCAN_SUFFIX ?=

# SCAN_NETLIST can name a modified copy of the netlist that the level's stage database gives, and
# SCAN_PORT_NETLIST one of the partition netlist that the top links as voq_port
SCAN_NETLIST ?=
SCAN_PORT_NETLIST ?=

.PHONY: $(addprefix scan-shift-,$(SCAN_LEVELS))

# cell models from the kit's typical Liberty. the clock gates have no function there, so their
# model comes with the project's own simulation models.
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))

# both levels' shifts can build it side by side, so each writes a copy of its own first
$(SCAN_BUILD)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(@D)
	copy=$@.$$$$.tmp; TMPDIR=/tmp yosys -q -l $$copy.log \
		-p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $$copy" \
		&& mv $$copy.log $(SCAN_BUILD)/cells.log && mv $$copy $@

# trace of one level's chains from its stage database into folder 2, with the partition's trace
# in folder 3 for the top
define scan_trace
	mkdir -p $(2)
	set -o pipefail; SCAN_DB=$(BUILD)/$(1)$(SCAN_SUFFIX)/$(SCAN_STAGE).odb SCAN_DIR=$(2) SCAN_PARTITION=$(3) \
		openroad -threads 4 -no_init -no_splash -exit scripts/scan_shift.tcl 2>&1 | tee $(2)/chains.log
endef

# shift through the level in folder 1, built from the netlists in 2
define scan_simulation
	iverilog -g2012 -s scan_shift_tb -I $(1) -P scan_shift_tb.MAX_LENGTH=$(SCAN_MOST_FLOPS) -o $(1)/scan_shift.vvp \
		$(2) $(1)/scan_design.v $(SCAN_BUILD)/cells.v $(SIM_MODELS) tests/scan_shift_tb.sv > $(1)/build.log 2>&1 \
		|| { echo "scan: the netlists do not compile or link"; head -n 20 $(1)/build.log; exit 1; }
	set -o pipefail; timeout $(3) vvp -n $(1)/scan_shift.vvp 2>&1 | grep -v 'finish called' | tee $(1)/scan_shift.log
	grep -q '^SCAN PASS' $(1)/scan_shift.log
endef

SCAN_INPUTS := $(SCAN_BUILD)/cells.v $(SIM_MODELS) scripts/scan_shift.tcl tests/scan_shift_tb.sv

# each reads whatever the stage databases hold, so a missing database fails here instead of being
# rebuilt. the top traces the partition again into its own folder, so both targets can run at once.
scan-shift-voq_port: $(SCAN_INPUTS)
	$(call scan_trace,voq_port,$(SCAN_BUILD)/voq_port,)
	$(call scan_simulation,$(SCAN_BUILD)/voq_port,$(or $(SCAN_NETLIST),$(SCAN_BUILD)/voq_port/netlist.v),300)

scan-shift-hihi_voq: $(SCAN_INPUTS)
	$(call scan_trace,voq_port,$(SCAN_BUILD)/hihi_voq/voq_port,)
	$(call scan_trace,hihi_voq,$(SCAN_BUILD)/hihi_voq,$(SCAN_BUILD)/hihi_voq/voq_port)
	$(call scan_simulation,$(SCAN_BUILD)/hihi_voq,$(or $(SCAN_NETLIST),$(SCAN_BUILD)/hihi_voq/netlist.v) \
		$(or $(SCAN_PORT_NETLIST),$(SCAN_BUILD)/hihi_voq/voq_port/netlist.v),1800)
