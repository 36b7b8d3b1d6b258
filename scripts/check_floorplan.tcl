# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan targets
# ==============================================================================

# Run through the flow's "run" target, so that the level's settings are in
# the environment. CHECK_ODB and CHECK_SITES default to the globally placed
# database and the slice sites in RESULTS_DIR.

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc verdict { ok item detail } {
  if { $ok } {
    incr ::passed
    puts [format "PASS  %-11s %s" $item $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-11s %s" $item $detail]
  }
}

proc is_buffer { master_name } {
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  return [expr { $cell ne "" && [get_property $cell is_buffer] }]
}

proc finish { } {
  puts "floorplan: $::passed passed, $::failed failed"
  exit [expr { $::failed > 0 }]
}

set ::passed 0
set ::failed 0

set odb_file   [setting CHECK_ODB [setting RESULTS_DIR]/3_3_place_gp.odb]
set sites_path [setting CHECK_SITES [setting RESULTS_DIR]/slice_sites.txt]

# The starting utilization is judged on the placed database only, since
# repair and the tree add cells afterwards.
set stage [setting CHECK_STAGE placed]

if { ![file exists $odb_file] || [setting PLATFORM] eq "" } {
  verdict 0 database "$odb_file or the level's settings are missing"
  finish
}
read_db $odb_file

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Utilization counts every cell but buffers and physical-only cells, as the
# floorplan does, because the flow removes the synthesis buffers and adds
# port and timing buffers of its own. The core is rounded to whole rows and
# sites, which moves it by about 0.1 point.
set target_utilization 58.0
set utilization_margin 0.5

if { [setting PLATFORM] eq "asap7" } {
  set slice_distance 2.0
  set signal_layers  {M2 M7}
  set supply_layers  {M1 M2 M5 M6 M8 M9}
  set supply_pins    {M8 M9}
} else {
  set slice_distance 10.0
  set signal_layers  {Metal2 Metal5}
  set supply_layers  {Metal1 TopMetal1}
  set supply_pins    {TopMetal1}
}

set lowest  [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set scan_twins [dict create {*}[setting SCAN_CELLS]]
set physical   {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

# Buffers are told by their Liberty function.
foreach lib_file [setting LIB_FILES] {
  read_liberty $lib_file
}
if { [llength [get_libs -quiet *]] == 0 } {
  verdict 0 utilization "no Liberty in LIB_FILES"
  finish
}

set logic_area  0.0
set buffer_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in $physical } {
    continue
  }
  if { [dict exists $scan_twins [$master getName]] } {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
    incr plain_flops
  }
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [is_buffer [$master getName]] } {
    set buffer_area [expr { $buffer_area + $area }]
  } else {
    set logic_area [expr { $logic_area + $area }]
  }
}
set core_area   [expr { [$core dx] * [$core dy] / $dbu / $dbu }]
set utilization [expr { 100.0 * $logic_area / $core_area }]
set utilization_detail [format "%.2f%% of %.1f um2, target %.0f%% within %.1f, %d plain flops at scan area, buffers add %.2f%%" \
  $utilization $core_area $target_utilization $utilization_margin $plain_flops \
  [expr { 100.0 * $buffer_area / $core_area }]]
if { $stage eq "placed" } {
  verdict [expr { abs($utilization - $target_utilization) <= $utilization_margin }] utilization $utilization_detail
} else {
  puts "NOTE  utilization $utilization_detail, not judged after repair"
}

# ------------------------------------------------------------------------------
# Threshold voltage
# ------------------------------------------------------------------------------

# ASAP7 allows at most 32% of the cells in SLVT. Physical-only cells (taps,
# fillers, decaps) are not counted.
if { [setting PLATFORM] eq "asap7" } {
  set slvt_limit 32.0
  set counted 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in $physical || [string match "FILLER*" [$master getName]]
         || [string match "DECAP*" [$master getName]] || [string match "TAPCELL*" [$master getName]] } {
      continue
    }
    incr counted
    if { [string match "*_SL" [$master getName]] } {
      incr slvt
    }
  }
  set slvt_share [expr { $counted > 0 ? 100.0 * $slvt / $counted : 100.0 }]
  verdict [expr { $counted > 0 && $slvt_share <= $slvt_limit }] slvt \
    [format "%.1f%% of %d cells in SLVT (%d), limit %.0f%%" $slvt_share $counted $slvt $slvt_limit]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

verdict [expr { [$die dx] == 2 * [$die dy] }] outline \
  [format "die %.3f x %.3f um, long edge south" [expr { [$die dx] / $dbu }] [expr { [$die dy] / $dbu }]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set terms 0
foreach bterm [$block getBTerms] {
  if { [regexp {^m_coef_tdata\[(\d+)\]$} [$bterm getName] -> bit] } {
    set terms [expr { max($terms, $bit / 16 + 1) }]
  }
}

set south_order {}
for { set bit 0 } { $bit < 16 } { incr bit } {
  for { set lane 0 } { $lane < 4 } { incr lane } {
    lappend south_order "s_cor_tdata\[[expr { 16 * $lane + $bit }]\]"
  }
  if { $bit >= 4 } {
    for { set lane 0 } { $lane < 4 } { incr lane } {
      lappend south_order "s_raw_tdata\[[expr { 12 * $lane + $bit - 4 }]\]"
    }
  }
  for { set term 0 } { $term < $terms } { incr term } {
    lappend south_order "m_coef_tdata\[[expr { 16 * $term + $bit }]\]"
  }
}
lappend south_order s_raw_tvalid s_cor_tvalid m_coef_tvalid
set west_ports {clk rst_n ring_clk ring_rst_n ring_shift ring_capture ring_update ring_sdi
  ring_sdo scan_en}
for { set chain 0 } { $chain < 8 } { incr chain } {
  lappend west_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set pin_faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set box [$bterm getBBox]
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend pin_faults "$name unplaced"
  } elseif { $name in $south_order } {
    if { [$box yMin] != [$die yMin] } {
      lappend pin_faults "$name off the south edge"
    }
  } elseif { $name in $west_ports } {
    if { [$box xMin] != [$die xMin] } {
      lappend pin_faults "$name off the west edge"
    }
  } else {
    lappend pin_faults "$name is no port of the pin plan"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set level [[$pin_box getTechLayer] getRoutingLevel]
      if { $level < $lowest || $level > $highest } {
        lappend pin_faults "$name on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}

set last_x -1
foreach name [concat $south_order $west_ports] {
  if { [$block findBTerm $name] eq "NULL" } {
    lappend pin_faults "$name missing"
  }
}
foreach name $south_order {
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    set box [$bterm getBBox]
    set x [expr { [$box xMin] + [$box xMax] }]
    if { $x <= $last_x } {
      lappend pin_faults "$name out of order"
    }
    set last_x $x
  }
}
verdict [expr { [llength $pin_faults] == 0 }] pins \
  "$signal_pins pins, [llength $south_order] south in order, [llength $west_ports] west [lrange $pin_faults 0 5]"

# ------------------------------------------------------------------------------
# Slice sites
# ------------------------------------------------------------------------------

set sites [dict create]
set site_faults {}
set farthest 0.0
if { [file exists $sites_path] } {
  set sites_file [open $sites_path]
  while { [gets $sites_file line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    if { ![regexp {^(\S+) (-?\d+) (-?\d+)$} $line -> name x y] } {
      continue
    }
    dict set sites $name 1
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      lappend site_faults "$name missing"
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr { hypot($inst_x - $x, $inst_y - $y) / $dbu }]
    set farthest [expr { max($farthest, $distance) }]
    if { $distance > $slice_distance } {
      lappend site_faults [format "%s %.2f um away" $name $distance]
    }
  }
  close $sites_file
} else {
  lappend site_faults "$sites_path is missing"
}

# Every coefficient and accumulator register must have a site. Tie cells
# are named after their loads, so only flip-flops are matched.
set flop_masters [concat [dict keys $scan_twins] [dict values $scan_twins]]
set coefficients 0
set accumulators 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $flop_masters } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^core\.u_coef_update\.coef_q\[} $name] } {
    incr coefficients
  } elseif { [regexp {^core\.g_corr\[\d+\]\.u_correlator\.acc_q\[} $name] } {
    incr accumulators
  } else {
    continue
  }
  if { ![dict exists $sites [$inst getName]] } {
    lappend site_faults "$name has no site"
  }
}
if { $coefficients < 16 * $terms || $accumulators < 32 * $terms } {
  lappend site_faults "$coefficients coefficient and $accumulators accumulator registers found"
}
verdict [expr { [llength $site_faults] == 0 }] slices \
  [format "%d registers, farthest %.2f um from its site, limit %.0f um %s" \
    [dict size $sites] $farthest $slice_distance [lrange $site_faults 0 5]]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set layer_faults {}
if { [setting MIN_ROUTING_LAYER] ne [lindex $signal_layers 0]
     || [setting MAX_ROUTING_LAYER] ne [lindex $signal_layers 1] } {
  lappend layer_faults "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
}

set top_supply_level [[$tech findLayer [lindex $supply_layers end]] getRoutingLevel]
set strap_layers [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    lappend layer_faults "no $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        set via [$shape getBlockVia]
        if { $via eq "NULL" } {
          set via [$shape getTechVia]
        }
        if { [[$via getTopLayer] getRoutingLevel] > $top_supply_level } {
          lappend layer_faults "$net_name via up to [[$via getTopLayer] getName]"
        }
        continue
      }
      if { [$shape getWireShapeType] eq "DRCFILL" } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      dict set strap_layers $layer 1
      if { $layer ni $supply_layers } {
        lappend layer_faults "$net_name strap on $layer"
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  set pin_layers {}
  if { $bterm ne "NULL" } {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend pin_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  if { [lsort -unique $pin_layers] ne [lsort $supply_pins] } {
    lappend layer_faults "$net_name pins on [lsort -unique $pin_layers]"
  }
}
foreach layer $supply_layers {
  if { ![dict exists $strap_layers $layer] } {
    lappend layer_faults "no grid on $layer"
  }
}
verdict [expr { [llength $layer_faults] == 0 }] layers \
  "signals [join $signal_layers { to }], grid on [lsort [dict keys $strap_layers]] [lrange $layer_faults 0 5]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A chain runs from scan_in to scan_out through the scan input pin of each
# flop, and buffers may stand between them. The clock of each flop is traced
# back through buffers and clock gates to its port.
set scan_in_pin [setting SCAN_IN_PIN]
set scan_masters [dict values $scan_twins]

proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        foreach input [[$driver getInst] getITerms] {
          if { [$input isInputSignal] && [[$input getMTerm] getSigType] ne "POWER"
               && [regexp {^(A|CLK|CK|I)$} [[$input getMTerm] getName]] } {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The loads of a chain net, through any buffers that repair put on it: the
# scan flops whose scan input it reaches and whether it reaches scan_out.
proc chain_step { net scan_out scan_masters scan_in_pin } {
  set ends 0
  set flops {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $scan_out } {
        set ends 1
      }
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if { $master in $scan_masters } {
        if { [[$load getMTerm] getName] eq $scan_in_pin } {
          lappend flops $inst
        }
      } elseif { [is_buffer $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $ends $flops]
}

set stitched [expr { [$block findBTerm "scan_in\[0\]"] ne "NULL"
  && [[$block findBTerm "scan_in\[0\]"] getNet] ne "NULL"
  && [llength [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms]] > 0 }]

if { !$stitched } {
  puts "NOTE  scan        chains not stitched in this database, not judged"
} else {
  set chain_faults {}
  set in_chain [dict create]
  set lengths {}
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set expected [expr { $chain < 7 ? "clk" : "ring_clk" }]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while { 1 } {
      lassign [chain_step $net "scan_out\[$chain\]" $scan_masters $scan_in_pin] ends flops
      if { $ends && [llength $flops] == 0 } {
        break
      }
      if { [llength $flops] != 1 || $length > 100000 } {
        lappend chain_faults "chain $chain forks or breaks after $length flops"
        break
      }
      set inst [lindex $flops 0]
      set last [$inst getName]
      incr length
      if { [dict exists $in_chain $last] } {
        lappend chain_faults "$last in two chains"
        break
      }
      dict set in_chain $last $chain
      set clock [clock_port [$inst findITerm CLK]]
      if { $clock ne $expected } {
        lappend chain_faults "chain $chain holds $last on $clock"
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          set net [$output getNet]
        }
      }
    }
    lappend lengths $length
    if { [regexp {sync.*(stage1_q|sample_q)} $last] } {
      lappend chain_faults "chain $chain ends on the synchronizer stage $last"
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $scan_masters } {
      incr flops
      if { ![dict exists $in_chain [$inst getName]] } {
        lappend chain_faults "[$inst getName] in no chain"
      }
    }
  }
  verdict [expr { [llength $chain_faults] == 0 }] scan \
    "$flops flops in chains of $lengths [lrange $chain_faults 0 5]"
}

finish
