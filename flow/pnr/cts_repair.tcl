# -----------------------------------------------------------------------------
# cts_repair.tcl : propagated clocks, timing repair and legal placement
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
open_stage [file join $pnr_dir 4_3_sram_on.odb]
set reports [file join $pnr_dir reports]
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ---------------------------------------------------------------- built tree
# The port budgets count from the mean clock arrival, which exists only once
# the tree is in, so the constraints are read again with propagated clocks.
# The parasitics are estimated after the constraints that propagate the
# clocks: OpenROAD leaves the wires of ideal clock nets out of the estimate,
# and up to run r32 this stage timed the clock without its wires (run r32,
# section 4).
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
estimate_parasitics -placement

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

# ---------------------------------------------------------------- gated branches
# The builder balances the clock gates' subtrees against the ungated register
# tree only coarsely (gated registers came 30 to 110 ps early), so each gate
# whose registers are early gets buffers ahead of its clock pin until their
# mean is within the threshold of the ungated registers' midrange. Each round
# adds as many buffers as the gap holds whole steps, because one a round left
# the tracker's CAM gates 75 ps early after six rounds (r21).
proc gate_of {net} {
  upvar #0 ::gate_cache cache
  set key [$net getId]
  if {[info exists cache($key)]} { return $cache($key) }
  set result ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::clock_gate_pattern $master]} {
      set result [$inst getName]
    } elseif {[regexp $::clock_tree_cell_pattern $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set result [gate_of [$input getNet]] }
      }
    }
  }
  set cache($key) $result
  return $result
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set free {}
set gates [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set gate [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [gate_of [$iterm getNet]]}]
  if {$gate eq ""} {
    lappend free [get_property $pin arrival_max_rise]
  } else {
    dict lappend gates $gate $pin
  }
}
set target [expr {([tcl::mathfunc::min {*}$free] + [tcl::mathfunc::max {*}$free]) / 2.0}]

set added 0
for {set round 0} {$round < $gate_balance_rounds} {incr round} {
  set early {}
  dict for {gate pins} $gates {
    set arrivals {}
    foreach pin $pins { lappend arrivals [get_property $pin arrival_max_rise] }
    set gap [expr {$target - [mean $arrivals]}]
    if {$gap > $gate_balance_threshold} { lappend early $gate $gap }
  }
  if {![llength $early]} break
  foreach {gate gap} $early {
    set location [[$block findInst $gate] getLocation]
    set count [expr {max(1, int(floor($gap / $gate_delay_step)))}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $gate_delay_buffer -load_pins [get_pins "$gate/CLK"] \
        -buffer_name gate_delay_$added -net_name gate_delay_$added \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
      incr added
    }
  }
  estimate_parasitics -placement
}
puts [format "cts: %d buffers ahead of %d clock gates, ungated registers %.1f to %.1f ps" $added \
  [dict size $gates] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]

# ---------------------------------------------------------------- repair
# The gate copies and the tree came after the placement's repair_design. In
# r36 the copies shared one scan-enable net and reached 2.2 ns of slew at their
# SE pins, so slew and capacitance are repaired again here.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# ---------------------------------------------------------------- legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

save_stage 4_4_repair
