# -----------------------------------------------------------------------------
# route_settings.tcl : settings shared by the routing stages
# -----------------------------------------------------------------------------
# Only the routing stages read this file, so a change here redoes routing and
# what follows, not the floorplan, placement and clock tree. The detailed
# router's own settings are in droute_settings.tcl, so that a change there
# does not redo the global route. Every value stays on one line.

# ---------------------------------------------------------------- global route
# Share of each layer's tracks that the global router leaves free for the
# detailed router, one layer a line, the same over the whole core. M2 keeps
# the most, because the cell pins are reached on it, and M6, which carries no
# pins, keeps none. Region adjustments are not used: those of r18 to r24 gave
# M3 seven times its tracks in the router's resource table.
set adjustment_M2           0.30
set adjustment_M3           0.15
set adjustment_M4           0.10
set adjustment_M5           0.20
set adjustment_M6           0.0
set adjustment_M7           0.20
set route_allow_overflow    1
set route_iterations        5
# With the snoop tracker's CAM in its region (run r27) the placed design routes
# with an overflow of 34 against 2,074 before, so every clock net keeps the
# tree's rule. The repair at global route was off from r27 to r32: in r27 its
# incremental route stopped the stage with GRT-0232 on the 9 edges left. With
# the clock wires in the estimate (trial r33a, record of run r32) the global
# route leaves 4 overflowed edges, and the repair (trial r33d) ended with 0,
# every clock rule kept, setup -154.3 -> -24.5 ps at SS and hold met at both
# corners, in 16 minutes on 12 threads.
set ndr_trunk_levels        all
set route_repair_timing     1

# ---------------------------------------------------------------- shared by the routing stages
# Routing layers and each layer's global-route adjustment, set after the
# stage's database is open.
proc route_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set tech [ord::get_db_tech]
  set first [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set last [[$tech findLayer $max_routing_layer] getRoutingLevel]
  for {set level $first} {$level <= $last} {incr level} {
    set layer [[$tech findRoutingLayer $level] getName]
    if {![info exists ::adjustment_$layer]} {
      error "route: no adjustment_$layer in route_settings.tcl"
    }
    set_global_routing_layer_adjustment $layer [set ::adjustment_$layer]
  }
}
