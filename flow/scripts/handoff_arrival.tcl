# ------------------------------------------------------------------------------
# handoff_arrival.tcl
# Mean clock arrival and input slews of the final layout
# ------------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(HANDOFF_ODB)

set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Measured in functional mode, where every register is clocked. On ASAP7 the
# shift mode's constant test enable stops the timer at each clock gate, which
# would leave the gated registers out of the mean.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set out [open $::env(HANDOFF_ARRIVAL) w]
puts $out "corner         $corner"
puts $out "database       $::env(HANDOFF_ODB)"
puts $out "parasitics     $spef"
puts $out "unit           [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
foreach clock {clk ring_clk} {
  set arrival [format %.6g [mean_clock_arrival $clock]]
  puts $out [format "%-14s %s" $clock $arrival]
  puts "mean arrival $corner $clock $arrival"
}

# Sign-off times the port delays from the register nearest the mean, late
# for -max and early for -min, which the read-back allows for.
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  set reference [get_pins [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]]
  puts $out [format "%-14s %.6g" ${clock}_late [get_property $reference arrival_max_rise]]
  puts $out [format "%-14s %.6g" ${clock}_early [get_property $reference arrival_min_rise]]
}
close $out

# Input slews that the sign-off driving cells give at each pin, for the models
set out [open $::env(HANDOFF_SLEW) w]
puts $out "corner         $corner"
puts $out "unit           [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
foreach port [all_inputs] {
  set line [list [get_full_name $port]]
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend line [format %.6g [get_property $port $property]]
  }
  puts $out $line
}
close $out
