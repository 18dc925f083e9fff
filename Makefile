# -----------------------------------------------------------------------------
# Makefile : build, check and hand-off targets of cxlha
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Unchanged inputs of a fresh checkout get their recorded dates back, so that a
# stage is redone only when the content of one of its inputs changed. Only the
# top make does this, since CI runs sub-makes side by side on one record.
ifeq ($(MAKELEVEL)$(filter help clean,$(MAKECMDGOALS)),0)
$(shell mkdir -p $(BUILD) && python3 scripts/restamp.py $(BUILD)/.restamp.json >&2)
endif

.PHONY: all help
all: place

help:
	@grep -hE '^[a-z][a-z_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/'

# ---------------------------------------------------------------- stages
-include flow/synth.mk
-include flow/pnr.mk
-include flow/route.mk
-include formal/model.mk
-include tb/bench.mk
-include tests/trace/trace.mk
-include flow/checks.mk

# ---------------------------------------------------------------- continuous integration
# The sign-off function checks run beside the flow through placement. Each step
# leaves a status file, and the report fails when one failed or left none.
CI_DIR        := $(BUILD)/ci
CI_FUNCTION   ?= lock,design,bench,mutants,coverage
CI_STEPS_FLOW := tech synth sdc-check sdc-check-selftest shape-check shape-check-selftest \
                 place place-regions-selftest floorplan-check floorplan-check-selftest \
                 power-sources-check power-sources-check-selftest early
CI_STEPS      := signoff-function ci-report-selftest $(CI_STEPS_FLOW)
CI_MISSES     := tests/ci_misses.tsv

# The bench, coverage and mutant checks each build the bench, and the command
# books four cores for a build that one file holds to a single core for ten
# minutes. Ten cores let all three builds run together, where four ran them
# one after another.
CI_FUNCTION_CORES ?= 10

.PHONY: ci ci-function ci-flow early ci-report-selftest
, := ,

define ci_step
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/$(1).status; start=$$(date +%s); \
	if $(2) > $(CI_DIR)/$(1).log 2>&1; then echo pass > $(CI_DIR)/$(1).status; \
	else echo fail > $(CI_DIR)/$(1).status; fi; \
	echo "ci: $(1) $$(cat $(CI_DIR)/$(1).status), $$(( $$(date +%s) - start )) s"
endef

early: place  ## sign-off constraints and taps on the placed database
	signoff run signoff/cxlha.toml --early $(BUILD)/pnr/3_place.odb --out $(BUILD)/signoff/early

ci-function:
	$(call ci_step,signoff-function,signoff run signoff/cxlha.toml --only $(CI_FUNCTION) -j $(CI_FUNCTION_CORES) \
	  --out $(BUILD)/signoff/function)

# Step order
# A step waits only for the steps whose results it reads, so the netlist checks
# run beside placement and the floorplan checks beside the early run. A failed
# step does not stop the next, which then fails on its own.
ci-step-synth: ci-step-tech
ci-step-sdc-check ci-step-sdc-check-selftest ci-step-shape-check ci-step-shape-check-selftest: ci-step-synth
ci-step-place: ci-step-synth
ci-step-place-regions-selftest ci-step-floorplan-check ci-step-floorplan-check-selftest ci-step-early: ci-step-place
ci-step-power-sources-check: ci-step-place
ci-step-power-sources-check-selftest: ci-step-power-sources-check

ci-flow: $(addprefix ci-step-,$(CI_STEPS_FLOW))

ci-step-%:
	$(call ci_step,$*,$(MAKE) --no-print-directory $* THREADS=$(THREADS))

ci: ## continuous integration: sign-off function checks, flow through placement, own checks
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -j4 ci-function ci-flow ci-step-ci-report-selftest
	@python3 scripts/ci_report.py $(CI_DIR) $(CI_STEPS) --misses $(CI_MISSES)

# A listed miss passes CI only while its step fails with exactly the listed
# items. Each case below is a floorplan check log that the report judges
# against the selftest's own list of one miss: the listed case passes, every
# other must fail the report.
CI_SELFTEST_DIR    := $(BUILD)/ci_selftest
CI_SELFTEST_MISSES := tests/cases/ci_misses_case.tsv
LISTED_ITEM     := check_floorplan: FAIL outline: utilization 50.80% outside 52 +- 1%

define ci_report_case
	@rm -rf $(CI_SELFTEST_DIR)/$(1); mkdir -p $(CI_SELFTEST_DIR)/$(1)
	@echo $(2) > $(CI_SELFTEST_DIR)/$(1)/floorplan-check.status
	@printf '%s\n' $(3) > $(CI_SELFTEST_DIR)/$(1)/floorplan-check.log
	@if python3 scripts/ci_report.py $(CI_SELFTEST_DIR)/$(1) floorplan-check --misses $(CI_SELFTEST_MISSES) \
	    > $(CI_SELFTEST_DIR)/$(1).log 2>&1; [ $$? -eq $(4) ]; then \
	  echo "ci-report-selftest: $(1) gave exit $(4) as it should"; \
	else cat $(CI_SELFTEST_DIR)/$(1).log; echo "ci-report-selftest: $(1) did not give exit $(4)"; exit 1; fi
endef

ci-report-selftest: $(CI_SELFTEST_MISSES) scripts/ci_report.py  ## the CI report fails a listed step that fails otherwise than listed
	$(call ci_report_case,listed,fail,"$(LISTED_ITEM)" "check_floorplan: FAIL$(,) 10 checks passed$(,) 1 failed",0)
	$(call ci_report_case,extra_item,fail,"$(LISTED_ITEM)" "check_floorplan: FAIL outline: aspect ratio 1.600" \
	  "check_floorplan: FAIL$(,) 10 checks passed$(,) 2 failed",1)
	$(call ci_report_case,other_figure,fail,"check_floorplan: FAIL outline: utilization 48.10% outside 52 +- 1%" \
	  "check_floorplan: FAIL$(,) 10 checks passed$(,) 1 failed",1)
	$(call ci_report_case,no_verdict,fail,"$(LISTED_ITEM)" "Traceback (most recent call last):",1)
	$(call ci_report_case,now_passes,pass,"check_floorplan: PASS$(,) 11 checks passed",1)

# ---------------------------------------------------------------- sign-off
# The final database, layout and views are prerequisites, so that a clean
# checkout builds every stage before the full run. The two required results of
# the memory change run on the same checkout: the port traces of the rebanked
# RTL against the 256x128 build, and the shape check on the synthesized and
# the final netlist. The run records its figures in runs/signoff.csv.
.PHONY: signoff required-results shape-check-final
# The checks and the final shape check read the final database without
# naming it as a prerequisite, so they run in a make of their own once it
# exists; as prerequisites, make -j started them before it and they failed.
signoff: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds views power-sources-check  ## every stage to GDS and views, own checks, required results, recorded sign-off run
	$(MAKE) --no-print-directory checks required-results
	signoff run signoff/cxlha.toml --record --out $(BUILD)/signoff/full

required-results: trace-compare trace-compare-selftest shape-check shape-check-final shape-check-selftest  ## trace comparison and shape checks

shape-check-final: $(CHECK_NETLIST)  ## the final netlist holds only the listed macro shapes
	python3 scripts/shape_check.py --tech $(TECH_DIR)/tech.json $(CHECK_NETLIST)
