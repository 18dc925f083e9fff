# -----------------------------------------------------------------------------
# cxlha_views.sdc : functional constraints for the timing models
# -----------------------------------------------------------------------------

# The model generator puts its own arrivals on the ports and drops port loads,
# delays and derates. A driving cell would stay in every arc and be counted a
# second time by the parent's real driver, which hides hold at the top, so no
# port gets one here.

set_units -time ps -capacitance fF

set crossing_bound 1111.0

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 1111.0 [get_ports clk]
create_clock -name hclk -period 2500.0 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- test mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- resets
# rst_n and hrst_n are asynchronous at the pins and enter through two-flop
# synchronizers, so they are bounded to one clk period and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# ---------------------------------------------------------------- clk and hclk crossings
source [file join [file dirname [file normalize [info script]]] crossings.tcl]
