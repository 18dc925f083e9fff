# -----------------------------------------------------------------------------
# bench.mk : testbench build and runs under Verilator
# -----------------------------------------------------------------------------

SIM_DIR     := $(BUILD)/sim
SIM_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RTL     := rtl/cxlha_pkg.sv $(filter-out rtl/cxlha_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
               $(sort $(wildcard models/*.sv)) $(SIM_STDCELL)
SIM_BENCH   := tb/cxlha_tb_pkg.sv model/cxlha_ref.sv tb/cxlha_tb_device.sv tb/cxlha_tb_fabric.sv \
               tb/cxlha_tb_ahb.sv tb/cxlha_tb.sv
SIM_RUNS    := workload snoop_miss snoop_hit conflict victim_full ordering reset_clk reset_hclk regs \
               mixed random contracts
SIM_PERIOD  := 1.111
SIM_BIN     := $(SIM_DIR)/Vcxlha_tb
SIM_FLAGS   := --binary --timing -j 4 --top-module cxlha_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique
TEST        ?= $(SIM_RUNS)

# Power-up state
# Flops, memory rows and bench variables start at 0. START=ones starts them
# all at 1, as the sign-off gate simulation does.
# START=random starts them from Verilator's random values for SEED, as the
# gate simulation's random starts do.
START       ?= zeros
SEED        ?= 1
$(if $(filter-out zeros ones random,$(START)),$(error START is zeros, ones or random, not $(START)))
SIM_START   := $(if $(filter ones,$(START)),+verilator+rand+reset+1,$(if $(filter random,$(START)),+verilator+rand+reset+2 +verilator+seed+$(SEED),+verilator+rand+reset+0))

.PHONY: sim sim-build

sim-build: $(SIM_BIN) ## build the testbench

$(SIM_BIN): $(SIM_RTL) $(SIM_BENCH) tb/bench.mk
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) -Mdir $(SIM_DIR)/obj $(SIM_RTL) $(SIM_BENCH) -o ../Vcxlha_tb > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_BIN) ## run every bench run, or TEST=name
	@failed=0; \
	for run in $(TEST); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(SIM_BIN) $$args +period_ns=$(SIM_PERIOD) $(SIM_START) > $(SIM_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$run.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$run.log; then \
	    printf '%-12s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-12s FAIL %6.2f s (%s)\n' $$run $$seconds "$$last"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- random starts
# The runs above start every flop at 0. The gate simulation of sign-off starts
# the netlists from random states, and from some of them the AHB bridge's
# record of address phases taken in reset came up set (run r40). These runs
# start the RTL from Verilator's random values for each seed.
START_SEEDS ?= 1 2 3 4 5 6 7 8
START_RUNS  := reset_hclk reset_clk regs

.PHONY: sim-starts
sim-starts: $(SIM_BIN) ## the reset and register runs from random power-up states, seeds 1 to 8
	@failed=0; \
	for seed in $(START_SEEDS); do \
	  for run in $(START_RUNS); do \
	    log=$(SIM_DIR)/$$run.start$$seed.log; \
	    timeout 120 $(SIM_BIN) +test=$$run +period_ns=$(SIM_PERIOD) +verilator+rand+reset+2 +verilator+seed+$$seed \
	      > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      printf '%-12s seed %s pass\n' $$run $$seed; \
	    else \
	      printf '%-12s seed %s FAIL (%s)\n' $$run $$seed "$$(grep -m1 'BENCH FAIL' $$log)"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
