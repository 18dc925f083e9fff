# -----------------------------------------------------------------------------
# cts_hold.tcl : second hold repair in a fresh session
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
open_stage [file join $pnr_dir 4_4_repair.odb]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The parasitics are estimated after the constraints that propagate the
# clocks: OpenROAD leaves the wires of ideal clock nets out of the estimate,
# and up to run r32 this stage timed the clock without its wires (run r32,
# section 4).
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
estimate_parasitics -placement

# The repair session's slack after legal placement differed from a fresh
# session's on the saved database by up to 80 ps of hold, in either
# direction, so hold is repaired once more from a fresh reading.
foreach corner {slow fast} {
  puts [format "cts: fresh %s hold %.1f ps (TNS %.1f)" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage 4_cts
