# ------------------------------------------------------------------------------
# held_route.tcl
# Held-wire detailed route of ECO 1's first round (development)
# ------------------------------------------------------------------------------
#
# Procedures for run_step.tcl. Expects the first round's database before
# detailed routing and the dict ::touched (net name -> net) of the nets
# without wires.
#
# A held net keeps its 1.0 wire: the wire is detached, its shapes (with the
# patches, which the path iterator does not return and which are read from
# a DEF of the database) become special wires, and the net is marked
# special, so that the router routes around it and cannot reshape it. Marking
# wires FIXED did not hold them (run r18). Afterwards the special wires go
# and every held net gets its own wire and guides back.
#
# A held net cannot give way where it blocks a changed one, so a first held
# route (find_blockers) stops after ECO1_HOLD_ITERATIONS and names the held
# nets in the violations left. A second session (route_held) routes the
# changed nets with those blockers free and every other net held. Each runs
# in a session of its own: the router keeps its design between routes of one
# session, and a net that had been special and was regular again stopped it
# (DRT-0218).

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

proc route_iterm {inst_name term_name} {
  set block [ord::get_db_block]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term_name]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  error "ECO 1: no pin $term_name on $inst_name"
}

# ==============================================================================
# Held wires
# ==============================================================================

set ::held_wires [dict create]
if {![info exists ::free_nets]} {
  set ::free_nets [dict create]
}

proc read_patches {file} {
  set patches [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 6} {
      error "ECO 1: patch line not read: $line"
    }
    dict lappend patches [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $patches
}

# With special nets, the router stopped after routing (DRT-0300, no
# preferred access point) while the database kept the access points of the
# 1.0 route. They are cleared before each held route, and the router
# computes them afresh.
proc clear_access_points {} {
  set block [ord::get_db_block]
  set indices {}
  foreach inst [$block getInsts] {
    lappend indices [$inst getPinAccessIdx]
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach index [lsort -unique -integer $indices] {
        if {$index >= 0} {
          $master clearPinAccess $index
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}

proc hold_wires {patches} {
  set tech  [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $::touched [$net getName]] || [dict exists $::free_nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $pshape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }
    set name [$net getName]
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
          error "ECO 1: patch on unknown layer $layer_name"
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        incr boxes
      }
    }
    # The router stops on the global-route guides of a special net
    # (DRT-0218), so a held net's guides are kept aside until it is
    # released; a released net needs them to be routed again.
    # A box is kept by its coordinates: the object that getBox returns
    # does not keep them.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set ::held_wires $name [list $net $wire $guides]
  }
  puts "ECO 1: [dict size $::held_wires] nets held, $boxes shapes"
}

proc release_wire {name} {
  lassign [dict get $::held_wires $name] net wire guides
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  foreach saved $guides {
    lassign $saved layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  dict unset ::held_wires $name
}

proc release_wires {} {
  foreach name [dict keys $::held_wires] {
    release_wire $name
  }
}

# ==============================================================================
# Routing
# ==============================================================================

# A pin that loses its access point stops the router (DRT-1231). Its net
# is cleared and the route repeated, at most five times.
proc clear_pin_net {messages} {
  set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $messages]
  if {[llength $pins] == 0} {
    error "ECO 1: routing stopped at DRT-1231, and no pin was named"
  }
  foreach {line inst_name term_name} $pins {
    set net [[route_iterm $inst_name $term_name] getNet]
    set name [$net getName]
    if {[dict exists $::held_wires $name]} {
      release_wire $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::touched $name $net
    puts "ECO 1: routing stopped at $inst_name/$term_name, net $name cleared"
  }
}

proc route_once {} {
  log_cmd detailed_route {*}$::route_args {*}$::route_extra
}

proc route_changed {args} {
  set ::route_extra $args
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_messages route_once} message]} {
      break
    }
    if {![string match "*DRT-1231*" $message] || $attempt > 5} {
      error $message
    }
    clear_pin_net $route_messages
  }
}

# Violations that the router left, and the nets that they name
proc read_violations {report} {
  if {![file exists $report]} {
    error "ECO 1: the router wrote no violation report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  list [regexp -all {violation type} $text] [lsort -unique $names]
}

# The held route that finds the blockers: every net but the changed ones is
# held, the router stops after ECO1_HOLD_ITERATIONS, and the held nets that
# the violations left then name are written to eco1_blockers.txt. The
# session ends there; its routing is not kept.
proc find_blockers {} {
  clear_access_points
  hold_wires [read_patches $::env(RESULTS_DIR)/eco1_preroute_patches.txt]
  route_changed -droute_end_iter $::env(ECO1_HOLD_ITERATIONS)
  lassign [read_violations $::env(REPORTS_DIR)/eco1_route_drc.rpt] violations names
  set blockers {}
  foreach name $names {
    if {[dict exists $::held_wires $name]} {
      lappend blockers $name
    }
  }
  set handle [open $::env(RESULTS_DIR)/eco1_blockers.txt w]
  puts -nonewline $handle [join $blockers "\n"]
  close $handle
  puts "ECO 1: the held route left $violations violations, naming [llength $names] nets,\
    [llength $blockers] of them held"
}

# The route of the changed nets and the blockers, every other net held
proc route_held {} {
  set handle [open $::env(RESULTS_DIR)/eco1_blockers.txt]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ne ""} {
      dict set ::free_nets $name 1
    }
  }
  close $handle
  clear_access_points
  hold_wires [read_patches $::env(RESULTS_DIR)/eco1_preroute_patches.txt]
  route_changed
  lassign [read_violations $::env(REPORTS_DIR)/eco1_route_drc.rpt] violations names
  puts "ECO 1: [dict size $::free_nets] blockers free, the route left $violations violations"
  release_wires
  if {[check_antennas]} {
    repair_antennas
    route_changed
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
}

# Fill and write
proc write_round {} {
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  log_cmd write_db $::env(ECO_OUT)
}
