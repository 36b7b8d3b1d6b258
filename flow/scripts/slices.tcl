# ==============================================================================
# slices.tcl
# Slice rows for delay lines, sums and coefficients
# ==============================================================================

set block [ord::get_db_block]
set terms [expr { [llength [get_ports m_coef_tdata*]] / 16 }]

# Registers may fill this share of the span of their slice rows, and the
# logic between them takes the rest.
set slice_fill 0.5

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------

# Bands run from the south edge in this order, and each register goes to the
# band of the first pattern that its name matches. W is the west strip, which
# spans every band and gets no rows of its own.
set band_order {A B C D E}
set band_patterns {
  {^core\.u_raw_path\.u_basis_gen\.}                            E
  {^core\.u_raw_path\.sample_q}                                 A
  {^core\.u_raw_path\.}                                         D
  {^core\.(u_cor_filter\.|cor_delay_q)}                         B
  {^core\.(cor_input_q|u_coef_update\.(coef_q|leak_))}          A
  {^core\.(snapshot|sequence_q|req_q|ack_sync|u_config_core)}   W
  {^core\.}                                                     C
  {.}                                                           W
}

# ------------------------------------------------------------------------------
# Band areas from register cones
# ------------------------------------------------------------------------------

# Each gate is counted in the band of the first register whose data input
# it feeds, so a band's area holds its registers and the logic ahead of them.
set clock_nets [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net ne "NULL" } {
    dict set clock_nets [$net getName] 1
  }
}

set registers [dict create]
foreach register [all_registers -cells -edge_triggered] {
  dict set registers [[sta::sta_to_db_inst $register] getName] 1
}

proc inst_area { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getWidth]) * [$master getHeight] }]
}

set band_area [dict create A 0.0 B 0.0 C 0.0 D 0.0 E 0.0 W 0.0]
set counted [dict create]
foreach name [dict keys $registers] {
  foreach { pattern band } $band_patterns {
    if { [regexp $pattern [string map {\\ {}} $name]] } {
      break
    }
  }
  set register [$block findInst $name]
  dict set counted $name 1
  set area [inst_area $register]
  set pending [list $register]
  while { [llength $pending] > 0 } {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [dict exists $clock_nets [$net getName]] } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if { [dict exists $counted $source_name] || [dict exists $registers $source_name] } {
        continue
      }
      dict set counted $source_name 1
      set area [expr { $area + [inst_area $source] }]
      lappend pending $source
    }
  }
  dict set band_area $band [expr { [dict get $band_area $band] + $area }]
}

# ------------------------------------------------------------------------------
# Scripted registers
# ------------------------------------------------------------------------------

proc reserved_width { inst } {
  set master [$inst getMaster]
  set twins [dict create {*}$::env(SCAN_CELLS)]
  if { [dict exists $twins [$master getName]] } {
    set master [[ord::get_db] findMaster [dict get $twins [$master getName]]]
  }
  return [$master getWidth]
}

set pin_x [dict create]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  dict set pin_x [$bterm getName] [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# Each register is given its band, its group in the band (the term in band
# D) and the pin whose x it follows. A basis word bit follows the raw pin of
# the same lane and bit. Accumulator bits go two to a significance, so that
# a 32-bit sum spans the 16 columns of its coefficient. Only registers are
# matched, because the tie repair names its cells after their loads.
set groups [dict create]
foreach register_name [dict keys $registers] {
  set inst [$block findInst $register_name]
  set name [string map {\\ {}} $register_name]
  if { [regexp {^core\.u_coef_update\.coef_q\[(\d+)\]} $name -> bit] } {
    set slice [list A 0 "m_coef_tdata\[$bit\]"]
  } elseif { [regexp {^core\.cor_input_q\[(\d+)\]} $name -> bit] } {
    set slice [list A 0 "s_cor_tdata\[$bit\]"]
  } elseif { [regexp {^core\.cor_delay_q\[(\d+)\]} $name -> bit] } {
    set slice [list B 0 "s_cor_tdata\[$bit\]"]
  } elseif { [regexp {^core\.g_corr\[(\d+)\]\.u_correlator\.acc_q\[(\d+)\]} $name -> term bit] } {
    set slice [list C 0 "m_coef_tdata\[[expr { 16 * $term + $bit / 2 }]\]"]
  } elseif { [regexp {^core\.u_raw_path\.u_basis_gen\.g_term\[(\d+)\]\.word_q\[(\d+)\]} $name -> term bit] } {
    set slice [list D $term "s_raw_tdata\[$bit\]"]
  } elseif { [regexp {^core\.u_raw_path\.g_term\[(\d+)\]\.previous_q\[(\d+)\]} $name -> term bit] } {
    set slice [list D $term "s_raw_tdata\[$bit\]"]
  } else {
    continue
  }
  lassign $slice band group pin
  dict lappend groups "$band $group" [list $inst [reserved_width $inst] [dict get $pin_x $pin]]
}

# A group needs enough slice rows to hold its registers at the fill share
# over the span of their pins.
set slice_rows [dict create]
set band_need  [dict create A 0 B 0 C 0 D 0 E 0]
foreach key [dict keys $groups] {
  lassign $key band group
  set entries [lsort -integer -index 2 [dict get $groups $key]]
  dict set groups $key $entries
  set width 0
  foreach entry $entries {
    incr width [lindex $entry 1]
  }
  set span [expr { [lindex $entries end 2] - [lindex $entries 0 2] + 1 }]
  set count [expr { int(ceil($width / ($span * $slice_fill))) }]
  dict set slice_rows $key $count
  dict set band_need $band [expr { max([dict get $band_need $band], $count) }]
}

# ------------------------------------------------------------------------------
# Rows of each band
# ------------------------------------------------------------------------------

# A band takes rows in proportion to its area, and at least two for each of
# its slice rows, so that logic rows lie between them. The north band gives
# up what the others take beyond their share.
set rows [lsort -command { apply { { a b } {
  expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } [$block getRows]]
set row_count [llength $rows]

set banded_area 0.0
foreach band $band_order {
  set banded_area [expr { $banded_area + [dict get $band_area $band] }]
}

set first_row 0
foreach band $band_order {
  set share [expr { [dict get $band_area $band] / $banded_area }]
  set groups_in_band [expr { $band eq "D" ? $terms : 1 }]
  set band_rows [expr { max(round($share * $row_count),
                            2 * $groups_in_band * [dict get $band_need $band]) }]
  if { $band eq [lindex $band_order end] } {
    set band_rows [expr { $row_count - $first_row }]
  }
  dict set band_span $band [list $first_row $band_rows]
  utl::report [format "Band %s  %5.1f%% of the area, rows %4d to %4d" \
    $band [expr { 100.0 * $share }] $first_row [expr { $first_row + $band_rows - 1 }]]
  set first_row [expr { $first_row + $band_rows }]
}
if { $first_row > $row_count } {
  utl::error FLW 722 "The bands need $first_row rows and the core has $row_count."
}

# ------------------------------------------------------------------------------
# Slice rows
# ------------------------------------------------------------------------------

# Cells already fixed in a row (taps) are stepped over.
set fixed_cells {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    set bounds [$inst getBBox]
    lappend fixed_cells [list [$bounds yMin] [$bounds xMin] [$bounds xMax]]
  }
}

# Registers are set left to right at their pin's x, or just east of the one
# before, on whole sites, and are fixed there.
proc place_slice_row { row entries fixed_cells sites_file } {
  set origin     [lindex [$row getOrigin] 0]
  set y          [lindex [$row getOrigin] 1]
  set site_width [[$row getSite] getWidth]
  set row_end    [[$row getBBox] xMax]
  set obstacles  {}
  foreach cell $fixed_cells {
    lassign $cell cell_y low high
    if { $cell_y == $y } {
      lappend obstacles [list $low $high]
    }
  }
  set obstacles [lsort -integer -index 0 $obstacles]

  set cursor $origin
  set worst  0
  foreach entry $entries {
    lassign $entry inst width target
    set x [expr { max($target - $width / 2, $cursor) }]
    set x [expr { $origin + int(ceil(double($x - $origin) / $site_width)) * $site_width }]
    foreach obstacle $obstacles {
      lassign $obstacle low high
      if { $x < $high && $x + $width > $low } {
        set x [expr { $origin + int(ceil(double($high - $origin) / $site_width)) * $site_width }]
      }
    }
    if { $x + $width > $row_end } {
      utl::error FLW 721 "Slice row at y $y overflows at [$inst getName]."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cursor [expr { $x + $width }]
    set worst [expr { max($worst, abs($x + $width / 2 - $target)) }]
    puts $sites_file [format "%s %d %d" [$inst getName] $x $y]
  }
  return $worst
}

set sites_file [open $::env(RESULTS_DIR)/slice_sites.txt w]
puts $sites_file "# instance x y (DBU), fixed by slices.tcl"

foreach key [lsort [dict keys $groups]] {
  lassign $key band group
  set entries [dict get $groups $key]
  set count   [dict get $slice_rows $key]

  # The rows of band D are shared out among the terms.
  lassign [dict get $band_span $band] first band_rows
  if { $band eq "D" } {
    set band_rows [expr { $band_rows / $terms }]
    set first [expr { $first + $group * $band_rows }]
  }

  set worst 0
  for { set slice 0 } { $slice < $count } { incr slice } {
    set row [lindex $rows [expr { $first + int(($slice + 0.5) * $band_rows / $count) }]]
    set row_entries {}
    for { set index $slice } { $index < [llength $entries] } { incr index $count } {
      lappend row_entries [lindex $entries $index]
    }
    set worst [expr { max($worst, [place_slice_row $row $row_entries $fixed_cells $sites_file]) }]
  }
  utl::report [format "Band %s group %2d  %4d registers in %d slice rows, %.2f um from the pin at most" \
    $band $group [llength $entries] $count [expr { double($worst) / [$block getDbUnitsPerMicron] }]]
}
close $sites_file
