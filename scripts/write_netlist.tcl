# -----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a database, without supplies
# -----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)

# The scan enable buffers share their names with the nets they drive, which
# Verilog does not allow in one module, so those cells get a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] != "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "write_netlist: $renamed cells renamed apart from nets of the same name"

write_verilog $::env(CHECK_NETLIST)
