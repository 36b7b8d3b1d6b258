# ------------------------------------------------------------------------------
# coefficient_slack.tcl
# Slack of the coefficient registers at one corner
# ------------------------------------------------------------------------------

# One session for each corner, with only that corner's Liberty loaded, as in
# the sign-off timing.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(SLACK_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(SLACK_ODB)

set spef $::env(SLACK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# Coefficient bit 0 of each term, the status register and every coefficient
set groups [dict create bit0 {} status {} coefficient {}]
foreach pin [get_pins -quiet core.u_coef_update.coef_*/D] {
  set name [get_full_name $pin]
  if {[regexp {coef_q\\?\[([0-9]+)\\?\]} $name -> bit]} {
    dict lappend groups coefficient $pin
    if {$bit % 16 == 0} {
      dict lappend groups bit0 $pin
    }
  } elseif {[string match "*coef_saturated_q*" $name]} {
    dict lappend groups status $pin
  }
}

set out [open $::env(SLACK_OUT) a]
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    error "coefficient_slack: no register in group $group"
  }
  set setup ""
  set hold ""
  foreach pin $pins {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$setup eq "" || $max < $setup} {
      set setup $max
    }
    if {$hold eq "" || $min < $hold} {
      set hold $min
    }
  }
  puts $out [format "%-6s %-12s %3d registers  setup %9.4f  hold %9.4f" $corner $group [llength $pins] $setup $hold]
}
puts $out [format "%-6s %-12s %3s            setup %9.4f  hold %9.4f" $corner block "" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
