VIEWS ?= $(BUILD)/views
VIEW_LEVELS := voq_port hihi_voq
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# the final databases, their SPEF and their GDS are read as they stand. they are named by absolute
# path so that make doesn't take them for targets of the flow and rebuild a level that was built
# with other scripts. a missing one stops here.
view_final = $(abspath $(if $(filter voq_port,$(1)),$(PORT_BUILD),$(TOP_BUILD)))/final.$(2)

VIEW_FILES := $(foreach level,$(VIEW_LEVELS),\
	$(VIEWS)/$(level).gds $(VIEWS)/$(level).lef $(VIEWS)/$(level).v $(VIEWS)/$(level)_supply.v $(VIEWS)/$(level).spef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(level)_$(mode).sdc) \
	$(VIEWS)/$(level)_pins.csv) \
	$(VIEWS)/hihi_voq_alone.gds $(VIEWS)/voq_port_budgets.csv

.PHONY: views view-files pin-tables

# two sessions at a time, four threads each
views:
	$(MAKE) --no-print-directory -j 2 view-files
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@ls -l $(VIEW_FILES)

view-files: $(VIEW_FILES)

# a view is written under a temporary name and kept only when its tool exited 0 and wrote something
define view_keep
	test -s $(1).tmp || { echo "views: $(1) was not written"; exit 1; }
	mv $(1).tmp $(1)
endef

define view_session
	mkdir -p $(VIEWS)/logs
	VIEW_LEVEL=$(1) VIEW=$(2) VIEW_OUT=$(3).tmp VIEW_SUPPLY_OUT=$(VIEWS)/$(1)_supply.v.tmp PORT_ABSTRACT=$(VIEWS) \
		$(OPENROAD) scripts/views.tcl > $(VIEWS)/logs/$(1)_$(2).log 2>&1 \
		|| { tail -n 5 $(VIEWS)/logs/$(1)_$(2).log; exit 1; }
endef

# gds, as the flow streamed it
$(VIEWS)/voq_port.gds: $(call view_final,voq_port,gds)
	mkdir -p $(@D)
	cp $< $@.tmp
	$(call view_keep,$@)

$(VIEWS)/hihi_voq.gds: $(call view_final,hihi_voq,gds)
	mkdir -p $(@D)
	cp $< $@.tmp
	$(call view_keep,$@)

# the top alone, voq_port an empty cell in its place
$(VIEWS)/hihi_voq_alone.gds: $(call view_final,hihi_voq,gds) scripts/gds_alone.py
	mkdir -p $(VIEWS)/logs
	$(PYTHON_EXE) scripts/gds_alone.py $< voq_port $@.tmp > $(VIEWS)/logs/hihi_voq_alone.log 2>&1 \
		|| { tail -n 5 $(VIEWS)/logs/hihi_voq_alone.log; exit 1; }
	$(call view_keep,$@)

# the kit has one set of extraction rules, so one SPEF serves every corner
$(VIEWS)/voq_port.spef: $(call view_final,voq_port,spef)
	mkdir -p $(@D)
	cp $< $@.tmp
	$(call view_keep,$@)

$(VIEWS)/hihi_voq.spef: $(call view_final,hihi_voq,spef)
	mkdir -p $(@D)
	cp $< $@.tmp
	$(call view_keep,$@)

# the partition's abstract and timing views come from the flow's own script, pointed at a folder
# that links the final database and SPEF, since the script writes beside its database
VIEW_PORT_DIR := $(VIEWS)/work/voq_port
VIEW_ABSTRACT_INPUTS := $(call view_final,voq_port,odb) $(call view_final,voq_port,spef) \
	flow/voq_port/abstract.tcl $(PORT_SETUP)

define view_abstract
	mkdir -p $(VIEW_PORT_DIR) $(VIEWS)/logs
	ln -sf $(call view_final,voq_port,odb) $(VIEW_PORT_DIR)/final.odb
	ln -sf $(call view_final,voq_port,spef) $(VIEW_PORT_DIR)/final.spef
	PORT_BUILD=$(VIEW_PORT_DIR) ABSTRACT_SOURCE=final ABSTRACT_VIEW=$(1) \
		$(OPENROAD) flow/voq_port/abstract.tcl > $(VIEWS)/logs/voq_port_$(1).log 2>&1 \
		|| { tail -n 5 $(VIEWS)/logs/voq_port_$(1).log; exit 1; }
	mv $(2) $@.tmp
	$(call view_keep,$@)
endef

$(VIEWS)/voq_port.lef: $(VIEW_ABSTRACT_INPUTS)
	$(call view_abstract,lef,$(VIEW_PORT_DIR)/abstract/voq_port.lef)

$(VIEWS)/voq_port_%.lib: $(VIEW_ABSTRACT_INPUTS)
	$(call view_abstract,$*,$(VIEW_PORT_DIR)/abstract/voq_port_$*.lib)

# the top's abstract and timing views the same way, timed over the partition's views above
VIEW_TOP_INPUTS := $(call view_final,hihi_voq,odb) scripts/views.tcl flow/hihi_voq/setup.tcl \
	flow/hihi_voq/session.tcl $(FLOW_LIB) constraints/hihi_voq/func.sdc constraints/hihi_voq/partition_clock.sdc constraints/common.sdc

$(VIEWS)/hihi_voq.lef: $(VIEW_TOP_INPUTS)
	$(call view_session,hihi_voq,lef,$@)
	$(call view_keep,$@)

$(VIEWS)/hihi_voq_%.lib: $(VIEW_TOP_INPUTS) $(call view_final,hihi_voq,spef) $(VIEWS)/voq_port_%.lib
	$(call view_session,hihi_voq,$*,$@)
	$(call view_keep,$@)

# netlists and constraints of either level
VIEW_LEVEL_INPUTS = $(call view_final,$(1),odb) scripts/views.tcl flow/$(1)/setup.tcl flow/$(1)/session.tcl $(FLOW_LIB)

define view_level_rules
$$(VIEWS)/$(1).v $$(VIEWS)/$(1)_supply.v &: $$(call VIEW_LEVEL_INPUTS,$(1))
	$$(call view_session,$(1),netlist,$$(VIEWS)/$(1).v)
	$$(call view_keep,$$(VIEWS)/$(1).v)
	$$(call view_keep,$$(VIEWS)/$(1)_supply.v)

$$(VIEWS)/$(1)_%.sdc: $$(call VIEW_LEVEL_INPUTS,$(1)) constraints/$(1)/%.sdc constraints/common.sdc constraints/voq_port/wire_inputs.sdc \
		$(if $(filter hihi_voq,$(1)),$$(foreach corner,slow fast,$$(VIEWS)/voq_port_$$(corner).lib))
	$$(call view_session,$(1),sdc_$$*,$$@)
	$$(call view_keep,$$@)

$$(VIEWS)/$(1)_pins.csv: $$(call view_final,$(1),odb) scripts/pin_table.tcl
	mkdir -p $$(VIEWS)/logs
	PIN_DB=$$< PIN_CSV=$$@.tmp PIN_RST=$$(VIEWS)/$(1)_pins.rst PIN_OUTLINE=$$(VIEWS)/$(1)_outline.rst PIN_ROWS=$(if $(filter voq_port,$(1)),bus,group) \
		$$(OPENROAD) scripts/pin_table.tcl > $$(VIEWS)/logs/$(1)_pins.log 2>&1 \
		|| { tail -n 5 $$(VIEWS)/logs/$(1)_pins.log; exit 1; }
	$$(call view_keep,$$@)
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level_rules,$(level))))

# port budgets of the partition, from its sign-off configuration and its constraints as read
$(VIEWS)/voq_port_budgets.csv: signoff/voq_port.toml $(VIEWS)/voq_port_func.sdc $(VIEWS)/voq_port_shift.sdc scripts/port_budgets.py
	$(PYTHON_EXE) scripts/port_budgets.py signoff/voq_port.toml $(VIEWS)/voq_port_func.sdc $(VIEWS)/voq_port_shift.sdc > $@.tmp
	$(call view_keep,$@)

# the pin and outline tables of the integration notes, from the same script
pin-tables: $(VIEWS)/voq_port_pins.csv $(VIEWS)/hihi_voq_pins.csv
	mkdir -p doc/generated
	$(foreach level,$(VIEW_LEVELS),cp $(VIEWS)/$(level)_pins.rst $(VIEWS)/$(level)_outline.rst doc/generated/;)
