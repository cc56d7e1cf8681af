FLOW_HOME ?= /opt/orfs/flow
SYNTH_LEVELS := voq_port hihi_voq
SYNTH_LIB := $(BUILD)/synth_lib

# abc delay target and the area weight that keeps slvt to the critical paths
# targets below 400 ps give the same partition netlist, and a weight of 1.0 lets slvt take 6% of its cells
# for 46 ps on its one worst path
SYNTH_DELAY_PS ?= 400
SYNTH_SLVT_WEIGHT ?= 1.5

# the top takes the partition as a black box, since it is hardened on its own
SYNTH_BLACKBOX_voq_port :=
SYNTH_BLACKBOX_hihi_voq := voq_port

# rtl of a level: the rtl/ entries of its design json, else every file in rtl/
SYNTH_DESIGN_voq_port := designs/voq_port.json
SYNTH_DESIGN_hihi_voq := design.json
synth_files = $(shell tclsh flow/lib/synth_files.tcl $(SYNTH_DESIGN_$(1)))
synth_blackbox_files = $(if $(SYNTH_BLACKBOX_$(1)),$(call synth_files,$(SYNTH_BLACKBOX_$(1))))

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix synth-timing-,$(SYNTH_LEVELS)) synth-force
synth: $(addprefix synth-,$(SYNTH_LEVELS))

synth-voq_port: $(BUILD)/voq_port/synth.v
synth-hihi_voq: $(BUILD)/hihi_voq/synth.v

synth-timing-voq_port: $(BUILD)/voq_port/synth_timing_func.txt $(BUILD)/voq_port/synth_timing_shift.txt
synth-timing-hihi_voq: $(BUILD)/hihi_voq/synth_timing_func.txt $(BUILD)/hihi_voq/synth_timing_shift.txt

# content stamps, rewritten only when what they cover changes, so a touched file alone rebuilds nothing
$(SYNTH_LIB)/inputs.md5: synth-force
	@mkdir -p $(@D)
	@(md5sum flow/lib/synth_liberty.tcl; echo $(FLOW_HOME) $(SYNTH_SLVT_WEIGHT)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# only the two levels' own folders synthesize, so a trial folder such as build/trial/voq_port takes the
# netlist copied into it
SYNTH_STAMPS := $(foreach level,$(SYNTH_LEVELS),$(BUILD)/$(level)/synth.md5)
.PRECIOUS: $(SYNTH_STAMPS)
$(SYNTH_STAMPS): $(BUILD)/%/synth.md5: $(SYNTH_LIB)/inputs.md5 synth-force
	@mkdir -p $(@D)
	@(md5sum $(sort $(call synth_files,$*) $(call synth_blackbox_files,$*)) flow/synth.tcl flow/lib/synth_files.tcl $(SYNTH_LIB)/inputs.md5; \
	echo $(SYNTH_DELAY_PS) $(SYNTH_BLACKBOX_$*)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_LIB)/done: $(SYNTH_LIB)/inputs.md5
	tclsh flow/lib/synth_liberty.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM $(SYNTH_LIB) $(SYNTH_SLVT_WEIGHT)
	touch $@

$(BUILD)/%/synth.v $(BUILD)/%/synth_stat.txt: $(BUILD)/%/synth.md5 $(SYNTH_LIB)/done
	TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) SYNTH_TOP=$* SYNTH_OUT=$(BUILD)/$* SYNTH_LIB=$(SYNTH_LIB) \
	SYNTH_FILES="$(call synth_files,$*)" SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) \
	SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$*)" SYNTH_BLACKBOX_FILES="$(call synth_blackbox_files,$*)" \
	yosys -q -l $(BUILD)/$*/synth.log -c flow/synth.tcl
	cat $(BUILD)/$*/synth_stat.txt

# one sta session a mode, since a session keeps the constraints it has read
define synth_timing_rule
$$(BUILD)/%/synth_timing_$(1).txt: $$(BUILD)/%/synth.v constraints/%/$(1).sdc constraints/common.sdc constraints/voq_port/wire_inputs.sdc flow/lib/synth_timing.tcl
	FLOW_HOME=$$(FLOW_HOME) SYNTH_TOP=$$* SYNTH_OUT=$$(BUILD)/$$* SYNTH_MODE=$(1) SYNTH_MODELS="$$(SYNTH_MODELS_$$*)" \
	sta -no_init -no_splash -exit flow/lib/synth_timing.tcl > $$(BUILD)/$$*/synth_timing_$(1).log 2>&1
	grep -E "^(wns|tns|worst)|^Warning" $$@
endef
$(foreach mode,func shift,$(eval $(call synth_timing_rule,$(mode))))

# the top is timed through a model of the partition written from its synthesized netlist
SYNTH_MODELS_hihi_voq := $(BUILD)/voq_port/synth_model.lib
$(BUILD)/voq_port/synth_model.lib: $(BUILD)/voq_port/synth_timing_func.txt ;
$(BUILD)/hihi_voq/synth_timing_func.txt $(BUILD)/hihi_voq/synth_timing_shift.txt: $(SYNTH_MODELS_hihi_voq)
