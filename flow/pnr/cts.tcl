# -----------------------------------------------------------------------------
# cts.tcl : clock trees of clk and hclk
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
open_stage [file join $pnr_dir 4_1_sram_off.odb]
set reports [file join $pnr_dir reports]
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ---------------------------------------------------------------- tree
# The builder's dummy loads stop it (CTS-0118, no physical master for an SLVT
# inverter), so the tree is balanced without them.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr $clock_ndr -dont_use_dummy_load -repair_clock_nets

# ---------------------------------------------------------------- legal placement
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr buffers }
}
puts "cts: $buffers clock tree cells"

save_stage 4_2_tree
