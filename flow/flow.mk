# floorplan, placement and views of the partition voq_port, and the stages of the top hihi_voq

# four threads in every session, so that a stage repeats exactly
OPENROAD := openroad -threads 4 -no_init -no_splash -exit
PYTHON_EXE ?= python3
FLOW_LIB := $(filter-out flow/lib/synth_% flow/lib/eco.tcl,$(wildcard flow/lib/*.tcl))

PORT_BUILD ?= $(BUILD)/voq_port
PORT_NETLIST ?= $(PORT_BUILD)/synth.v
PORT_SDC ?= constraints/voq_port/func.sdc
export PORT_BUILD PORT_NETLIST PORT_SDC

TOP_BUILD ?= $(BUILD)/hihi_voq
export TOP_BUILD
PORT_CORNERS := slow typical fast
PORT_VIEWS := $(PORT_BUILD)/abstract/voq_port.lef $(foreach corner,$(PORT_CORNERS),$(PORT_BUILD)/abstract/voq_port_$(corner).lib)

.PHONY: floorplan-voq_port place-voq_port groute-voq_port abstract-voq_port picture-voq_port
.PHONY: cts-voq_port route-voq_port eco-voq_port final-voq_port gds-voq_port
.PHONY: floorplan-hihi_voq place-hihi_voq groute-hihi_voq cts-hihi_voq repair-hihi_voq route-hihi_voq eco-hihi_voq split-hihi_voq final-hihi_voq
.PHONY: gds-hihi_voq picture-hihi_voq flow-force

floorplan-voq_port: $(PORT_BUILD)/floorplan.odb
place-voq_port: $(PORT_BUILD)/place.odb
groute-voq_port: $(PORT_BUILD)/groute.odb
abstract-voq_port: $(PORT_VIEWS)
cts-voq_port: $(PORT_BUILD)/cts.odb
route-voq_port: $(PORT_BUILD)/route.odb
eco-voq_port: $(PORT_BUILD)/eco.odb
final-voq_port: $(PORT_BUILD)/final.odb
gds-voq_port: $(PORT_BUILD)/final.gds
picture-voq_port: $(PORT_BUILD)/place.png

floorplan-hihi_voq: $(TOP_BUILD)/floorplan.odb
place-hihi_voq: $(TOP_BUILD)/place.odb
groute-hihi_voq: $(TOP_BUILD)/groute.odb
cts-hihi_voq: $(TOP_BUILD)/cts.odb
repair-hihi_voq: $(TOP_BUILD)/repair.odb
route-hihi_voq: $(TOP_BUILD)/route.odb
eco-hihi_voq: $(TOP_BUILD)/eco.odb
split-hihi_voq: $(TOP_BUILD)/split.odb
final-hihi_voq: $(TOP_BUILD)/final.odb
gds-hihi_voq: $(TOP_BUILD)/final.gds
picture-hihi_voq: $(TOP_BUILD)/final.png

# a stage's stamp is rewritten only when the content of its inputs changes, so a file that is
# touched but not changed reruns nothing. makes side by side may stamp at once, so each writes
# its own scratch file and renames it over the stamp
define content_stamp
	@mkdir -p $(@D)
	@tmp=$$(mktemp $@.XXXXXX) && { md5sum $(filter-out flow-force,$^) > $$tmp || { rm -f $$tmp; exit 1; }; } && \
	if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi
endef

# one session a stage, its log beside its database
define run_stage
	set -o pipefail; $(2) $(if $(4),$(subst -threads 4,-threads $(4),$(OPENROAD)),$(OPENROAD)) $(1) 2>&1 | tee $(3)
endef

PORT_SETUP := flow/voq_port/setup.tcl $(FLOW_LIB) $(PORT_SDC) constraints/common.sdc constraints/voq_port/wire_inputs.sdc

$(PORT_BUILD)/floorplan.md5: $(PORT_NETLIST) $(PORT_SETUP) flow/voq_port/floorplan.tcl flow/voq_port/pdn.tcl flow-force
	$(content_stamp)

$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/floorplan.md5
	$(call run_stage,flow/voq_port/floorplan.tcl,,$(PORT_BUILD)/floorplan.log)

$(PORT_BUILD)/place.md5: $(PORT_BUILD)/floorplan.odb $(PORT_SETUP) flow/voq_port/place.tcl flow/voq_port/scan.tcl flow-force
	$(content_stamp)

$(PORT_BUILD)/place.odb $(PORT_BUILD)/place.def &: $(PORT_BUILD)/place.md5
	$(call run_stage,flow/voq_port/place.tcl,,$(PORT_BUILD)/place.log)

$(PORT_BUILD)/groute.md5: $(PORT_BUILD)/place.odb $(PORT_SETUP) flow/voq_port/groute.tcl flow-force
	$(content_stamp)

$(PORT_BUILD)/groute.odb: $(PORT_BUILD)/groute.md5
	$(call run_stage,flow/voq_port/groute.tcl,,$(PORT_BUILD)/groute.log)

# clock tree, routing and fill, each stage from the database of the one before
PORT_TIMING := $(PORT_SETUP) flow/voq_port/corners.tcl

$(PORT_BUILD)/cts.md5: $(PORT_BUILD)/place.odb $(PORT_TIMING) flow/voq_port/session.tcl flow/voq_port/cts.tcl flow/voq_port/clock.tcl flow-force
	$(content_stamp)

$(PORT_BUILD)/cts.odb: $(PORT_BUILD)/cts.md5
	$(call run_stage,flow/voq_port/cts.tcl,,$(PORT_BUILD)/cts.log)

$(PORT_BUILD)/route.md5: $(PORT_BUILD)/cts.odb $(PORT_TIMING) flow/voq_port/session.tcl flow/voq_port/pdn.tcl flow/voq_port/route.tcl flow-force
	$(content_stamp)

# eight threads for the router, a fixed count so that a route repeats exactly, in the eco too
$(PORT_BUILD)/route.odb $(PORT_BUILD)/route.spef &: $(PORT_BUILD)/route.md5
	$(call run_stage,flow/voq_port/route.tcl,,$(PORT_BUILD)/route.log,8)

# the eco reads the routed database with its extraction
$(PORT_BUILD)/eco.md5: $(PORT_BUILD)/route.odb $(PORT_BUILD)/route.spef $(PORT_TIMING) flow/voq_port/session.tcl \
		flow/voq_port/eco.tcl flow/lib/eco.tcl flow-force
	$(content_stamp)

$(PORT_BUILD)/eco.odb: $(PORT_BUILD)/eco.md5
	$(call run_stage,flow/voq_port/eco.tcl,,$(PORT_BUILD)/eco.log,8)

$(PORT_BUILD)/final.md5: $(PORT_BUILD)/eco.odb $(PORT_TIMING) flow/voq_port/session.tcl flow/voq_port/final.tcl flow-force
	$(content_stamp)

$(PORT_BUILD)/final.odb $(PORT_BUILD)/final.def &: $(PORT_BUILD)/final.md5
	$(call run_stage,flow/voq_port/final.tcl,,$(PORT_BUILD)/final.log)

# the stream reads its LEFs from a copy of the platform's technology file with absolute paths, since
# the copy's relative ones count from the DEF's folder. the macros have no layout and stay empty.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# stream of design 1 from DEF 2 into 3, with the cell layouts 4 and the LEFs 5
define stream_gds
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(5),<lef-files>$(abspath $(lef))</lef-files>)|' $(KIT_DIR)/KLayout/asap7.lyt > $(dir $(3))klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(4)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(dir $(3))klayout.lyt -rd out_file=$(3:.gds=.tmp.gds) \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(dir $(3))gds.log
	mv $(3:.gds=.tmp.gds) $(3)
endef

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.def
	$(call stream_gds,voq_port,$<,$@,$(KIT_GDS),$(KIT_LEFS))

# utilization of the netlist with scan flops over the floorplan's core, the figure of RTL freeze
.PHONY: freeze-utilization
freeze-utilization: $(PORT_BUILD)/floorplan.odb scripts/freeze_utilization.tcl
	set -o pipefail; $(OPENROAD) scripts/freeze_utilization.tcl 2>&1 | tee $(PORT_BUILD)/freeze_utilization.txt

$(PORT_BUILD)/place.png: $(PORT_BUILD)/place.def flow/lib/picture.py
	$(PYTHON_EXE) flow/lib/picture.py $< $@

# each view in a session of its own, since a session with several corners gives every view the
# slow corner's clock to output
ABSTRACT_SOURCE ?= final
export ABSTRACT_SOURCE
$(PORT_BUILD)/abstract.md5: $(PORT_BUILD)/$(ABSTRACT_SOURCE).odb $(PORT_SETUP) flow/voq_port/abstract.tcl flow-force
	$(content_stamp)

$(PORT_BUILD)/abstract/voq_port.lef: $(PORT_BUILD)/abstract.md5
	@mkdir -p $(@D)
	$(call run_stage,flow/voq_port/abstract.tcl,ABSTRACT_VIEW=lef,$(PORT_BUILD)/abstract/lef.log)

$(PORT_BUILD)/abstract/voq_port_%.lib: $(PORT_BUILD)/abstract.md5
	@mkdir -p $(@D)
	$(call run_stage,flow/voq_port/abstract.tcl,ABSTRACT_VIEW=$*,$(PORT_BUILD)/abstract/$*.log)

# the top's stages, each reading the database of the one before. PORT_ABSTRACT names another folder
# of partition views, such as views of the placed partition, which have no rule here
PORT_ABSTRACT ?= $(PORT_BUILD)/abstract
export PORT_ABSTRACT
TOP_VIEWS := $(PORT_ABSTRACT)/voq_port.lef $(foreach corner,$(PORT_CORNERS),$(PORT_ABSTRACT)/voq_port_$(corner).lib)
TOP_SETUP := flow/hihi_voq/setup.tcl $(FLOW_LIB) constraints/hihi_voq/func.sdc constraints/hihi_voq/partition_clock.sdc constraints/common.sdc $(TOP_VIEWS)
TOP_TIMING := $(TOP_SETUP) flow/hihi_voq/session.tcl

$(TOP_BUILD)/floorplan.md5: $(TOP_BUILD)/synth.v $(TOP_SETUP) flow/hihi_voq/floorplan.tcl flow/hihi_voq/pdn.tcl flow-force
	$(content_stamp)

$(TOP_BUILD)/place.md5: $(TOP_BUILD)/floorplan.odb $(TOP_SETUP) flow/hihi_voq/place.tcl flow-force
	$(content_stamp)

$(TOP_BUILD)/groute.md5: $(TOP_BUILD)/place.odb $(TOP_SETUP) flow/hihi_voq/groute.tcl flow-force
	$(content_stamp)

$(TOP_BUILD)/cts.md5: $(TOP_BUILD)/place.odb $(TOP_TIMING) flow/hihi_voq/cts.tcl flow-force
	$(content_stamp)

$(TOP_BUILD)/repair.md5: $(TOP_BUILD)/cts.odb $(TOP_TIMING) flow/hihi_voq/repair.tcl flow-force
	$(content_stamp)

$(TOP_BUILD)/route.md5: $(TOP_BUILD)/repair.odb $(TOP_TIMING) flow/hihi_voq/route.tcl flow-force
	$(content_stamp)

# the eco reads the routed database with its extraction
$(TOP_BUILD)/eco.md5: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_TIMING) flow/hihi_voq/eco.tcl \
		flow/hihi_voq/partition_clock.tcl flow/lib/eco.tcl flow-force
	$(content_stamp)

# the split stage puts repeaters into routed wires that the eco's reroute left over the slew limit
$(TOP_BUILD)/split.md5: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef $(TOP_TIMING) flow/hihi_voq/split.tcl \
		flow/lib/eco.tcl flow-force
	$(content_stamp)

$(TOP_BUILD)/final.md5: $(TOP_BUILD)/split.odb $(TOP_TIMING) flow/hihi_voq/final.tcl flow-force
	$(content_stamp)

# eight threads for the detailed router, as at the partition, in the eco too
$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef &: $(TOP_BUILD)/route.md5
	$(call run_stage,flow/hihi_voq/route.tcl,,$(TOP_BUILD)/route.log,8)

$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef &: $(TOP_BUILD)/eco.md5
	$(call run_stage,flow/hihi_voq/eco.tcl,,$(TOP_BUILD)/eco.log,8)

$(TOP_BUILD)/split.odb $(TOP_BUILD)/split.spef &: $(TOP_BUILD)/split.md5
	$(call run_stage,flow/hihi_voq/split.tcl,,$(TOP_BUILD)/split.log,8)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def &: $(TOP_BUILD)/final.md5
	$(call run_stage,flow/hihi_voq/final.tcl,,$(TOP_BUILD)/final.log)

$(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.md5
	$(call run_stage,flow/hihi_voq/$*.tcl,,$(TOP_BUILD)/$*.log)

# the partitions stay instances of the cell voq_port, whose layout comes from the partition's own GDS
# with its macros empty as they are there. the stream reads the partition's abstract with the kit's LEFs.
TOP_GDS_IN := $(PORT_BUILD)/final.gds $(KIT_GDS)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_GDS_IN)
	$(call stream_gds,hihi_voq,$<,$@,$(TOP_GDS_IN),$(KIT_LEFS) $(PORT_ABSTRACT)/voq_port.lef)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/lib/picture.py
	$(PYTHON_EXE) flow/lib/picture.py $< $@ $(abspath $(PORT_ABSTRACT)/voq_port.lef)
