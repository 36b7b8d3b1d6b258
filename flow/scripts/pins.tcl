# ==============================================================================
# pins.tcl
# Stream pins south by significance, control pins west
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# South pins on a vertical layer, west pins on a horizontal one
if { $::env(PLATFORM) eq "asap7" } {
  set south_layer M5
  set west_layer  M4
} else {
  set south_layer Metal2
  set west_layer  Metal3
}

# ------------------------------------------------------------------------------
# South order
# ------------------------------------------------------------------------------

set terms [expr { [llength [get_ports m_coef_tdata*]] / 16 }]

set south_pins {}
for { set bit 0 } { $bit < 16 } { incr bit } {
  for { set lane 0 } { $lane < 4 } { incr lane } {
    lappend south_pins "s_cor_tdata\[[expr { 16 * $lane + $bit }]\]"
  }
  if { $bit >= 4 } {
    for { set lane 0 } { $lane < 4 } { incr lane } {
      lappend south_pins "s_raw_tdata\[[expr { 12 * $lane + $bit - 4 }]\]"
    }
  }
  for { set term 0 } { $term < $terms } { incr term } {
    lappend south_pins "m_coef_tdata\[[expr { 16 * $term + $bit }]\]"
  }
}
lappend south_pins s_raw_tvalid s_cor_tvalid m_coef_tvalid

# ------------------------------------------------------------------------------
# West order
# ------------------------------------------------------------------------------

# Listed from south to north. The core chains come first and the ring group
# last, so that chain 7 sits with the ring pins, and clk falls near the middle.
set west_pins {}
for { set chain 0 } { $chain < 7 } { incr chain } {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_pins scan_en rst_n clk
lappend west_pins ring_clk ring_rst_n ring_shift ring_capture ring_update ring_sdi ring_sdo
lappend west_pins "scan_in\[7\]" "scan_out\[7\]"

set listed [concat $south_pins $west_pins]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [lsearch -exact $listed $name] < 0 } {
    utl::error FLW 711 "Port $name has no place in the pin order."
  }
}
foreach name $listed {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 712 "Pin $name of the pin order is not a port of the design."
  }
}

# ------------------------------------------------------------------------------
# Pin placement
# ------------------------------------------------------------------------------

# Pins are spread evenly over the core's span of their edge and set on the
# nearest free track. They are placed FIRM, so the flow's pin placer keeps them.
proc place_edge { pins layer_name edge low high } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if { $edge eq "south" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set track_pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]

  set count [llength $pins]
  set pitch [expr { double($high - $low) / $count }]
  set pitch_tracks [expr { $pitch / $track_pitch }]
  utl::report [format "%-5s %3d pins on %-6s pitch %.3f um, %.1f tracks" \
    $edge $count $layer_name [expr { $pitch / $dbu }] $pitch_tracks]
  if { $pitch_tracks < 2.0 } {
    utl::error FLW 713 "The $edge edge is too short for $count pins on $layer_name."
  }

  set width  [$layer getWidth]
  set length [expr { max(2 * $width, int(ceil([$layer getArea] * $dbu * $dbu / $width))) }]
  set first  [lindex $tracks 0]

  set index 0
  set last_track -1
  foreach pin $pins {
    set along [expr { $low + ($index + 0.5) * $pitch }]
    set track [expr { max($last_track + 1, round(($along - $first) / double($track_pitch))) }]
    set last_track $track
    set along_um [expr { double($first + $track * $track_pitch) / $dbu }]
    if { $edge eq "south" } {
      set location [list $along_um 0]
      set size [list [expr { double($width) / $dbu }] [expr { double($length) / $dbu }]]
    } else {
      set location [list 0 $along_um]
      set size [list [expr { double($length) / $dbu }] [expr { double($width) / $dbu }]]
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

place_edge $south_pins $south_layer south [$core xMin] [$core xMax]
place_edge $west_pins  $west_layer  west  [$core yMin] [$core yMax]
