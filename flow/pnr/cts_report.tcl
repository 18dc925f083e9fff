# -----------------------------------------------------------------------------
# cts_report.tcl : slack, skew and latency of the clock tree stage
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
open_stage [file join $pnr_dir 4_cts.odb]
set reports [file join $pnr_dir reports]

# The stage is reported from a fresh session on the saved database. Up to run
# r32 the fresh session estimated the parasitics before the clocks were
# propagated, which left the clock wires out and read up to 80 ps of hold
# better than the repair session; the estimate now follows the constraints.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
estimate_parasitics -placement

set line "cts:"
foreach corner {slow fast} {
  append line [format " %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f);" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > [file join $reports cts_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > [file join $reports cts_hold_$corner.rpt]
}
puts [string trimright $line ";"]

report_clock_skew -setup > [file join $reports cts_skew.rpt]
report_clock_skew -hold >> [file join $reports cts_skew.rpt]
report_clock_latency > [file join $reports cts_latency.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_drv.rpt]

set counts [dict create clock 0 hold 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match delaybuf* $name] || [string match clkload* $name]} {
    dict incr counts clock
  } elseif {[string match hold* $name]} {
    dict incr counts hold
  }
}
puts "cts: [dict get $counts clock] clock tree buffers, [dict get $counts hold] hold buffers"
report_design_area
