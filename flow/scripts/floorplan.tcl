# ==============================================================================
# floorplan.tcl
# Die and core sized from the scan netlist
# ==============================================================================

set target_utilization 0.58
set outline_ratio      2.0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_um [expr { double([$site getWidth]) / $dbu }]
set row_um  [expr { double([$site getHeight]) / $dbu }]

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

# A margin of a few rows all round leaves room for the pins' escapes.
if { $::env(PLATFORM) eq "asap7" } {
  set margin [expr { 4 * $row_um }]
} else {
  set margin [expr { 2 * $row_um }]
}

# A 2:1 die of height H around a core with margin m holds (2H - 2m)(H - 2m)
# of core, which is solved for H and then rounded to whole rows and sites.
set core_area   [expr { $logic_area / $target_utilization }]
set die_height  [expr { (6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_area)) / 4.0 }]
set core_rows   [expr { round(($die_height - 2.0 * $margin) / $row_um) }]
set core_height [expr { $core_rows * $row_um }]
set die_height  [expr { $core_height + 2.0 * $margin }]
set die_width   [expr { $outline_ratio * $die_height }]
set core_width  [expr { round($core_area / $core_height / $site_um) * $site_um }]

# The west margin is an even number of sites, because ASAP7's M1 tracks
# repeat every two sites, and the east margin takes the rest.
set core_west   [expr { 2.0 * floor(($die_width - $core_width) / 4.0 / $site_um) * $site_um }]

set die_area  [list 0 0 $die_width $die_height]
set core_area [list $core_west $margin [expr { $core_west + $core_width }] [expr { $margin + $core_height }]]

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
