# -----------------------------------------------------------------------------
# views.tcl : abstract and timing model of the final layout, one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set corner $::env(VIEW_CORNER)
set views [file join $pnr_dir views]
file mkdir $views

# Only this corner's Liberty is loaded. With both, the fast model took the
# slow corner's clock-to-output.
source [file join $root_dir build/tech/tech.tcl]
read_db [file join $pnr_dir 6_final.odb]
define_corners $corner
foreach path $::tech(lib_$corner) { read_liberty -corner $corner $path }
foreach path $::tech(macro_libs) { read_liberty -corner $corner $path }
source [file join $root_dir flow/tech/design_setup.tcl]
read_spef [file join $pnr_dir 6_final_$corner.spef]
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# The model would count the clock ports' driving cell into every arc, which
# the parent's own clock tree already drives, so the ports get no drive.
set_drive 0 [get_ports {clk hclk}]

write_timing_model -library_name cxlha_$corner -cell_name cxlha [file join $views cxlha_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views cxlha.lef]
}
puts [format "views: %s model written, setup %.1f ps, hold %.1f ps" $corner \
  [worst_slack -max] [worst_slack -min]]
