# -----------------------------------------------------------------------------
# route_global.tcl : global route, antenna check and timing repair
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir route_settings.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
open_stage [file join $pnr_dir 4_cts.odb]
set reports [file join $pnr_dir reports]
file mkdir $reports

route_layers

# ---------------------------------------------------------------- clock rules
# The tree builder gives its double-spacing rule to over 200 clock nets, down to
# the roots of the gated subtrees. Under congestion the router drops the rule a
# dozen nets at a time and starts its extra iterations again each time, which
# ran for over two hours, so at most the trunk near the root ports keeps it.
# With overflow left to the detailed router, even the trunk's ten nets set it
# off again, and a depth of -1 drops the rule everywhere.
proc trunk_nets {levels} {
  set block [ord::get_db_block]
  set found {}
  set front {}
  foreach name {clk hclk} { lappend front [[$block findBTerm $name] getNet] }
  for {set level 0} {$level <= $levels && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      lappend found [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp $::clock_tree_cell_pattern [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return $found
}

# A depth of "all" keeps every clock net's rule.
set kept 0
set dropped 0
if {$ndr_trunk_levels eq "all"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { incr kept }
  }
} else {
  set trunk [trunk_nets $ndr_trunk_levels]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getName] in $trunk} { incr kept } else { $net setNonDefaultRule NULL; incr dropped }
  }
}
puts "route: clock rule kept on $kept trunk nets, dropped from $dropped"

# ---------------------------------------------------------------- global route
# Without -allow_congestion the router stops with an error when overflow
# remains, and the stage fails there. The report keeps the overflowed edges.
pin_access
# The router writes its report only when edges overflow, so an old one would
# be read as this route's.
set congestion_report [file join $reports route_congestion.rpt]
file delete -force $congestion_report [file join $reports route_congestion_repair.rpt]
set options {}
if {$route_allow_overflow} { lappend options -allow_congestion }
global_route -verbose -congestion_iterations $route_iterations -congestion_report_file $congestion_report {*}$options

proc overflow_edges {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
puts "route: [overflow_edges $congestion_report] overflowed edges at global route"

# ---------------------------------------------------------------- timing at global route
# The parasitics are estimated after the constraints that propagate the
# clocks: OpenROAD leaves the wires of ideal clock nets out of the estimate,
# and up to run r32 this stage timed the clock without its wires (run r32,
# section 4).
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
estimate_parasitics -global_routing

proc slack_line {stage} {
  set line "$stage:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f);" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts [string trimright $line ";"]
}
slack_line "route: global route"

# The incremental route inside the repair needs the same overflow allowance,
# or it stops the stage with GRT-0232 while the overflow is still being
# resolved (r38's first global route of 7244802, 14 overflowed edges).
if {$route_repair_timing} {
  global_route -start_incremental {*}$options
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $reports route_congestion_repair.rpt] {*}$options
  puts "route: [overflow_edges [file join $reports route_congestion_repair.rpt]] overflowed edges after repair"
  estimate_parasitics -global_routing
  slack_line "route: after repair"
}

# ---------------------------------------------------------------- antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# any violation found here stops the stage instead of being repaired.
set antennas [check_antennas -report_file [file join $reports route_antennas.rpt]]
puts "route: $antennas antenna violations at global route"
if {$antennas > 0} {
  error "route: antenna violations and no diode cell to repair them"
}

check_placement -verbose
global_connect
check_supply_pins

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 > [file join $reports route_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 5 > [file join $reports route_hold_$corner.rpt]
}
report_design_area

save_stage 5_1_groute
