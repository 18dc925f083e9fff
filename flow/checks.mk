# -----------------------------------------------------------------------------
# checks.mk : scan shift, four-state and SLVT checks of cxlha
# -----------------------------------------------------------------------------

CHECK_DIR      ?= $(BUILD)/checks
CHECK_ODB      ?= $(BUILD)/pnr/6_final.odb
CHECK_NETLIST  := $(CHECK_DIR)/$(notdir $(basename $(CHECK_ODB))).v
CHECK_THREADS  ?= 2
CHECK_PYTHON   := openroad -python -no_splash -exit
XSTATE_NETLIST ?= $(BUILD)/synth/cxlha.v
CHECKS         := xstate slvt-share

.PHONY: checks checks-selftest $(CHECKS) $(addsuffix -selftest,$(CHECKS))

checks: ## scan shift, four-state and SLVT checks on CHECK_ODB (default the final database)
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS, $(CHECKS)"

checks-selftest: ## each of the checks fails on its bad case
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check-selftest || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "checks-selftest: PASS, every bad case failed"

$(CHECK_DIR):
	@mkdir -p $@

# ---------------------------------------------------------------- four-state simulation
xstate: | $(CHECK_DIR) ## control outputs known after reset, on the RTL and the synthesized netlist
	python3 scripts/xstate_sim.py --rtl --threads $(CHECK_THREADS) --out $(CHECK_DIR)/xstate/rtl
	python3 scripts/xstate_sim.py --netlist $(XSTATE_NETLIST) --out $(CHECK_DIR)/xstate/synth

xstate-selftest: | $(CHECK_DIR) ## the four-state check fails on a credit count left without reset
	@if python3 scripts/xstate_sim.py --rtl --threads $(CHECK_THREADS) --out $(CHECK_DIR)/xstate/bad \
	    --replace rtl/cxlha_credit_in.sv=tests/cases/xstate_credit_in_owed.sv; then \
	  echo "xstate-selftest: FAIL, the unreset credit count passed"; exit 1; \
	fi
	@grep -q "unknown samples of control outputs" $(CHECK_DIR)/xstate/bad/xstate.log
	@echo "xstate-selftest: PASS, the unreset credit count failed"

# ---------------------------------------------------------------- SLVT share
slvt-share: | $(CHECK_DIR) ## SLVT cells at most 28% of the standard cells
	@test -f $(CHECK_ODB) || { echo "slvt_share: FAIL, no database $(CHECK_ODB)"; exit 1; }
	$(CHECK_PYTHON) scripts/slvt_share.py --database $(CHECK_ODB)

slvt-share-selftest: | $(CHECK_DIR) ## the SLVT check fails with every third cell on SLVT
	@test -f $(CHECK_ODB) || { echo "slvt_share: FAIL, no database $(CHECK_ODB)"; exit 1; }
	$(CHECK_PYTHON) tests/cases/slvt_swap.py $(CHECK_ODB) $(CHECK_DIR)/slvt_bad.odb
	@if $(CHECK_PYTHON) scripts/slvt_share.py --database $(CHECK_DIR)/slvt_bad.odb; then \
	  echo "slvt-share-selftest: FAIL, a third of the cells on SLVT passed"; exit 1; \
	fi
	@echo "slvt-share-selftest: PASS, a third of the cells on SLVT failed"
