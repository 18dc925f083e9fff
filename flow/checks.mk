# -----------------------------------------------------------------------------
# checks.mk : scan shift, four-state and SLVT checks of cxlha
# -----------------------------------------------------------------------------

CHECK_DIR      ?= $(BUILD)/checks
CHECK_ODB      ?= $(BUILD)/pnr/6_final.odb
CHECK_CHAINS   ?= $(BUILD)/pnr/3_2_scan_chains.txt
CHECK_NETLIST  := $(CHECK_DIR)/$(notdir $(basename $(CHECK_ODB))).v
CHECK_THREADS  ?= 2
CHECK_PYTHON   := openroad -python -no_splash -exit
XSTATE_NETLIST ?= $(BUILD)/synth/cxlha.v
CHECKS         := scan-shift xstate slvt-share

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

# The database is not a prerequisite, so that a check never starts the flow
# that builds it. A missing database fails the check.
$(CHECK_NETLIST): $(wildcard $(CHECK_ODB)) scripts/write_netlist.tcl | $(CHECK_DIR)
	@test -f $(CHECK_ODB) || { echo "checks: FAIL, no database $(CHECK_ODB)"; exit 1; }
	CHECK_ODB=$(CHECK_ODB) CHECK_NETLIST=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl \
	  > $(CHECK_DIR)/write_netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/write_netlist.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------- scan shift simulation
scan-shift: $(CHECK_NETLIST) ## every scan chain shifts a pattern through at 100 MHz, checked stage by stage
	python3 -u scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECK_DIR)/scan

scan-shift-selftest: $(CHECK_NETLIST) ## the scan check fails on two swapped stages and an open chain
	python3 tests/cases/scan_faults.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_DIR)/scan_faults.v
	@if python3 -u scripts/scan_shift_sim.py --netlist $(CHECK_DIR)/scan_faults.v --chains $(CHECK_CHAINS) \
	    --out $(CHECK_DIR)/scan_faults > $(CHECK_DIR)/scan_faults.log 2>&1; then \
	  cat $(CHECK_DIR)/scan_faults.log; echo "scan-shift-selftest: FAIL, the faulty netlist passed"; exit 1; \
	fi
	@grep "FAIL" $(CHECK_DIR)/scan_faults.log
	@test "$$(grep -oE 'FAIL chain [0-9]+' $(CHECK_DIR)/scan_faults.log | sort -u | tr '\n' ' ')" = "FAIL chain 3 FAIL chain 5 " \
	  || { echo "scan-shift-selftest: FAIL, the faults were not found in chains 3 and 5 alone"; exit 1; }
	@echo "scan-shift-selftest: PASS, the swapped and the open chain failed"

# ---------------------------------------------------------------- four-state simulation
xstate: | $(CHECK_DIR) ## control outputs known after reset, on the RTL, the synthesized and the database netlist
	python3 -u scripts/xstate_sim.py --rtl --threads $(CHECK_THREADS) --out $(CHECK_DIR)/xstate/rtl
	python3 -u scripts/xstate_sim.py --netlist $(XSTATE_NETLIST) --out $(CHECK_DIR)/xstate/synth
	@$(MAKE) --no-print-directory $(CHECK_NETLIST)
	python3 -u scripts/xstate_sim.py --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/xstate/database

xstate-selftest: | $(CHECK_DIR) ## the four-state check fails on a credit count left without reset
	@if python3 -u scripts/xstate_sim.py --rtl --threads $(CHECK_THREADS) --out $(CHECK_DIR)/xstate/bad \
	    --replace rtl/cxlha_credit_in.sv=tests/cases/xstate_credit_in_owed.sv; then \
	  echo "xstate-selftest: FAIL, the unreset credit count passed"; exit 1; \
	fi
	@grep -q "unknown samples of control outputs" $(CHECK_DIR)/xstate/bad/xstate.log \
	  || { echo "xstate-selftest: FAIL, the variant failed for another reason"; exit 1; }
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
