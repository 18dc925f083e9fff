# -----------------------------------------------------------------------------
# check.tcl : read one mode's SDC on a netlist and audit it
# -----------------------------------------------------------------------------

source $::env(TECH_TCL)
source [file join [file dirname [file normalize [info script]]] ../tech/libs.tcl]
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

puts "check: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves the flops behind it untimed. Such SE pins are held at 0 here instead,
# so that the clock still reaches those flops through the enable.
puts "check: gates"
set held {}
foreach cell [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $cell ref_name]]} continue
  set pin [get_pins [get_full_name $cell]/SE]
  if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held $pin }
}
if {[llength $held]} {
  set_case_analysis 0 $held
  sta::pin_sim_logic_value [lindex $held 0]
}
puts "gates held open by SE, now gated by ENA: [llength $held]"

# Inputs held by case analysis start no timed path.
puts "check: held"
foreach port [all_inputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value eq "0" || $value eq "1"} { puts "held [get_full_name $port] $value" }
}

puts "check: setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# check_setup passes an output that has no set_output_delay, since OpenSTA does
# not count it as an endpoint. The constraints as read are searched instead.
puts "check: ports"
set written [file join [file dirname $::env(CHECK_LOG)] [file rootname [file tail $::env(CHECK_LOG)]].sdc]
write_sdc -no_timestamp $written
set delayed {}
set handle [open $written]
while {[gets $handle line] >= 0} {
  if {[regexp {^set_(input|output)_delay (.*)\[get_ports \{(.+)\}\]} $line -> way options port]
      && ![regexp {\-min} $options]} {
    dict set delayed $way,$port 1
  }
}
close $handle
foreach way {input output} ports [list [all_inputs] [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $delayed $way,$name]} { puts "undelayed $way $name" }
  }
}

# ---------------------------------------------------------------- crossings
# Every path between the two clocks must end under a path delay bound, and none
# may keep a hold check.
puts "check: crossings"
foreach {launch capture} {clk hclk hclk clk} {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay $side -group_path_count 100000 -endpoint_path_count 100]
    foreach end $ends {
      if {$side eq "max" && [$end is_path_delay]} continue
      puts "crossing $side $launch $capture [get_full_name [$end pin]]"
    }
    puts "crossing paths $side $launch $capture [llength $ends]"
  }
}
puts "check: end"
