# -----------------------------------------------------------------------------
# trace.mk : port trace comparison, rebanked filter against 256x128 rows
# -----------------------------------------------------------------------------

TRACE_DIR       := $(BUILD)/trace
TRACE_RUNS      := $(SIM_RUNS)
TRACE_WIDE_ROWS := tests/trace/fakeram_256x128.sv tests/trace/cxlha_sf_rows.sv
TRACE_WIDE_RTL  := $(filter-out rtl/cxlha_sf_rows.sv,$(SIM_RTL)) $(TRACE_WIDE_ROWS)

# The kit's own 256x128 model ORs a write into the row, so a build on it must differ.
TRACE_BAD_RTL   := $(filter-out rtl/cxlha_sf_rows.sv,$(SIM_RTL)) \
                   $(PLATFORM_DIR)/verilog/fakeram_256x128.v tests/trace/cxlha_sf_rows.sv

.PHONY: trace-compare trace-compare-selftest

$(TRACE_DIR)/rebanked/Vcxlha_tb: $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(@D)
	verilator $(SIM_FLAGS) -Mdir $(@D)/obj $(SIM_RTL) $(SIM_BENCH) -o ../Vcxlha_tb > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

$(TRACE_DIR)/wide/Vcxlha_tb: $(TRACE_WIDE_RTL) $(SIM_BENCH)
	@mkdir -p $(@D)
	verilator $(SIM_FLAGS) -Mdir $(@D)/obj $(TRACE_WIDE_RTL) $(SIM_BENCH) -o ../Vcxlha_tb > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

$(TRACE_DIR)/kit_or/Vcxlha_tb: $(SIM_BENCH)
	@mkdir -p $(@D)
	verilator $(SIM_FLAGS) -Wno-SPECIFYIGN -Mdir $(@D)/obj $(TRACE_BAD_RTL) $(SIM_BENCH) -o ../Vcxlha_tb \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# ---------------------------------------------------------------- comparison
trace-compare: $(TRACE_DIR)/rebanked/Vcxlha_tb $(TRACE_DIR)/wide/Vcxlha_tb  ## port traces, rebanked against 256x128
	@failed=0; \
	for run in $(TRACE_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  for build in rebanked wide; do \
	    timeout 300 $(TRACE_DIR)/$$build/Vcxlha_tb $$args +trace +period_ns=$(SIM_PERIOD) \
	      > $(TRACE_DIR)/$$build/$$run.trace 2>&1; \
	  done; \
	  python3 scripts/trace_compare.py --name $$run \
	    $(TRACE_DIR)/rebanked/$$run.trace $(TRACE_DIR)/wide/$$run.trace || failed=1; \
	done; \
	exit $$failed

# The selftest writes its traces into a folder of its own, so that it can run
# beside trace-compare (make -j), which writes the rebanked build's traces.
trace-compare-selftest: $(TRACE_DIR)/rebanked/Vcxlha_tb $(TRACE_DIR)/kit_or/Vcxlha_tb  ## the comparison fails on the OR-write build
	@run=snoop_hit; mkdir -p $(TRACE_DIR)/selftest; \
	for build in rebanked kit_or; do \
	  timeout 300 $(TRACE_DIR)/$$build/Vcxlha_tb +test=$$run +trace +period_ns=$(SIM_PERIOD) \
	    > $(TRACE_DIR)/selftest/$$build.$$run.trace 2>&1; \
	done; \
	if python3 scripts/trace_compare.py --name $$run \
	    $(TRACE_DIR)/selftest/rebanked.$$run.trace $(TRACE_DIR)/selftest/kit_or.$$run.trace; then \
	  echo "trace-compare-selftest: the OR-write build matched"; exit 1; \
	fi; \
	echo "trace-compare-selftest: the OR-write build was told apart"
