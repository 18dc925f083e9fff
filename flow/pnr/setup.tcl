# -----------------------------------------------------------------------------
# setup.tcl : settings, libraries and threads shared by the stages
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file normalize [file join $flow_dir .. ..]]
set pnr_dir  $::env(PNR_DIR)
source [file join $flow_dir settings.tcl]
set_thread_count $threads

# ---------------------------------------------------------------- stage database
proc open_stage {database} {
  read_db $database
  source [file join $::root_dir flow/tech/libs.tcl]
  read_sdc $::env(PNR_SDC)
  source [file join $::root_dir flow/tech/design_setup.tcl]
  # The padding is a session setting of the detailed placer, so every stage
  # that legalizes sets it again.
  if {$::cell_padding > 0} {
    set_placement_padding -global -left $::cell_padding -right $::cell_padding
  }
}

# Every supply pin of every instance must sit on a supply net. The pins are
# counted by master, which is much faster than visiting each one.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set count [dict create]
  foreach inst [$block getInsts] {
    dict incr count [$inst getMaster]
  }
  set expected 0
  dict for {master instances} $count {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { incr expected $instances }
    }
  }
  set connected 0
  foreach name {VDD VSS} {
    incr connected [llength [[$block findNet $name] getITerms]]
  }
  if {$connected != $expected} {
    error "[expr {$expected - $connected}] supply pins unconnected"
  }
}

proc save_stage {name} {
  write_db [file join $::pnr_dir $name.odb]
}
