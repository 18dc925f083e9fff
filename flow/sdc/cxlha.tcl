# -----------------------------------------------------------------------------
# cxlha.tcl : constraints of cxlha, shared by every mode
# -----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------- mode settings
# func and flow run the functional clocks, and shift runs both at the scan rate.
switch -- $sdc_mode {
  func    { set clk_period 1111.0;  set hclk_period 2500.0 }
  flow    { set clk_period 1111.0;  set hclk_period 2500.0 }
  shift   { set clk_period 10000.0; set hclk_period 10000.0 }
  default { error "cxlha.tcl: unknown mode '$sdc_mode'" }
}

set crossing_bound 1111.0
set tester_share   0.30

proc ports_named {patterns direction} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction} { lappend found $port }
  }
  return $found
}

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- test mode
# Functional operation holds both test inputs low.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# The flow holds test_mode low and leaves scan_en free. With test_mode free,
# the reset bypass made rst_n a 1.111 ns path into every flop, which sign-off
# times only at the shift period.
if {$sdc_mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Shifting holds test_mode at 1, which bypasses the reset synchronizers and
# opens every clock gate. scan_en stays free, so its tree to the scan inputs is
# timed at the shift period against its budget.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_load 4.0 [get_ports {clk hclk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [ports_named {d2h_* h2d_*} input]
set_load 3.0 [get_ports {d2h_* h2d_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [ports_named {fab_*} input]
set_load 15.0 [get_ports {fab_*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [ports_named {ahb_* rst_n hrst_n test_mode scan_en scan_in*} input]
set_load 4.0 [get_ports {ahb_* rst_n hrst_n test_mode scan_en scan_in* scan_out*}]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, used at every corner, so they get
# twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

if {$sdc_mode eq "shift"} {
  set link_budget   [expr {$tester_share * $clk_period}]
  set fabric_budget [expr {$tester_share * $clk_period}]
  set ahb_budget    [expr {$tester_share * $hclk_period}]
} else {
  set link_budget   390.0
  set fabric_budget 555.0
  set ahb_budget    1100.0
}

# link layer, abutted, on clk
set link_inputs  [ports_named {d2h_* h2d_*} input]
set link_outputs [ports_named {d2h_* h2d_*} output]
set_input_delay  {*}$clk_outside -max $link_budget $link_inputs
set_input_delay  {*}$clk_outside -min 0.0          $link_inputs
set_output_delay {*}$clk_outside -max $link_budget $link_outputs
set_output_delay {*}$clk_outside -min 0.0          $link_outputs

# host fabric, across a channel, on clk
set fabric_inputs  [ports_named {fab_*} input]
set fabric_outputs [ports_named {fab_*} output]
set_input_delay  {*}$clk_outside -max $fabric_budget $fabric_inputs
set_input_delay  {*}$clk_outside -min 0.0            $fabric_inputs
set_output_delay {*}$clk_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$clk_outside -min 0.0            $fabric_outputs

# AHB-Lite slave, on hclk
set ahb_inputs  [ports_named {ahb_*} input]
set ahb_outputs [ports_named {ahb_*} output]
set_input_delay  {*}$hclk_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0         $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0         $ahb_outputs

# scan chains 0 to 14 on clk, chain 15 on hclk
set clk_scan_budget  [expr {$tester_share * $clk_period}]
set hclk_scan_budget [expr {$tester_share * $hclk_period}]
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14]}]
set_input_delay  {*}$clk_outside  -max $clk_scan_budget  $clk_scan_in
set_input_delay  {*}$clk_outside  -min 0.0               $clk_scan_in
set_output_delay {*}$clk_outside  -max $clk_scan_budget  $clk_scan_out
set_output_delay {*}$clk_outside  -min 0.0               $clk_scan_out
set_input_delay  {*}$hclk_outside -max $hclk_scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$hclk_outside -min 0.0               [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max $hclk_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0.0               [get_ports {scan_out[15]}]

# test controls, which reach flops of both clocks
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_outside  -max $clk_scan_budget  $test_inputs
set_input_delay {*}$clk_outside  -min 0.0               $test_inputs
set_input_delay {*}$hclk_outside -max $hclk_scan_budget -add_delay $test_inputs
set_input_delay {*}$hclk_outside -min 0.0               -add_delay $test_inputs

if {$sdc_mode eq "flow"} {
  # The test controls carry a delay on each clock, so a launch on one clock
  # captured by the other is not a real path.
  set_false_path -from [get_clocks clk]  -through $test_inputs -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through $test_inputs -to [get_clocks clk]

  # scan_en changes only while shifting, at the 10 ns scan rate, and shift
  # times it there against its budget. Timed at 1.111 ns, its tree to every
  # flop became a false critical path after placement, so the flow bounds it
  # by the shift period less its budget and keeps its hold check.
  set_max_delay [expr {10000.0 * (1.0 - $tester_share)}] -from $test_inputs
}

# ---------------------------------------------------------------- resets
# While shifting, the reset pins drive the flops directly through the bypass
# and are timed from the tester like any other input.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$clk_outside  -max $clk_scan_budget  [get_ports rst_n]
  set_input_delay {*}$clk_outside  -min 0.0               [get_ports rst_n]
  set_input_delay {*}$hclk_outside -max $hclk_scan_budget [get_ports hrst_n]
  set_input_delay {*}$hclk_outside -min 0.0               [get_ports hrst_n]
} else {
  set_input_delay {*}$clk_outside  0.0 [get_ports rst_n]
  set_input_delay {*}$hclk_outside 0.0 [get_ports hrst_n]

  # rst_n and hrst_n are asynchronous at the pins and enter through two-flop
  # synchronizers, so they are bounded to one clk period and have no hold
  # check in func. The flow keeps the hold check, because shift times the pins
  # from the tester into the synchronizers' first stage.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
  if {$sdc_mode eq "func"} {
    set_false_path -hold -from [get_ports {rst_n hrst_n}]
  }
}

# ---------------------------------------------------------------- clk and hclk crossings
source [file join [file dirname [file normalize [info script]]] crossings.tcl]
