# ------------------------------------------------------------------------------
# eco1.tcl
# ECO 1 patch and repair rounds on a routed layout
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_ODB)

# Repair must keep to the flow's cells. Without the list, repair on ASAP7
# resized scan flip-flops, five of them to SDFHx4, which no chain check knows.
set_dont_use $::env(DONT_USE_CELLS)

if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(NLC_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]

# ==============================================================================
# Sign-off parasitics
# ==============================================================================

# One SPEF for each corner, extracted by the sign-off command from this very
# database. Nets that the round changed are left out of it, so that they
# keep their estimate from global routing.
proc read_corner_spefs {{changed {}}} {
  foreach corner $::env(CORNERS) {
    set spef $::env(ECO_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
      error "ECO 1: no parasitics for corner $corner at $spef"
    }
    if {[llength $changed] > 0} {
      set list $::env(RESULTS_DIR)/eco1_changed_nets.txt
      set handle [open $list w]
      puts $handle [join $changed "\n"]
      close $handle
      set filtered $::env(RESULTS_DIR)/eco1_unchanged_$corner.spef
      puts [exec python3 $::env(ECO1_SCRIPTS)/spef_filter.py --spef $spef --skip $list --out $filtered]
      set spef $filtered
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    log_cmd read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
read_corner_spefs

# Coefficient registers, found by name, and the worst setup slack into them
set coefficient_pins [get_pins -quiet $::env(ECO_COEFFICIENT_PINS)]
if {[llength $coefficient_pins] == 0} {
  error "ECO 1: no coefficient register pins match $::env(ECO_COEFFICIENT_PINS)"
}
proc report_state {label} {
  set worst ""
  foreach pin $::coefficient_pins {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts "ECO 1 $label: coefficient endpoints, worst setup slack $worst"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before"

# ==============================================================================
# Snapshot
# ==============================================================================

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

# Nets whose pins changed, or that reach a new, resized or moved cell
proc changed_nets {} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::cell_before $name]} {
      lassign [dict get $::cell_before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

log_cmd remove_fillers

# ==============================================================================
# Netlist patch
# ==============================================================================

# Names in the patch are the netlist's; the database escapes brackets.
proc eco_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "ECO 1: no instance $name"
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO 1: no net $name"
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO 1: no pin $pin on $inst_name"
  }
  return $iterm
}

proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO 1: no master $master_name"
  }
  lappend ::eco_cells [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_net_on {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO 1: pin $pin of $inst_name drives no net"
  }
  return [$net getName]
}

proc eco_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO 1: no port $port"
  }
  return [[$bterm getNet] getName]
}

proc eco_connect {inst_name pin net_name} {
  [eco_iterm $inst_name $pin] connect [eco_net $net_name]
}

proc eco_move_load {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  lappend ::eco_roots [$iterm getInst]
}

proc eco_remove_cell {name} {
  set inst [eco_inst $name]
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} {
    error "ECO 1: $name is fixed and must not be removed"
  }
  odb::dbInst_destroy $inst
  incr ::eco_removed
}

set eco_cells   {}
set eco_roots   {}
set eco_removed 0
if {[env_var_exists_and_non_empty ECO_PATCH]} {
  source $::env(ECO_PATCH)
  puts "ECO 1: [llength $eco_cells] cells added, $eco_removed removed, [llength $eco_roots] register inputs moved"
}

# Nets left without any pin by the removals
set dangling 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dangling
  }
}
puts "ECO 1: $dangling nets without pins removed"

global_connect

# ==============================================================================
# Placement of the new cells
# ==============================================================================

# A new cell that drives a register input goes beside that register. Every
# other new cell starts at the centre of the cells that drive its inputs,
# repeated so that a chain of new cells settles behind its sources. The
# long wire of each cone is then a new net between the operands and the
# register, which repair can buffer without loading the 1.0 nets.
proc register_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isSequential] && [$load isInputSignal]} {
        return [$load getInst]
      }
    }
  }
  return ""
}

proc driver_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other isOutputSignal] && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_cells {
    set register [register_load $inst]
    if {$register ne ""} {
      set centre [$register getLocation]
    } else {
      set centre [driver_centre $inst]
    }
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_cells {
  if {![$inst isPlaced]} {
    error "ECO 1: [$inst getName] connects to no placed cell"
  }
}

# Unchanged cells are held while new and resized ones are legalized
proc legalize_changed {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::cell_before $name]} {
      continue
    }
    lassign [dict get $::cell_before $name] master location status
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
}
legalize_changed

# ==============================================================================
# Repair
# ==============================================================================

# Repair works on the nets that the ECO changed, those of the patch round
# included (ECO_REPAIR_NETS). They lose their wires and are routed globally
# afresh, because the routes that global routing takes over from wires or
# stored guides of the routed 1.0 layout miss pins of some nets (EST-0026),
# and repair stopped on them (RSZ-0074). Nets whose pins changed in this
# round are estimated from those routes, and every other net keeps its
# sign-off parasitics. The estimate read 0.6 ns better than the extraction
# of the routed patch on IHP, so the second round works from extracted nets.
set patched_nets [changed_nets]
set open_nets $patched_nets
if {[env_var_exists_and_non_empty ECO_REPAIR_NETS]} {
  set handle [open $::env(ECO_REPAIR_NETS)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set open_nets $name $net
    }
  }
  close $handle
}
dict for {name net} $open_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
log_cmd global_route
log_cmd estimate_parasitics -global_routing
read_corner_spefs [dict keys $patched_nets]
report_state "patched"

# Every other net is marked dont_touch for the repair, and the marks are
# taken off afterwards.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO 1: repair on [dict size $open_nets] nets, [llength $held_nets] held"

log_cmd global_route -start_incremental
repair_design_helper

# Pin swaps, clones and buffer removal connect pins to held nets, which the
# database refuses (ODB-0373), so timing is repaired by sizing and buffering.
set setup_args {}
if {[env_var_exists_and_non_empty ECO_SETUP_ARGS]} {
  set setup_args $::env(ECO_SETUP_ARGS)
}
set held_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_passes 20 -verbose {*}$held_args {*}$setup_args
# Hold is repaired only where it fails. A margin would reach into held nets.
log_cmd repair_timing -hold -hold_margin 0 -verbose {*}$held_args
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_state "repaired"

legalize_changed

# ==============================================================================
# Routing
# ==============================================================================

set touched [dict merge $open_nets [changed_nets]]
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cell_before [$inst getName]]} {
    incr added
  }
}
puts "ECO 1: $added cells added in all, [dict size $touched] nets to route again"

set handle [open $::env(RESULTS_DIR)/eco1_touched_nets.txt w]
puts $handle [join [dict keys $touched] "\n"]
close $handle

log_cmd global_route -end_incremental

# Kept so that detailed routing can be reworked from here
# (eco/held_route/held_route.mk)
log_cmd write_db $::env(RESULTS_DIR)/eco1_preroute.odb

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# A pin that loses its access point stops the router (DRT-1231). Its net
# is cleared and the route repeated, at most five times.
proc clear_pin_net {messages} {
  set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $messages]
  if {[llength $pins] == 0} {
    error "ECO 1: routing stopped at DRT-1231, and no pin was named"
  }
  foreach {line inst_name term_name} $pins {
    set net [[eco_iterm $inst_name $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO 1: routing stopped at $inst_name/$term_name, net [$net getName] cleared"
  }
}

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
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

# ==============================================================================
# Fill and write
# ==============================================================================

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

log_cmd write_db $::env(ECO_OUT)
