# -----------------------------------------------------------------------------
# floorplan.tcl : fixed outline, rows and tracks
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

source [file join $root_dir flow/tech/read_tech.tcl]
read_verilog $::env(PNR_NETLIST)
link_design cxlha
read_sdc $::env(PNR_SDC)
source [file join $root_dir flow/tech/design_setup.tcl]

# ---------------------------------------------------------------- netlist area
# Flops are counted at the area of their scan twins, which replace them after
# the floorplan.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp $scan_twin_pattern $name]} {
    set master [$db findMaster [regsub $scan_twin_pattern $name $scan_twin_master]]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------- outline
# The die and core are fixed in the settings. The utilization that the netlist
# gives in them is reported here and held by the floorplan check.
set tap_master [$db findMaster $tap_cell]
set tap_width  [expr {double([$tap_master getWidth]) / $dbu}]
set row_height [expr {double([$tap_master getHeight]) / $dbu}]
lassign $die_size die_width die_height
lassign $core_box core_x1 core_y1 core_x2 core_y2
set core_width  [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set rows     [expr {floor($core_height / $row_height)}]
set tap_area [expr {$rows * (2.0 + $core_width / $tap_distance) * $tap_width * $row_height}]
set utilization_now [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.1f um2 (%d flops as scan twins), macros %.1f um2, taps %.1f um2" \
  $cell_area $flop_count $macro_area $tap_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%% before placement" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $utilization_now}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area $core_box \
  -site $site
source [file join $::tech(platform_dir) openRoad/make_tracks.tcl]

save_stage 2_1_floorplan
