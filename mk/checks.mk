comma := ,
CI_CHECKS := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants
CI_STEP_SECONDS ?= 3600
SIGNOFF_STEP_SECONDS ?= 36000

.PHONY: check-floorplan early-voq_port early-hihi_voq ci signoff
.PHONY: ci-signoff-hihi_voq ci-signoff-voq_port signoff-voq_port signoff-hihi_voq
.PHONY: ci-signoff-hihi_voq_eco ci-signoff-voq_port_eco signoff-voq_port_eco signoff-hihi_voq_eco

# reads whatever is placed, so a missing database fails here instead of being rebuilt
check-floorplan:
	PORT_DB=$(BUILD)/voq_port/place.odb TOP_DB=$(BUILD)/hihi_voq/place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# a run counts when it ends on PASS, OPEN or PARTIAL and has written its report
define signoff_run
	mkdir -p $(dir $(2))
	rm -rf $(2) $(2).log
	set -o pipefail; signoff run $(1) --out $(2) 2>&1 | tee $(2).log
	test -s $(2)/report.json
	tail -n 1 $(2).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
endef

ci-signoff-hihi_voq:
	$(call signoff_run,signoff/hihi_voq.toml --only $(CI_CHECKS),$(BUILD)/signoff-ci-top)

ci-signoff-voq_port:
	$(call signoff_run,signoff/voq_port.toml --only $(CI_CHECKS),$(BUILD)/signoff-ci-port)

# the eco levels on the patched copy of the rtl and the testbench
ci-signoff-hihi_voq_eco: $(ECO_SRC)/done
	$(call signoff_run,signoff/hihi_voq_eco.toml --only $(CI_CHECKS),$(BUILD)/signoff-ci-top-eco)

ci-signoff-voq_port_eco: $(ECO_SRC)/done
	$(call signoff_run,signoff/voq_port_eco.toml --only $(CI_CHECKS),$(BUILD)/signoff-ci-port-eco)

early-voq_port:
	$(call signoff_run,signoff/voq_port.toml --early $(BUILD)/voq_port/place.odb,$(BUILD)/signoff-ci-early-port)

early-hihi_voq:
	$(call signoff_run,signoff/hihi_voq.toml --early $(BUILD)/hihi_voq/synth.v,$(BUILD)/signoff-ci-early-top)

# make signoff records the figures of both whole runs into runs/signoff.csv
SIGNOFF_RECORD ?=
signoff-voq_port:
	$(call signoff_run,signoff/voq_port.toml $(SIGNOFF_RECORD),$(BUILD)/signoff/voq_port)

signoff-hihi_voq:
	$(call signoff_run,signoff/hihi_voq.toml $(SIGNOFF_RECORD),$(BUILD)/signoff/hihi_voq)

signoff-voq_port_eco:
	$(call signoff_run,signoff/voq_port_eco.toml $(SIGNOFF_RECORD),$(BUILD)/signoff/voq_port_eco)

signoff-hihi_voq_eco:
	$(call signoff_run,signoff/hihi_voq_eco.toml $(SIGNOFF_RECORD),$(BUILD)/signoff/hihi_voq_eco)

# every step runs within its time bound, and the last line counts them. steps of the first list run
# beside the others, since they share no files with them, and their output follows at the end. in the
# second list a step written NAME& starts beside the steps after it, and the step wait waits for it.
define run_steps
	@mkdir -p $(BUILD)/steps; \
	passed=0; failed=0; beside="$(1)"; \
	for step in $(1); do \
		(timeout $(3) $(MAKE) --no-print-directory $$step > $(BUILD)/steps/$$step.log 2>&1; echo $$? > $(BUILD)/steps/$$step.status) & \
	done; \
	steps='$(2)'; \
	for step in $$steps; do \
		if [ "$$step" = wait ]; then \
			echo "step wait"; \
			wait; \
			continue; \
		fi; \
		if [ "$${step%&}" != "$$step" ]; then \
			step=$${step%&}; \
			beside="$$beside $$step"; \
			echo "step $$step started beside"; \
			(start=$$(date +%s); timeout $(3) $(MAKE) --no-print-directory $$step > $(BUILD)/steps/$$step.log 2>&1; \
				echo $$? > $(BUILD)/steps/$$step.status; \
				echo "in $$(( $$(date +%s) - start )) s" > $(BUILD)/steps/$$step.time) & \
			continue; \
		fi; \
		echo "step $$step"; \
		start=$$(date +%s); \
		if timeout $(3) $(MAKE) --no-print-directory $$step; then \
			echo "step $$step passed in $$(( $$(date +%s) - start )) s"; \
			passed=$$((passed + 1)); \
		else \
			echo "step $$step failed in $$(( $$(date +%s) - start )) s"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	wait; \
	for step in $$beside; do \
		echo "step $$step"; \
		cat $(BUILD)/steps/$$step.log; \
		if [ "$$(cat $(BUILD)/steps/$$step.status)" = 0 ]; then \
			echo "step $$step passed $$(cat $(BUILD)/steps/$$step.time 2>/dev/null)"; \
			passed=$$((passed + 1)); \
		else \
			echo "step $$step failed $$(cat $(BUILD)/steps/$$step.time 2>/dev/null)"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

CI_BESIDE := ci-signoff-hihi_voq ci-signoff-voq_port ci-signoff-hihi_voq_eco ci-signoff-voq_port_eco
CI_STEPS := place-voq_port early-voq_port scan-shift-voq_port synth-hihi_voq early-hihi_voq check-floorplan xcheck

# the patched copy is made once, ahead of the steps that read it side by side
ci: $(ECO_SRC)/done
	$(call run_steps,$(CI_BESIDE),$(CI_STEPS),$(CI_STEP_SECONDS))

# hours long and outside ci, so both levels are rebuilt before the command and the own scripts run.
# each sign-off run starts beside the next layout step, and one make at a time reads the stages'
# stamps. the eco of each level follows its frozen layout, and the chains shift beside the eco
# top's sign-off, whose levels check reads the eco partition's verdict.
SIGNOFF_STEPS := final-voq_port gds-voq_port abstract-voq_port signoff-voq_port& \
	eco-voq_port eco-abstract-voq_port signoff-voq_port_eco& \
	final-hihi_voq gds-hihi_voq signoff-hihi_voq& eco-hihi_voq \
	scan-shift-voq_port& scan-shift-hihi_voq& scan-shift-eco& signoff-hihi_voq_eco wait \
	flat-timing flat-timing-eco layout-figures layout-figures-eco check-floorplan xcheck xcheck-eco

.PHONY: scan-shift-eco flat-timing-eco layout-figures-eco xcheck-eco

scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift-voq_port scan-shift-hihi_voq SCAN_SUFFIX=_eco SCAN_BUILD=$(BUILD)/scan_shift_eco

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(BUILD)/flat_eco \
		FLAT_TOP_RUN=$(BUILD)/signoff/hihi_voq_eco FLAT_PORT_RUN=$(BUILD)/signoff/voq_port_eco

layout-figures-eco:
	$(MAKE) --no-print-directory layout-figures FIGURES_SUFFIX=_eco FLAT_BUILD=$(BUILD)/flat_eco

xcheck-eco: $(ECO_SRC)/done
	$(MAKE) --no-print-directory xcheck DESIGN_JSON=designs/hihi_voq_eco.json XCHECK_BUILD=$(BUILD)/xcheck_eco

# chains are shifted through the routed databases
signoff: export SCAN_STAGE = final
signoff: export SIGNOFF_RECORD = --record
signoff:
	@test -z "$$(git status --porcelain)" || { echo "make signoff needs a clean checkout: commit or remove the changes first"; exit 1; }
	rm -rf $(BUILD)/voq_port $(BUILD)/hihi_voq $(BUILD)/eco $(BUILD)/voq_port_eco $(BUILD)/hihi_voq_eco
	@echo "make signoff at commit $$(git rev-parse --short HEAD), started $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"
	$(call run_steps,,$(SIGNOFF_STEPS),$(SIGNOFF_STEP_SECONDS))

# the release bars on both levels, side by side, after make signoff and on its databases. a release
# fails unless both end on SIGNOFF PASS. release 1.2 is the eco levels, release 1.1 the frozen ones.
define release_runs
	mkdir -p $(BUILD)/signoff
	for level in $(1); do \
		rm -rf $(BUILD)/signoff/release-$$level; \
		signoff run signoff/$$level.toml --release --out $(BUILD)/signoff/release-$$level > $(BUILD)/signoff/release-$$level.log 2>&1 & \
	done; \
	wait
	for level in $(1); do tail -n 1 $(BUILD)/signoff/release-$$level.log; done
	for level in $(1); do tail -n 1 $(BUILD)/signoff/release-$$level.log | grep -q '^SIGNOFF PASS' || exit 1; done
endef

.PHONY: release release-1.1 views-eco

views-eco:
	$(MAKE) --no-print-directory views VIEWS=$(BUILD)/views_eco PORT_BUILD=$(ECO_PORT) TOP_BUILD=$(ECO_TOP)

release: views-eco
	$(call release_runs,voq_port_eco hihi_voq_eco)

release-1.1: views
	$(call release_runs,voq_port hihi_voq)
