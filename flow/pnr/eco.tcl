# -----------------------------------------------------------------------------
# eco.tcl : threshold-voltage ECO on the routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir eco_settings.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
# The constraints are read only once the extracted parasitics are in, since
# the port budgets take their reference register from the clock arrivals at
# that moment. Read before them, the reference was measured without wires: the
# ECO of run r34 saw -0.4 ps of hold where sign-off saw -20.5 ps at FF on the
# same paths (fab_snp_addr into the snoop queue).
read_db [file join $pnr_dir 5_2_route.odb]
source [file join $root_dir flow/tech/libs.tcl]
source [file join $root_dir flow/tech/design_setup.tcl]
set reports [file join $pnr_dir reports]
file mkdir $reports
set block [ord::get_db_block]

# ---------------------------------------------------------------- extracted timing
# The estimate is set to placement before the extracted parasitics are read
# over it, so that no step asks the global router, which is not set up on a
# database read from disk (repair_timing crashed there in addDirtyNet).
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::tech(platform_dir) rcx_patterns.rules]
set spef [file join $pnr_dir 5_3_eco_in.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "eco: port budgets of [lindex [split $key ,] 0] refer to [lindex [split $key ,] 1]"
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
proc flavourless {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# ---------------------------------------------------------------- setup
# Only the threshold voltage changes. Every flavour of a cell has the same
# layout apart from its implant, so the routed wires stay as they are. Each
# round moves every cell of a failing path to the next faster flavour while
# hold through it keeps the margin. The swaps are made here rather than by
# repair_timing, whose swaps crashed in the global router's callback
# (addDirtyNet, signal 11) on the routed database.
proc faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
  return ""
}

proc slower {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_R }
  return ""
}

proc usable {master} {
  return [expr {$master ne "" && [llength [get_lib_cells -quiet */$master]] > 0 && $master ni $::tech(dont_use)}]
}

# The output pins of each path are listed before any slack is asked for,
# since a slack query can update the timing and free the paths (signal 11).
proc path_outputs {ends} {
  set paths {}
  foreach path_end $ends {
    set outputs {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} { lappend outputs [get_full_name $pin] }
    }
    lappend paths $outputs
  }
  return $paths
}

set setup_swaps 0
for {set round 0} {$round < $eco_setup_rounds} {incr round} {
  set chosen [dict create]
  set ends [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
    -group_path_count $eco_setup_paths -endpoint_path_count 1]
  set paths [path_outputs $ends]
  foreach outputs $paths {
    foreach pin_name $outputs {
      set pin [get_pins $pin_name]
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $chosen $name]} continue
      set to [faster [get_property $cell ref_name]]
      if {![usable $to]} continue
      if {[get_property $pin slack_min] < $eco_hold_keep} continue
      dict set chosen $name $to
    }
  }
  if {![dict size $chosen]} break
  dict for {name to} $chosen {
    replace_cell [get_cells $name] $to
    incr setup_swaps
  }
  eco_line "setup round $round, [dict size $chosen] swaps"
}

# ---------------------------------------------------------------- slew
# Pins over their slew or capacitance limit on the extracted wires. A faster
# flavour drives the same wire harder, so each round moves the driver of every
# such net to the next faster flavour while hold through it keeps the margin.
proc limit_violators {} {
  set path [file join $::reports eco_limits.rpt]
  report_check_types -max_slew -max_capacitance -violators > $path
  set pins {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+-?[0-9.e+-]+\s+-?[0-9.e+-]+\s+-?[0-9.e+-]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

set slew_swaps 0
for {set round 0} {$round < $eco_slew_rounds} {incr round} {
  set chosen [dict create]
  set violators [limit_violators]
  set unfound 0
  foreach pin_name $violators {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} { incr unfound; continue }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $chosen $name]} continue
      set to [faster [get_property $cell ref_name]]
      if {![usable $to]} continue
      if {[get_property $driver slack_min] < $eco_hold_keep} continue
      dict set chosen $name $to
    }
  }
  if {![dict size $chosen]} break
  dict for {name to} $chosen {
    replace_cell [get_cells $name] $to
    incr slew_swaps
  }
  eco_line "slew round $round, [llength $violators] pins listed ($unfound not found), [dict size $chosen] swaps"
}

# ---------------------------------------------------------------- hold
# On each path that is too fast, the cell with the most setup slack at its
# output, the launching register included, moves to the next slower flavour
# while setup through it keeps the margin. Shift paths often have no cell
# but the register, so buffers would mean routing again.
set hold_swaps 0
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
  set chosen [dict create]
  foreach corner {fast slow} {
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_target \
      -group_path_count $eco_hold_paths -endpoint_path_count 1]
    foreach outputs [path_outputs $ends] {
      set best ""
      set best_slack $eco_setup_keep
      foreach pin_name $outputs {
        set pin [get_pins $pin_name]
        set cell [get_cells -of_objects $pin]
        set to [slower [get_property $cell ref_name]]
        if {![usable $to]} continue
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best [get_full_name $cell]
          set best_slack $slack
          set best_to $to
        }
      }
      if {$best ne ""} { dict set chosen $best $best_to }
    }
  }
  if {![dict size $chosen]} break
  dict for {name to} $chosen {
    replace_cell [get_cells $name] $to
    incr hold_swaps
  }
  eco_line "hold round $round, [dict size $chosen] swaps"
}

# ---------------------------------------------------------------- check
# Anything beyond a change of flavour would need placement and routing again.
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "eco: $name was added" }
  lassign [dict get $before $name] master location orient
  set now [[$inst getMaster] getName]
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { error "eco: $name moved" }
  if {$now eq $master} continue
  if {[flavourless $now] ne [flavourless $master]} { error "eco: $name changed from $master to $now" }
  dict incr swapped "[regsub {^.*_} $master {}] to [regsub {^.*_} $now {}]"
}
if {[llength [$block getInsts]] != [dict size $before]} { error "eco: cells were removed" }
if {[llength [$block getNets]] != $nets_before} { error "eco: nets were added or removed" }
set line "eco: flavour swaps:"
dict for {change count} $swapped { append line " $change $count," }
puts [string trimright $line ","]

# ---------------------------------------------------------------- extracted again
# Repair times the nets around a swapped cell on estimates, so the result is
# read from a fresh extraction.
extract_parasitics -ext_model_file [file join $::tech(platform_dir) rcx_patterns.rules]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
eco_line "extracted again"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > [file join $reports eco_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > [file join $reports eco_hold_$corner.rpt]
}

# ---------------------------------------------------------------- swap list
# Extraction drops the router's patches from the session, so this database is
# not saved. The swaps are written out and made on the routed database by
# scripts/eco_apply.py (run r35 lost 14 wires and broke V1.M2.EN.2 17,634
# times when this session's database was saved).
set listing [open [file join $pnr_dir 5_3_eco_swaps.txt] w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [[$inst getMaster] getName]
  if {$now ne [lindex [dict get $before $name] 0]} { puts $listing "$name $now" }
}
close $listing
file delete $spef
