# -----------------------------------------------------------------------------
# picture.tcl : layout picture of the placed or routed design
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db [file join $pnr_dir $stage.odb]

# On the placed design metal and vias are hidden, so the cells and macros show
# through the grid. On the routed design the signal wires on M1 to M7 are
# shown, without the supply nets.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {$stage ne "3_place" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= 7} continue
  lappend hidden -display_option [list "Layers/$name" false]
}
if {$stage ne "3_place"} {
  lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

# The picture is drawn without a display, which needs Qt's offscreen platform.
set picture [expr {$stage eq "3_place" ? "place.png" : "$stage.png"}]
save_image -resolution 0.2 {*}$hidden [file join $pnr_dir $picture]
