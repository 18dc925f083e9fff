# -----------------------------------------------------------------------------
# cts_repair.tcl : propagated clocks, timing repair and legal placement
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
open_stage [file join $pnr_dir 4_3_sram_on.odb]
set reports [file join $pnr_dir reports]
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# ---------------------------------------------------------------- built tree
# The port budgets count from the mean clock arrival, which exists only once
# the tree is in, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

proc slack_line {stage} {
  set line "$stage:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f);" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts [string trimright $line ";"]
}
slack_line "cts: before repair"

# ---------------------------------------------------------------- repair
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# ---------------------------------------------------------------- legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

save_stage 4_cts
