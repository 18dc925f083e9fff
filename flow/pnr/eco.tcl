# -----------------------------------------------------------------------------
# eco.tcl : timing and electrical repair on the routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir droute_settings.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
open_stage [file join $pnr_dir 5_2_route.odb]
set reports [file join $pnr_dir reports]
file mkdir $reports
set block [ord::get_db_block]

route_layers

# ---------------------------------------------------------------- extracted timing
# Repair reads the routed wires' parasitics. Nets that it changes fall back to
# estimates until they are routed again.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::tech(platform_dir) rcx_patterns.rules]
set spef [file join $pnr_dir 5_3_eco_in.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc eco_line {stage} {
  set line "eco: $stage:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f);" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  append line [format " pins over slew %d, over capacitance %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  puts $line
}
eco_line "routed"

# ---------------------------------------------------------------- snapshot
# Each instance's master and place, and each net's pins, so that only the
# cells and nets that repair touches are placed and routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin
eco_line "repaired, changed nets estimated"

# ---------------------------------------------------------------- legal placement
# Cells that repair left alone are locked, so that the placer moves only new
# and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  lassign [dict get $before_cells $name] master location orient status
  if {[[$inst getMaster] getName] eq $master && $status ne "FIRM" && $status ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
check_supply_pins

# ---------------------------------------------------------------- changed wires
# A net whose pins changed, or whose cells changed master or place, loses its
# wires and is routed again.
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_cells $name] && [lrange [dict get $before_cells $name] 0 2] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
set destroyed 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name]} { incr new_nets }
  if {![dict exists $touched $name] && [dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $changed_cells cells new, resized or moved, $new_nets new nets, wires of $destroyed nets removed"

# ---------------------------------------------------------------- route again
# The incremental global route, started on a database read from disk, had not
# ended after 22 minutes on r24's routed database, even with five extra
# iterations, so the guides are made again by a whole global route as in the
# routing stage. The detailed router then routes the nets without wires.
set congestion_report [file join $reports eco_congestion.rpt]
file delete -force $congestion_report
set options [list -congestion_iterations $route_iterations]
if {$route_allow_overflow} { lappend options -allow_congestion }
pin_access
global_route -congestion_report_file $congestion_report {*}$options
detailed_route -output_drc [file join $reports eco_drc.rpt] -droute_end_iter $droute_end_iteration -verbose 1

set violations [detailed_route_num_drvs]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: $violations router violations, $unrouted unrouted nets"
report_design_area

save_stage 5_3_eco
file delete $spef
if {$unrouted > 0} {
  error "eco: $unrouted nets have no wires"
}
