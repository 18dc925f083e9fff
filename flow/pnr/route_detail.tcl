# -----------------------------------------------------------------------------
# route_detail.tcl : detailed route, pass 0 or pass 1 and the repair passes
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir droute_settings.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# DROUTE_STAGE names the stage: full (pass 0, from the global route) or
# repair (pass 1 and the repair passes, on pass 0's wires).
set stage $::env(DROUTE_STAGE)
if {$stage eq "full"} {
  set input 5_1_groute
  set output 5_2_1_full
} elseif {$stage eq "repair"} {
  set input 5_2_1_full
  set output 5_2_route
} else {
  error "route: DROUTE_STAGE is '$stage', not full or repair"
}
open_stage [file join $pnr_dir $input.odb]
set reports [file join $pnr_dir reports]
file mkdir $reports

if {![grt::have_routes]} {
  error "route: the database holds no global route"
}
route_layers

# Signal nets with two or more pins and no wires.
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

# The repair stage must start from wires on every net, or its first pass would
# route those nets from nothing.
if {$stage ne "full"} {
  set missing [unrouted_nets]
  if {$missing > 0} {
    error "route: $missing nets of $input have no wires"
  }
}

# ---------------------------------------------------------------- detailed route
# The full stage runs the router's pass 0. The repair stage steps the router
# one pass at a time (droute_settings.tcl): detailed_route -single_step_dr
# prepares pin access and tracks, each detailed_route_step_drt call runs one
# pass (rip-up mode 1 reroutes every net of a clip, 0 only the clips with
# violations), and step_end writes the wires to the database.
set drc_report [file join $reports ${output}_drc.rpt]
if {$stage eq "full"} {
  detailed_route -output_drc $drc_report -droute_end_iter $droute_full_end_iteration \
    -drc_report_iter_step 1 -verbose 1
} else {
  detailed_route -output_drc $drc_report -single_step_dr -verbose 1
  drt::detailed_route_step_drt {*}$droute_opening_pass 0 0
  set start [clock seconds]
  drt::detailed_route_step_drt {*}$droute_second_full_pass 1 1
  set violations [detailed_route_num_drvs]
  puts "route: $stage: full pass 1, $violations violations, [expr {[clock seconds] - $start}] s"
  # A repair pass can stop the router with DRT-1231 on a pin whose wire ends
  # on its shape inside a clip while its access points lie outside the clip.
  # The stage then stops too. What step_end writes right after a stop is kept
  # as ${output}_stopped.odb, which no stage reads, for diagnosis.
  # The database that this stage writes has not held the router's result in
  # either run that reached its end (r40 after a stop, r42 without one; run
  # record r42, section 5): OpenROAD's checker and sign-off find about as
  # many markers as on pass 0's wires, where the router counted a few
  # hundred. The cause is not known.
  set pass 0
  foreach settings $droute_repair_passes {
    if {$violations == 0} break
    set start [clock seconds]
    if {[catch {drt::detailed_route_step_drt {*}$settings 0 0} message]} {
      puts "route: $stage: repair pass $pass stopped after [expr {[clock seconds] - $start}] s: $message"
      drt::step_end
      write_db [file join $pnr_dir ${output}_stopped.odb]
      error "route: $stage: repair pass $pass ({$settings}) stopped by the router; ${output}_stopped.odb holds what step_end wrote after the stop, for diagnosis only"
    }
    set violations [detailed_route_num_drvs]
    puts "route: $stage: repair pass $pass, $violations violations, [expr {[clock seconds] - $start}] s"
    incr pass
  }
  drt::step_end
}

set antennas [check_antennas -report_file [file join $reports ${output}_antennas.rpt]]

# ---------------------------------------------------------------- results
# The report keeps at most 10,000 markers of each type, so the count is the
# router's own.
set violations [detailed_route_num_drvs]
set unrouted [unrouted_nets]
puts "route: $stage: $violations router violations, $antennas antenna violations, $unrouted unrouted nets"
report_design_area

save_stage $output
if {$unrouted > 0} {
  error "route: $unrouted nets have no wires"
}
