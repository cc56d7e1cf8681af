FLAT_BUILD ?= $(BUILD)/flat
FLAT_TOP_RUN ?= $(BUILD)/signoff/hihi_voq
FLAT_PORT_RUN ?= $(BUILD)/signoff/voq_port
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
FIGURES_LEVELS := voq_port hihi_voq

.PHONY: flat-timing layout-figures $(addprefix flat-timing-,$(FLAT_SESSIONS)) $(addprefix layout-figures-,$(FIGURES_LEVELS))

# reads the sign-off runs as they stand, so a missing run fails here instead of being rebuilt.
# the four sessions run side by side, four threads each.
flat-timing:
	rm -f $(FLAT_BUILD)/summary.csv
	$(MAKE) --no-print-directory -j 4 $(addprefix flat-timing-,$(FLAT_SESSIONS))
	head -n 1 $(FLAT_BUILD)/$(firstword $(FLAT_SESSIONS))/summary.csv > $(FLAT_BUILD)/summary.csv.tmp
	for session in $(FLAT_SESSIONS); do tail -n +2 $(FLAT_BUILD)/$$session/summary.csv >> $(FLAT_BUILD)/summary.csv.tmp; done
	mv $(FLAT_BUILD)/summary.csv.tmp $(FLAT_BUILD)/summary.csv
	cat $(FLAT_BUILD)/summary.csv
	$(PYTHON_EXE) scripts/flat_verdict.py $(FLAT_BUILD)

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	mkdir -p $(FLAT_BUILD)/$*
	rm -f $(FLAT_BUILD)/$*/summary.csv
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_OUT=$(FLAT_BUILD)/$* \
		FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_PORT_RUN=$(FLAT_PORT_RUN) \
		sta -no_splash -no_init -threads 4 -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$*/session.log 2>&1 \
		|| { tail -n 3 $(FLAT_BUILD)/$*/session.log; exit 1; }
	tail -n 1 $(FLAT_BUILD)/$*/session.log

layout-figures: $(addprefix layout-figures-,$(FIGURES_LEVELS))

# _eco reads the eco levels' databases. the top times its partitions by their slow view, as its
# sign-off does.
FIGURES_SUFFIX ?=
layout-figures-hihi_voq: export FIGURES_LIBERTY = $(PORT_BUILD)$(FIGURES_SUFFIX)/abstract/voq_port_slow.lib

$(addprefix layout-figures-,$(FIGURES_LEVELS)): layout-figures-%:
	mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/figures_$*.txt
	FIGURES_DB=$(BUILD)/$*$(FIGURES_SUFFIX)/final.odb FIGURES_OUT=$(FLAT_BUILD)/figures_$*.txt \
		$(OPENROAD) scripts/layout_figures.tcl > $(FLAT_BUILD)/figures_$*.log 2>&1 \
		|| { tail -n 3 $(FLAT_BUILD)/figures_$*.log; exit 1; }
	cat $(FLAT_BUILD)/figures_$*.txt
