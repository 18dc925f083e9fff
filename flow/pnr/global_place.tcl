# -----------------------------------------------------------------------------
# global_place.tcl : global placement of the floorplanned design
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage [file join $pnr_dir 3_0_regions.odb]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# Timing-driven mode is off in the settings. At 97,000 cells its rebuffering
# pass ran for over half an hour in each timing iteration, whether its changes
# were kept or not, and the repair after scan stitching does that work once.
set options {}
if {$timing_driven} {
  lappend options -timing_driven -keep_resize_below_overflow 0.0
}
if {$routability_driven} { lappend options -routability_driven }
global_placement {*}$options -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# The partial blockages over the compare channels only steer global placement.
# The detailed placer and the clock tree builder would take them as full ones.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# The CAM region binds global placement only. Cells that repair and the tree
# add later join no group, and the detailed placer would move them out of the
# fence, far from their nets.
foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }

save_stage 3_1_global
