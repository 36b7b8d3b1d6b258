# ------------------------------------------------------------------------------
# readback_netlist.tcl
# Final netlist linked against the kit's Liberty
# ------------------------------------------------------------------------------

foreach lib_file $::env(READBACK_LIBS) {
  read_liberty $lib_file
}
read_verilog $::env(READBACK_NETLIST)
link_design megrez_nlc

set unresolved 0
set instances [get_cells *]
foreach inst $instances {
  set cell [get_property $inst ref_name]
  if {[llength [get_lib_cells -quiet */$cell]] == 0} {
    incr unresolved
    puts "readback unresolved [get_full_name $inst] $cell"
  }
}
puts "readback instances [llength $instances] $unresolved"

foreach port [get_ports *] {
  set name [get_full_name $port]
  set cells [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  puts "readback port $name [get_property $port direction] $cells"
}
