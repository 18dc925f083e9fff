# -----------------------------------------------------------------------------
# clock_limits_tight.tcl : clock limits that no built tree meets
# -----------------------------------------------------------------------------

set sram_clock_pin          clk
set clock_insertion_limit   350.0
set clock_skew_limit        5.0
