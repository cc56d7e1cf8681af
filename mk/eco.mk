# release 1.2: the frozen rtl/ and tb/ stay as they are, and the patches in eco/ apply to a copy
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-src
eco-src: $(ECO_SRC)/done

# steps side by side stamp at once, so each writes its own scratch file and renames it
$(ECO_SRC)/inputs.md5: flow-force
	@mkdir -p $(@D)
	@tmp=$$(mktemp $@.XXXXXX) && { md5sum $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)) > $$tmp || { rm -f $$tmp; exit 1; }; } && \
	if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi

$(ECO_SRC)/done: $(ECO_SRC)/inputs.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# synthesis of the patched rtl, the netlist that the eco levels' equivalence reads
ECO_PORT := $(BUILD)/voq_port_eco
ECO_TOP := $(BUILD)/hihi_voq_eco
eco_rtl = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(1)"))["files"] if "/rtl/" in f))')
ECO_PORT_RTL := $(call eco_rtl,designs/voq_port_eco.json)
ECO_TOP_RTL := $(call eco_rtl,designs/hihi_voq_eco.json)

.PHONY: eco-synth eco-voq_port eco-hihi_voq eco-abstract-voq_port
eco-synth: $(ECO_PORT)/synth.v $(ECO_TOP)/synth.v

define eco_synth
	mkdir -p $(2)
	TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_LIB=$(SYNTH_LIB) \
	SYNTH_FILES="$(3)" SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) SYNTH_BLACKBOX="$(4)" SYNTH_BLACKBOX_FILES="$(5)" \
	yosys -q -l $(2)/synth.log -c flow/synth.tcl
	cat $(2)/synth_stat.txt
endef

$(ECO_PORT)/synth.md5: $(ECO_SRC)/done $(SYNTH_LIB)/inputs.md5 flow/synth.tcl designs/voq_port_eco.json flow-force
	$(content_stamp)

$(ECO_PORT)/synth.v: $(ECO_PORT)/synth.md5 $(SYNTH_LIB)/done
	$(call eco_synth,voq_port,$(ECO_PORT),$(ECO_PORT_RTL),,)

$(ECO_TOP)/synth.md5: $(ECO_SRC)/done $(SYNTH_LIB)/inputs.md5 flow/synth.tcl designs/hihi_voq_eco.json flow-force
	$(content_stamp)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.md5 $(SYNTH_LIB)/done
	$(call eco_synth,hihi_voq,$(ECO_TOP),$(ECO_TOP_RTL),voq_port,$(ECO_PORT_RTL))

# the top's reference for equivalence: release 1.1's synthesis with the fan-in of the changed
# registers from the patched one, written in two sessions since each holds one netlist
$(ECO_TOP)/reference.v: $(ECO_TOP)/synth.v $(TOP_BUILD)/synth.v $(TOP_VIEWS) flow/eco/reference.tcl flow/eco/saturate.tcl
	REFERENCE_MODE=cone REFERENCE_CONE=$(ECO_TOP)/reference_cone.tcl REFERENCE_NETLIST=$(ECO_TOP)/synth.v \
		$(OPENROAD) flow/eco/reference.tcl > $(ECO_TOP)/reference.log 2>&1 || { tail -n 5 $(ECO_TOP)/reference.log; exit 1; }
	REFERENCE_MODE=apply REFERENCE_CONE=$(ECO_TOP)/reference_cone.tcl REFERENCE_NETLIST=$(TOP_BUILD)/synth.v \
		REFERENCE_OUT=$@.tmp $(OPENROAD) flow/eco/reference.tcl >> $(ECO_TOP)/reference.log 2>&1 || { tail -n 5 $(ECO_TOP)/reference.log; exit 1; }
	grep '^reference:' $(ECO_TOP)/reference.log
	mv $@.tmp $@

# the eco stages on the signed-off databases of release 1.1, eight threads for the router
eco-voq_port: $(ECO_PORT)/synth.v $(ECO_PORT)/final.gds
eco-hihi_voq: $(ECO_TOP)/reference.v $(ECO_TOP)/final.gds
eco-abstract-voq_port: $(ECO_PORT)/abstract/voq_port.lef $(foreach corner,$(PORT_CORNERS),$(ECO_PORT)/abstract/voq_port_$(corner).lib)

$(ECO_PORT)/saturate.md5: $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.spef $(PORT_TIMING) flow/voq_port/session.tcl \
		flow/lib/eco.tcl flow/eco/saturate.tcl flow/eco/voq_port.tcl flow-force
	$(content_stamp)

$(ECO_PORT)/final.odb $(ECO_PORT)/final.def $(ECO_PORT)/final.spef &: $(ECO_PORT)/saturate.md5
	$(call run_stage,flow/eco/voq_port.tcl,ECO_START=$(PORT_BUILD)/final PORT_BUILD=$(ECO_PORT),$(ECO_PORT)/saturate.log,8)

$(ECO_PORT)/final.gds: $(ECO_PORT)/final.def
	$(call stream_gds,voq_port,$<,$@,$(KIT_GDS),$(KIT_LEFS))

# the partition's views, each corner in a session of its own
$(ECO_PORT)/abstract.md5: $(ECO_PORT)/final.odb $(ECO_PORT)/final.spef $(PORT_SETUP) flow/voq_port/abstract.tcl flow-force
	$(content_stamp)

$(ECO_PORT)/abstract/voq_port.lef: $(ECO_PORT)/abstract.md5
	@mkdir -p $(@D)
	$(call run_stage,flow/voq_port/abstract.tcl,PORT_BUILD=$(ECO_PORT) ABSTRACT_SOURCE=final ABSTRACT_VIEW=lef,$(ECO_PORT)/abstract/lef.log)

$(ECO_PORT)/abstract/voq_port_%.lib: $(ECO_PORT)/abstract.md5
	@mkdir -p $(@D)
	$(call run_stage,flow/voq_port/abstract.tcl,PORT_BUILD=$(ECO_PORT) ABSTRACT_SOURCE=final ABSTRACT_VIEW=$*,$(ECO_PORT)/abstract/$*.log)

# the top keeps its partition master, so the changed partition must keep the abstract of release 1.1
ECO_PORT_VIEWS := $(ECO_PORT)/abstract/voq_port.lef $(foreach corner,$(PORT_CORNERS),$(ECO_PORT)/abstract/voq_port_$(corner).lib)

$(ECO_TOP)/saturate.md5: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(ECO_PORT_VIEWS) $(TOP_TIMING) flow/lib/eco.tcl \
		flow/eco/saturate.tcl flow/eco/hihi_voq.tcl flow-force
	$(content_stamp)

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.spef &: $(ECO_TOP)/saturate.md5
	cmp $(PORT_ABSTRACT)/voq_port.lef $(ECO_PORT)/abstract/voq_port.lef
	$(call run_stage,flow/eco/hihi_voq.tcl,ECO_START=$(TOP_BUILD)/final TOP_BUILD=$(ECO_TOP) PORT_ABSTRACT=$(ECO_PORT)/abstract,$(ECO_TOP)/saturate.log,8)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_PORT)/final.gds $(KIT_GDS)
	$(call stream_gds,hihi_voq,$<,$@,$(ECO_PORT)/final.gds $(KIT_GDS),$(KIT_LEFS) $(ECO_PORT)/abstract/voq_port.lef)

# pictures of both eco levels, the new cells drawn larger in their own colour
.PHONY: picture-eco
picture-eco: $(ECO_PORT)/final.png $(ECO_TOP)/final.png

$(ECO_PORT)/final.png: $(ECO_PORT)/final.def flow/lib/picture.py
	PICTURE_MARK=eco_ PICTURE_MARK_HALO=1.5 $(PYTHON_EXE) flow/lib/picture.py $< $@

$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/lib/picture.py
	PICTURE_MARK=eco_ PICTURE_MARK_HALO=4 $(PYTHON_EXE) flow/lib/picture.py $< $@ $(abspath $(ECO_PORT)/abstract/voq_port.lef)

# drc of what each eco changed: the flow's deck on every changed place, before and after the eco.
# the top's comparison leaves the partitions' contents out, which the partition's comparison covers.
# V1.S.4 and M4.S.5 are listed, not failed: the router's two diagonal vias onto a cell's pins break
# the first wherever a wire's end cap on them changes, and wire ends on adjacent M4 tracks that
# overlap by less than 44 nm break the second, which the technology LEF does not give the router.
# the frozen windows hold 109 and 332 markers of them.
ECO_DRC := $(BUILD)/eco_drc
ECO_DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
ECO_DRC_ALLOW := --allow V1.S.4 --allow M4.S.5
.PHONY: eco-drc
eco-drc: $(ECO_DRC)/voq_port/passed $(ECO_DRC)/hihi_voq/passed

$(ECO_DRC)/voq_port/passed: $(PORT_BUILD)/final.gds $(ECO_PORT)/final.gds scripts/eco_drc.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_drc.py --frozen $(PORT_BUILD)/final.gds --eco $(ECO_PORT)/final.gds \
		--top voq_port $(ECO_DRC_ALLOW) --deck $(ECO_DRC_DECK) --out $(@D)
	touch $@

$(ECO_DRC)/hihi_voq/passed: $(TOP_BUILD)/final.gds $(ECO_TOP)/final.gds scripts/eco_drc.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_drc.py --frozen $(TOP_BUILD)/final.gds --eco $(ECO_TOP)/final.gds \
		--top hihi_voq --skip voq_port $(ECO_DRC_ALLOW) --deck $(ECO_DRC_DECK) --out $(@D)
	touch $@
