# -----------------------------------------------------------------------------
# synth.mk : technology set-up, synthesis, constraint and shape checks
# -----------------------------------------------------------------------------

TECH_DIR       := $(BUILD)/tech
SYNTH_DIR      := $(BUILD)/synth
SYNTH_TOP      := cxlha
SYNTH_NETLIST  := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_THREADS  := $(shell t=$(THREADS); echo $$(( t < 4 ? t : 4 )))
SYNTH_RTL      := rtl/cxlha_pkg.sv $(filter-out rtl/cxlha_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_MODES      := func shift flow
SHAPE_NETLIST  ?= $(SYNTH_NETLIST)
UNITS_DIR      ?= $(BUILD)/synth_units

.PHONY: tech synth synth-units synth-timing shape-check shape-check-selftest sdc-check sdc-check-selftest

# ---------------------------------------------------------------- technology set-up
tech: $(TECH_DIR)/tech.tcl  ## technology file lists, macro list and cell lists

$(TECH_DIR)/tech.tcl: flow/tech/settings.json flow/tech/setup.py
	python3 flow/tech/setup.py --settings flow/tech/settings.json --platform $(PLATFORM_DIR) --out $(TECH_DIR)

# ---------------------------------------------------------------- synthesis
synth: $(SYNTH_NETLIST)  ## flat Yosys netlist and cell report

$(SYNTH_NETLIST): $(SYNTH_RTL) flow/synth/synth.tcl flow/synth/abc.script $(TECH_DIR)/tech.tcl
	mkdir -p $(SYNTH_DIR)
	TECH_TCL=$(TECH_DIR)/tech.tcl SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_FILES="$(SYNTH_RTL)" \
	  yosys -c flow/synth/synth.tcl > $(SYNTH_DIR)/yosys.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/yosys.log; exit 1; }
	python3 flow/synth/summary.py $(SYNTH_DIR)/stat.json --tech $(TECH_DIR)/tech.json \
	  | tee $(SYNTH_DIR)/summary.txt

# ---------------------------------------------------------------- synthesis by unit
synth-units: $(UNITS_DIR)/units.txt  ## cells and area by top-level unit and kind

$(UNITS_DIR)/units.txt: $(SYNTH_RTL) flow/synth/units.tcl flow/synth/abc.script scripts/unit_cells.py $(TECH_DIR)/tech.tcl
	mkdir -p $(UNITS_DIR)
	TECH_TCL=$(TECH_DIR)/tech.tcl SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(UNITS_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_FILES="$(SYNTH_RTL)" \
	  yosys -c flow/synth/units.tcl > $(UNITS_DIR)/yosys.log 2>&1 \
	  || { tail -20 $(UNITS_DIR)/yosys.log; exit 1; }
	python3 scripts/unit_cells.py $(UNITS_DIR)/stat.json --tech $(TECH_DIR)/tech.json --top $(SYNTH_TOP) \
	  > $(UNITS_DIR)/units.tmp
	mv $(UNITS_DIR)/units.tmp $@
	cat $@

synth-timing: $(SYNTH_NETLIST)  ## slow-corner paths of the synthesized netlist
	TECH_TCL=$(TECH_DIR)/tech.tcl SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_TOP=$(SYNTH_TOP) SDC_FILE=flow/sdc/cxlha_func.sdc \
	REPORT=$(SYNTH_DIR)/timing.txt \
	  sta -no_init -no_splash -exit flow/synth/timing.tcl > $(SYNTH_DIR)/timing.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/timing.log; exit 1; }
	head -4 $(SYNTH_DIR)/timing.txt

# ---------------------------------------------------------------- constraints
sdc-check: $(SYNTH_NETLIST)  ## every mode's SDC read clean on the synthesized netlist
	@for mode in $(SDC_MODES); do \
	  python3 flow/sdc/check.py --netlist $(SYNTH_NETLIST) --top $(SYNTH_TOP) --mode $$mode \
	    --sdc flow/sdc/cxlha_$$mode.sdc --log $(SYNTH_DIR)/sdc_$$mode.log || exit 1; \
	done

sdc-check-selftest: $(SYNTH_NETLIST)  ## the SDC check fails on a broken SDC
	@if python3 flow/sdc/check.py --netlist $(SYNTH_NETLIST) --top $(SYNTH_TOP) --mode func \
	    --sdc tests/cases/sdc_bad_func.sdc --log $(SYNTH_DIR)/sdc_bad.log; then \
	  echo "sdc-check-selftest: the broken SDC passed"; exit 1; \
	fi
	@python3 flow/sdc/check.py --netlist $(SYNTH_NETLIST) --top $(SYNTH_TOP) --mode shift \
	    --sdc tests/cases/sdc_bad_shift.sdc --log $(SYNTH_DIR)/sdc_bad_shift.log > $(SYNTH_DIR)/sdc_bad_shift.txt; \
	  status=$$?; cat $(SYNTH_DIR)/sdc_bad_shift.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "input scan_en is held by case analysis" $(SYNTH_DIR)/sdc_bad_shift.txt; then \
	    echo "sdc-check-selftest: the shift SDC with scan_en held was not reported"; exit 1; \
	  fi
	@echo "sdc-check-selftest: both broken SDCs failed as they should"

# ---------------------------------------------------------------- macro shapes
shape-check: $(TECH_DIR)/tech.tcl $(SHAPE_NETLIST)  ## netlist holds only the listed macro shapes
	python3 scripts/shape_check.py --tech $(TECH_DIR)/tech.json $(SHAPE_NETLIST)

shape-check-selftest: $(TECH_DIR)/tech.tcl  ## shape check passes a good case and fails the 256x128 case
	python3 scripts/shape_check.py --tech $(TECH_DIR)/tech.json tests/cases/shape_good.v
	@if python3 scripts/shape_check.py --tech $(TECH_DIR)/tech.json tests/cases/shape_bad_256x128.v \
	    > $(TECH_DIR)/shape_bad.log; then \
	  cat $(TECH_DIR)/shape_bad.log; echo "shape-check-selftest: the 256x128 netlist passed"; exit 1; \
	fi
	cat $(TECH_DIR)/shape_bad.log
	grep -q "withdrawn shape fakeram_256x128" $(TECH_DIR)/shape_bad.log
