# ==============================================================================
# floorplan.tcl
# Frozen outline, rows, tracks and pins
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist area with scan cells, without buffers
# ------------------------------------------------------------------------------

# Buffers are left out, because the flow removes the synthesis buffers
# before or during global placement and buffers again to its own needs.
# This runs at the end of the floorplan step, after the scan swap and the
# tie repair. Run any earlier, it counts each flip-flop at its SCAN_CELLS
# twin's area and each tie cell once for every load.
set scan_twins [dict create {*}$::env(SCAN_CELLS)]
set scan_cells [dict values $scan_twins]
set tie_cells  [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]

proc is_buffer { master_name } {
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  return [expr { $cell ne "" && [get_property $cell is_buffer] }]
}

set flip_flops [dict create]
foreach register [all_registers -cells -edge_triggered] {
  dict set flip_flops [[sta::sta_to_db_inst $register] getName] 1
}

set logic_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [dict exists $flip_flops [$inst getName]] } {
    incr flop_count
    if { [dict exists $scan_twins $name] } {
      set master [$db findMaster [dict get $scan_twins $name]]
    } elseif { $name ni $scan_cells } {
      utl::error FLW 701 "Flip-flop [$inst getName] ($name) has no scan twin in SCAN_CELLS."
    }
  } elseif { [is_buffer $name] } {
    continue
  }
  set copies 1
  if { $name in $tie_cells } {
    set copies 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          incr copies [$load isInputSignal]
        }
        incr copies [llength [[$iterm getNet] getBTerms]]
      }
    }
  }
  set logic_area [expr { $logic_area + $copies * double([$master getWidth]) * [$master getHeight] }]
}
set logic_area [expr { $logic_area / ($dbu * $dbu) }]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline was frozen with the RTL, from the scan netlist at 58% and 2:1,
# so that a later netlist change cannot move it. The utilization that the
# netlist starts at is still reported against it.
set outlines [dict create \
  asap7      {die {0 0 154.440 77.220}   core {0.972 1.080 153.306 76.140}} \
  ihp-sg13g2 {die {0 0 1436.400 718.200} core {6.720 7.560 1428.000 710.640}}]
if { ![dict exists $outlines $::env(PLATFORM)] } {
  utl::error FLW 702 "No frozen outline for platform $::env(PLATFORM)."
}
set die_area  [dict get $outlines $::env(PLATFORM) die]
set core_area [dict get $outlines $::env(PLATFORM) core]

lassign $die_area die_west die_south die_east die_north
lassign $core_area core_west core_south core_east core_north
set die_width   [expr { $die_east - $die_west }]
set die_height  [expr { $die_north - $die_south }]
set core_width  [expr { $core_east - $core_west }]
set core_height [expr { $core_north - $core_south }]

utl::report [format "Netlist area with scan cells, without buffers %.1f um2, %d flip-flops" $logic_area $flop_count]
utl::report [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr { 100.0 * $logic_area / ($core_width * $core_height) }]]

# ------------------------------------------------------------------------------
# Rows and tracks
# ------------------------------------------------------------------------------

# The flow has made rows and tracks for its own first estimate, and these
# replace both.
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)

if { [info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne "" } {
  source $::env(MAKE_TRACKS)
} else {
  source $::env(PLATFORM_DIR)/make_tracks.tcl
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]
