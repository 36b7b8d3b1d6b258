# ------------------------------------------------------------------------------
# readback_model.tcl
# Port slack of one timing model with the hand-off SDC
# ------------------------------------------------------------------------------

# Kit Liberty of the model's corner, for the SDC's driving cell
foreach lib_file $::env(READBACK_LIBS) {
  read_liberty $lib_file
}
read_liberty $::env(READBACK_MODEL)
read_verilog $::env(READBACK_WRAPPER)
link_design megrez_nlc_top

set ::clock_tree_built 1
set ::nlc_corner $::env(READBACK_CORNER)
read_sdc $::env(READBACK_SDC)

puts "readback unit [sta::unit_scale_abbreviation time]"
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  regsub {^u_block/} $endpoint {} port
  set role [string map {"output " ""} [$path_end check_role]]
  puts "readback slack $role $port [get_property $path_end slack]"
}
