# ------------------------------------------------------------------------------
# spef_corners.tcl
# Final report SPEF read at each corner
# ------------------------------------------------------------------------------

# The final report extracts once at nominal capacitance and reads that SPEF
# at every corner, while the sign-off SPEF of each corner scales *C_UNIT by
# the corner's factor (1.12 slow, 0.88 fast). The report read 0.28 ns better
# than sign-off at the slow corner (run r11). This hook runs ahead of the
# extraction and replaces read_spef for the rest of the report. A read of one
# file without options writes a copy per corner with *C_UNIT scaled by
# NLC_CAP_SCALE (6_final.slow.spef, 6_final.fast.spef) and reads each copy at
# its corner. Any other read goes to the timer as given.

if {![env_var_exists_and_non_empty NLC_CAP_SCALE]} {
  return
}

set ::nlc_spef_cap_scale [dict create {*}$::env(NLC_CAP_SCALE)]
set ::nlc_spef_corners [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : {}}]
if {$::nlc_spef_corners eq ""} {
  error "spef_corners: NLC_CAP_SCALE is set, but CORNERS is empty"
}
foreach corner $::nlc_spef_corners {
  if {![dict exists $::nlc_spef_cap_scale $corner]} {
    error "spef_corners: no capacitance factor for corner $corner in NLC_CAP_SCALE"
  }
}

# Copy of a SPEF whose capacitance unit is scaled by factor
proc nlc_scaled_spef {source target factor} {
  set in [open $source r]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $out "*C_UNIT [format %.6g [expr {$value * $factor}]] $unit"
      set found 1
      break
    }
    puts $out $line
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  if {!$found} {
    close $in
    close $out
    error "spef_corners: no *C_UNIT line in the header of $source"
  }
  fcopy $in $out
  close $in
  close $out
}

rename ::read_spef {}
proc ::read_spef {args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    return [uplevel 1 [list ::sta::read_spef {*}$args]]
  }
  set source [lindex $args 0]
  foreach corner $::nlc_spef_corners {
    set factor [dict get $::nlc_spef_cap_scale $corner]
    set target [file rootname $source].$corner.spef
    nlc_scaled_spef $source $target $factor
    puts "spef_corners: capacitance x $factor at corner $corner, $target"
    ::sta::read_spef -corner $corner $target
  }
}
