# -----------------------------------------------------------------------------
# finish.tcl : fill, final database, netlist, constraints and parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
open_stage [file join $pnr_dir 5_3_eco.odb]
set reports [file join $pnr_dir reports]
file mkdir $reports

# ---------------------------------------------------------------- fill
# Rows carry the implant of their cells' threshold voltage, and the filler
# stops at a gap it has no cell of that flavour for (DPL-0050), so the fill
# cells of every flavour in the design are offered.
set fill_cells {}
foreach cell $::tech(fill_cells) {
  foreach flavour {L R SL} { lappend fill_cells [regsub {_L$} $cell _$flavour] }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# ---------------------------------------------------------------- final views
# The database and DEF are written ahead of extraction, which drops the
# router's patches from the session.
save_stage 6_final
write_def [file join $pnr_dir 6_final.def]

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical && [llength [get_lib_cells -quiet */$master]] == 0} { lappend physical $master }
}
write_verilog -remove_cells $physical [file join $pnr_dir 6_final.v]

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
write_sdc [file join $pnr_dir 6_final.sdc]

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, so both corners' files come from
# the same extraction and differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::tech(platform_dir) rcx_patterns.rules]
foreach corner {slow fast} {
  write_spef [file join $pnr_dir 6_final_$corner.spef]
}
foreach corner {slow fast} {
  read_spef -corner $corner [file join $pnr_dir 6_final_$corner.spef]
}

# ---------------------------------------------------------------- reports
set line "finish:"
foreach corner {slow fast} {
  append line [format " %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f);" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > [file join $reports final_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > [file join $reports final_hold_$corner.rpt]
}
puts [string trimright $line ";"]
report_clock_skew -setup > [file join $reports final_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_drv.rpt]
report_design_area
