# -----------------------------------------------------------------------------
# route_detail.tcl : detailed route of the globally routed design
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir droute_settings.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
open_stage [file join $pnr_dir 5_1_groute.odb]
set reports [file join $pnr_dir reports]
file mkdir $reports

if {![grt::have_routes]} {
  error "route: the database holds no global route"
}
route_layers

# ---------------------------------------------------------------- detailed route
set drc_report [file join $reports route_drc.rpt]
if {$droute_snapshots ne ""} {
  set snapshot_dir [file join $pnr_dir $droute_snapshots]
  file delete -force $snapshot_dir
  file mkdir $snapshot_dir
  detailed_route_debug -snapshot_dir $snapshot_dir
  set_debug_level DRT snapshot 1
}
detailed_route -output_drc $drc_report -droute_end_iter $droute_end_iteration -drc_report_iter_step 1 -verbose 1

set antennas [check_antennas -report_file [file join $reports route_antennas_detail.rpt]]

# ---------------------------------------------------------------- results
# The report keeps at most 10,000 markers of each type, so the count is the
# router's own.
set violations [detailed_route_num_drvs]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "route: $violations router violations, $antennas antenna violations, $unrouted unrouted nets"
report_design_area

save_stage 5_2_route
if {$unrouted > 0} {
  error "route: $unrouted nets have no wires"
}
