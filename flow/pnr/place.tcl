# -----------------------------------------------------------------------------
# place.tcl : port buffers, design repair and detailed placement
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage [file join $pnr_dir 3_2_scan.odb]
set reports [file join $pnr_dir reports]
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ---------------------------------------------------------------- constraints
# Every endpoint, the scan outputs now included, must carry a constraint, and
# every register a clock.
set setup_report [file join $reports place_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set findings [read $handle]
close $handle
if {[regexp {Warning} $findings]} {
  puts $findings
  error "place: the constraints leave endpoints, registers or loops unchecked"
}

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell [lindex $::tech(buffer) 0]
repair_design

# Most placed paths are wire-bound broadcasts across the core. Setup repair by
# sizing, threshold swap and rebuffering is taken here, on placement parasitics,
# so that the clock tree stage starts near the period.
repair_timing -setup -setup_margin $place_setup_margin

# ---------------------------------------------------------------- legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > [file join $reports place_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_drv.rpt]
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
report_design_area
puts [format "place: slow corner WNS %.1f ps, TNS %.1f ps" $wns $tns]

save_stage 3_place
