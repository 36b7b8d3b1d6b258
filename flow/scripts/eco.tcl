# ------------------------------------------------------------------------------
# eco.tcl
# Timing and electrical ECO on a routed database
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_ODB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(NLC_SDC)

set block [ord::get_db_block]

# ==============================================================================
# Sign-off parasitics
# ==============================================================================

# One SPEF for each corner, written by the sign-off extraction of this very
# database. Its names may use another divider than the timer.
proc read_corner_spefs {} {
  foreach corner $::env(CORNERS) {
    set spef $::env(ECO_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
      error "ECO: no parasitics for corner $corner at $spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    log_cmd read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
read_corner_spefs

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before"

# ==============================================================================
# Snapshot
# ==============================================================================

# Cells and connections before the ECO, to tell the changed nets afterwards
set cell_before [dict create]
foreach inst [$block getInsts] {
  dict set cell_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ==============================================================================
# Repair
# ==============================================================================

log_cmd remove_fillers

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
log_cmd global_route -start_incremental

# Nets that repair creates or changes have no sign-off parasitics, so they
# are estimated from global routing, and every other net keeps its SPEF.
# Without the estimate a new buffer's net counted as no load at all.
log_cmd estimate_parasitics -global_routing
read_corner_spefs

# scan_en and any other net over a slew, load or fanout limit
repair_design_helper

# Setup at the ECO margin, then hold at the flow's margin
set setup_args {}
if {[env_var_exists_and_non_empty ECO_SETUP_ARGS]} {
  set setup_args $::env(ECO_SETUP_ARGS)
}

log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_passes 20 -verbose {*}$setup_args

# Chains of repair buffers are taken out and setup repaired once more
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[nlc_remove_rebuffer_chains] > 0} {
  log_cmd estimate_parasitics -global_routing
  read_corner_spefs
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -max_passes 20 -verbose {*}$setup_args
}

repair_timing_helper -hold

# ==============================================================================
# Placement
# ==============================================================================

# Only new and resized cells may move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_before $name]} {
    continue
  }
  lassign [dict get $cell_before $name] master location status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==============================================================================
# Routing
# ==============================================================================

# Nets whose pins changed, or that reach a new, resized or moved cell, lose
# their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cell_before $name]} {
    lassign [dict get $cell_before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cell_before [$inst getName]]} {
    incr added
  }
}
puts "ECO: $added cells added, $rerouted nets to route again"

log_cmd global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# A routed net can lose the access point of one of its pins when the router
# runs again on the routed database (DRT-1231). In run r13 it stopped on the
# SE pin of a flop that the ECO had neither changed nor moved, 33 um from the
# nearest changed cell; clearing every net within 2 um of the changed cells
# and a fresh pin access did not help, and clearing that pin's own net did.
# So each such stop clears the named pin's net and routes again, at most
# five times.
proc clear_pin_net {messages} {
  set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $messages]
  if {[llength $pins] == 0} {
    error "ECO: routing stopped at DRT-1231, and no pin was named"
  }
  set block [ord::get_db_block]
  foreach {line inst_name term_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO: routing error names an unknown instance $inst_name"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net eq "NULL"} {
      error "ECO: pin $inst_name/$term_name has no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: routing stopped at $inst_name/$term_name, net [$net getName] cleared"
  }
}

# The error's text goes only to the log, so routing's messages are kept
proc route_once {} {
  log_cmd detailed_route {*}$::route_args
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_messages route_once} message]} {
    break
  }
  if {![string match "*DRT-1231*" $message] || $attempt > 5} {
    error $message
  }
  clear_pin_net $route_messages
}

if {[check_antennas]} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ==============================================================================
# Fill and write
# ==============================================================================

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

log_cmd write_db $::env(ECO_OUT)
