# -----------------------------------------------------------------------------
# route.mk : clock tree, routing, finishing and hand-off views of cxlha
# -----------------------------------------------------------------------------

ROUTE_RUN    := THREADS=$(THREADS)
# The detailed router's memory (about 40 GB) does not grow with its threads,
# so it alone gets 14 of the machine's 15 cores; every other stage runs with
# THREADS.
DROUTE_THREADS ?= 14
CLOCK_CHECK  := $(PNR_OPENROAD) scripts/clock_tree_check.tcl
CLOCK_DB     ?= $(PNR_DIR)/4_cts.odb
CLOCK_SPEF   ?=
GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
ROUTE_SETTINGS := flow/pnr/route_settings.tcl
DROUTE_SETTINGS := flow/pnr/droute_settings.tcl
ECO_SETTINGS := flow/pnr/eco_settings.tcl

.PHONY: cts global-route detailed-route eco final gds views views-update clock-check clock-check-selftest \
        overflow-map overflow-map-selftest

cts: $(PNR_REPORTS)/cts.rpt                                  ## clock trees, SRAM clock pins on leaves, timing repair at both corners
global-route: $(PNR_DIR)/5_1_groute.odb                      ## global route without overflow, antenna check, timing repair
detailed-route: $(PNR_DIR)/5_2_route.odb                     ## detailed route: pass 0, then pass 1 and the repair passes
eco: $(PNR_DIR)/5_3_eco.odb                                  ## setup and hold repair on the routed database by threshold-voltage swaps
final: $(PNR_DIR)/6_final.odb                                ## fill, final database, netlist, SDC and SPEF of each corner
gds: $(PNR_DIR)/6_final.gds                                  ## final layout merged with the cell layouts

# A step's own summary lines follow the wrapper's error lines.
define route_step
$(call pnr_step,$(1),$(2))
	@grep -hE "^(cts|clock_gate_split|sram_clocks|route|eco|finish|gds|views):" $(PNR_DIR)/logs/$(1).log || true
endef

# ---------------------------------------------------------------- clock tree
# A clock gate whose registers are spread out gets a copy for each group of
# them, so that its branch of the tree stays local.
$(PNR_DIR)/4_0_gates.odb: scripts/clock_gate_split.py $(PNR_DIR)/3_place.odb $(PNR_COMMON)
	$(call route_step,4_0_gates,$(PNR_PYTHON) $< $(PNR_DIR)/3_place.odb $@)

$(PNR_DIR)/4_1_sram_off.odb: scripts/sram_clocks.py $(PNR_DIR)/4_0_gates.odb $(PNR_COMMON)
	$(call route_step,4_1_sram_off,$(PNR_PYTHON) $< detach $(PNR_DIR)/4_0_gates.odb $@ \
	  --listing $(PNR_DIR)/4_1_sram_clocks.txt)

$(PNR_DIR)/4_2_tree.odb: flow/pnr/cts.tcl $(PNR_DIR)/4_1_sram_off.odb $(PNR_SDC) $(PNR_COMMON)
	$(call route_step,4_2_tree,$(ROUTE_RUN) $(PNR_OPENROAD) $<)

$(PNR_DIR)/4_3_sram_on.odb: scripts/sram_clocks.py $(PNR_DIR)/4_2_tree.odb $(PNR_COMMON)
	$(call route_step,4_3_sram_on,$(PNR_PYTHON) $< attach $(PNR_DIR)/4_2_tree.odb $@ \
	  --listing $(PNR_DIR)/4_1_sram_clocks.txt)

$(PNR_DIR)/4_4_repair.odb: flow/pnr/cts_repair.tcl $(PNR_DIR)/4_3_sram_on.odb $(PNR_SDC) $(PNR_COMMON)
	$(call route_step,4_4_repair,$(ROUTE_RUN) $(PNR_OPENROAD) $<)

$(PNR_DIR)/4_cts.odb: flow/pnr/cts_hold.tcl $(PNR_DIR)/4_4_repair.odb $(PNR_SDC) $(PNR_COMMON)
	$(call route_step,4_5_hold,$(ROUTE_RUN) $(PNR_OPENROAD) $<)

$(PNR_REPORTS)/cts.rpt: flow/pnr/cts_report.tcl $(PNR_DIR)/4_cts.odb $(PNR_SDC) $(PNR_COMMON)
	$(call route_step,4_6_report,$(ROUTE_RUN) $(PNR_OPENROAD) $<)
	@grep -h "^cts:" $(PNR_DIR)/logs/4_6_report.log > $@

# ---------------------------------------------------------------- routing
$(PNR_DIR)/5_1_groute.odb: flow/pnr/route_global.tcl $(PNR_DIR)/4_cts.odb $(PNR_SDC) $(PNR_COMMON) $(ROUTE_SETTINGS)
	$(call route_step,5_1_groute,$(ROUTE_RUN) $(PNR_OPENROAD) $<)

overflow-map: $(PNR_DIR)/5_1_groute.odb                       ## global-route overflow in 20 um squares of the core
	@if [ -f $(PNR_REPORTS)/route_congestion.rpt ]; then python3 scripts/overflow_map.py $(PNR_REPORTS)/route_congestion.rpt; \
	else echo "overflow_map: no overflowed edges, the router wrote no report"; fi

overflow-map-selftest:                                       ## the overflow map fails on an entry it cannot read
	@if python3 scripts/overflow_map.py tests/cases/congestion_garbled.rpt; then \
	  echo "overflow-map-selftest: the garbled report passed"; exit 1; fi
	@echo "overflow-map-selftest: the garbled report failed as it should"

# Two stages, each saved (droute_settings.tcl): the router's pass 0, then its
# pass 1 and the repair passes on those wires.
$(PNR_DIR)/5_2_1_full.odb: flow/pnr/route_detail.tcl $(PNR_DIR)/5_1_groute.odb $(PNR_COMMON) $(ROUTE_SETTINGS) $(DROUTE_SETTINGS)
	$(call route_step,5_2_1_full,DROUTE_STAGE=full THREADS=$(DROUTE_THREADS) $(PNR_OPENROAD) $<)

$(PNR_DIR)/5_2_route.odb: flow/pnr/route_detail.tcl $(PNR_DIR)/5_2_1_full.odb $(PNR_COMMON) $(ROUTE_SETTINGS) $(DROUTE_SETTINGS)
	$(call route_step,5_2_route,DROUTE_STAGE=repair THREADS=$(DROUTE_THREADS) $(PNR_OPENROAD) $<)

FINAL_FILES := $(addprefix $(PNR_DIR)/6_final,.def .v .sdc _slow.spef _fast.spef)

# The ECO changes only cells' threshold-voltage flavours, so the wires stay.
# A reroute of the changed nets visited every clip of the die and took 12.6
# minutes for a tenth of one pass (trial r32e).
$(PNR_DIR)/5_3_eco_swaps.txt: flow/pnr/eco.tcl $(PNR_DIR)/5_2_route.odb $(PNR_SDC) $(PNR_COMMON) $(ECO_SETTINGS)
	$(call route_step,5_3_eco,$(ROUTE_RUN) $(PNR_OPENROAD) $<)

$(PNR_DIR)/5_3_eco.odb: scripts/eco_apply.py $(PNR_DIR)/5_3_eco_swaps.txt $(PNR_DIR)/5_2_route.odb $(PNR_COMMON)
	$(call route_step,5_3_eco_apply,$(PNR_PYTHON) $< $(PNR_DIR)/5_2_route.odb $(PNR_DIR)/5_3_eco_swaps.txt $@)

# ---------------------------------------------------------------- final layout
$(PNR_DIR)/6_final.odb: flow/pnr/finish.tcl $(PNR_DIR)/5_3_eco.odb $(PNR_SDC) $(PNR_COMMON)
	$(call route_step,6_final,$(ROUTE_RUN) $(PNR_OPENROAD) $<)

$(FINAL_FILES): $(PNR_DIR)/6_final.odb
	@test -f $@ || { echo "final: $@ is missing"; exit 1; }

# The kit has no layout for the fakeram macros, so their cells stay empty.
$(PNR_DIR)/6_final.gds: scripts/stream_gds.py $(PNR_DIR)/6_final.def
	$(call route_step,6_gds,$(GDS_PYTHON) $< --def $(PNR_DIR)/6_final.def --top cxlha \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x28.lef) \
	  --gds $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds) \
	  --allow-empty 'fakeram.*' --out $@)

# ---------------------------------------------------------------- hand-off views
VIEWS_DIR       := $(PNR_DIR)/views
VIEW_CORNERS    := ss tt ff
VIEW_MODES      := func shift
VIEW_MODELS     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cxlha_$(corner).lib)
VIEW_COPIES     := $(addprefix $(VIEWS_DIR)/cxlha,.gds .v _slow.spef _fast.spef)
VIEWS           := $(VIEWS_DIR)/cxlha.lef $(VIEW_MODELS) $(VIEW_COPIES) \
                   $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/cxlha_$(mode).sdc)
VIEW_PARASITICS := $(PNR_DIR)/6_final_slow.spef $(PNR_DIR)/6_final_fast.spef

views: $(VIEWS)                                              ## hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode
views-update: $(VIEWS_DIR)/cxlha.lef $(VIEW_MODELS)          ## the abstract and timing models copied into views/ for committing
	@mkdir -p views
	cp $^ views/

$(VIEWS_DIR)/cxlha.lef: flow/pnr/views.tcl $(PNR_DIR)/6_final.odb $(PNR_COMMON)
	$(call route_step,7_views_lef,VIEW=lef $(PNR_OPENROAD) $<)

# Each corner's model is written in a session of its own.
$(VIEWS_DIR)/cxlha_%.lib: flow/pnr/views.tcl flow/sdc/cxlha_views.sdc flow/sdc/crossings.tcl \
                          $(PNR_DIR)/6_final.odb $(VIEW_PARASITICS) $(PNR_COMMON)
	$(call route_step,7_views_$*,$(ROUTE_RUN) VIEW=$* $(PNR_OPENROAD) $<)

$(VIEWS_DIR)/cxlha_%.sdc: flow/pnr/views.tcl flow/sdc/cxlha_%.sdc flow/sdc/cxlha.tcl flow/sdc/crossings.tcl \
                          $(PNR_DIR)/6_final.odb $(VIEW_PARASITICS) $(PNR_COMMON)
	$(call route_step,7_views_$*,$(ROUTE_RUN) VIEW=$* $(PNR_OPENROAD) $<)

$(VIEW_COPIES): $(VIEWS_DIR)/cxlha%: $(PNR_DIR)/6_final%
	@mkdir -p $(VIEWS_DIR); cp $< $@

# ---------------------------------------------------------------- clock check
# On the final database, CLOCK_SPEF=$(PNR_DIR)/6_final_CORNER.spef gives each
# corner its extracted parasitics in place of placement estimates.
clock-check: $(CLOCK_DB) scripts/clock_tree_check.tcl     ## clk and hclk insertion and skew over every sink, SRAMs included
	@mkdir -p $(PNR_REPORTS) $(PNR_DIR)/logs
	@status=0; for corner in slow fast; do \
	  spef=$$(echo "$(CLOCK_SPEF)" | sed "s/CORNER/$$corner/"); \
	  env CLOCK_DATABASE=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_REPORT=$(PNR_REPORTS)/clock_$$corner.rpt \
	    $${spef:+CLOCK_SPEF=$$spef} $(CLOCK_CHECK) > $(PNR_DIR)/logs/clock_$$corner.log 2>&1 || status=1; \
	  sed -n '/^clock tree at/,/^macro clock pin/p' $(PNR_DIR)/logs/clock_$$corner.log | grep -v '^macro\|^$$'; \
	  grep -h "^FAIL\|^clock_tree_check" $(PNR_DIR)/logs/clock_$$corner.log; \
	done; exit $$status

# The tree before the SRAM pins are hung back must fail, and so must the built
# one against a skew limit that no tree meets.
clock-check-selftest: $(PNR_DIR)/4_2_tree.odb $(PNR_DIR)/4_cts.odb scripts/clock_tree_check.tcl  ## the clock check fails on a bad input
	@mkdir -p $(PNR_DIR)/logs
	@if CLOCK_DATABASE=$(PNR_DIR)/4_2_tree.odb CLOCK_CORNER=slow $(CLOCK_CHECK) \
	    > $(PNR_DIR)/logs/clock_bad_pins.log 2>&1; then \
	  tail -20 $(PNR_DIR)/logs/clock_bad_pins.log; echo "clock-check-selftest: SRAM pins off their tree passed"; exit 1; \
	fi
	@grep -q "u_macro/clk is on no net" $(PNR_DIR)/logs/clock_bad_pins.log
	@grep "^FAIL" $(PNR_DIR)/logs/clock_bad_pins.log | head -3
	@if CLOCK_DATABASE=$(PNR_DIR)/4_cts.odb CLOCK_CORNER=slow CLOCK_SETTINGS=tests/cases/clock_limits_tight.tcl \
	    $(CLOCK_CHECK) > $(PNR_DIR)/logs/clock_bad_limits.log 2>&1; then \
	  tail -20 $(PNR_DIR)/logs/clock_bad_limits.log; echo "clock-check-selftest: a 5 ps skew limit passed"; exit 1; \
	fi
	@grep -q "^FAIL: clk: skew .* over 5 ps" $(PNR_DIR)/logs/clock_bad_limits.log
	@grep "^FAIL" $(PNR_DIR)/logs/clock_bad_limits.log
	@echo "clock-check-selftest: both bad inputs failed as they should"
