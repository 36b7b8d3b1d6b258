# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan chains by clock and location
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_in_pin  $::env(SCAN_IN_PIN)
set scan_out_pin $::env(SCAN_OUT_PIN)

# ==============================================================================
# Locations
# ==============================================================================

# The skip-IO placement does not run when the pins are already placed, and
# the chains are ordered by location, so it is run here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  log_cmd global_placement -skip_io -density [place_density_with_lb_addon]
}

# Registers go by their timing names, and odb names escape the brackets
proc inst {name} {
  sta::sta_to_db_inst [get_cells $name]
}

proc center {name} {
  set box [[inst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {name} {
  set iterm [[inst $name] findITerm $::env(SCAN_OUT_PIN)]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[inst $name] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Timing name of the register that owns a pin, empty for a port
proc register_of {pin} {
  if {[sta::object_type $pin] ne "Pin" || [get_property $pin is_port]} {
    return ""
  }
  get_full_name [get_cells -of_objects $pin]
}

# ==============================================================================
# Domains
# ==============================================================================

set chains_of [dict create {*}$::env(SCAN_CHAINS)]
set domain_of [dict create]
dict for {clock count} $chains_of {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    dict set domain_of [get_full_name $cell] $clock
  }
}

set orphans 0
foreach cell [all_registers -edge_triggered -cells] {
  if {![dict exists $domain_of [get_full_name $cell]]} {
    puts "No scan clock: [get_full_name $cell]"
    incr orphans
  }
}
if {$orphans > 0} {
  utl::error FLW 911 "$orphans registers are on no scan clock"
}

# ==============================================================================
# Synchronizer first stages
# ==============================================================================

# Registers that take data from another clock or from an asynchronous port.
# Only the registers of the smaller domains are traced, which finds every
# crossing between two clocks.
set largest ""
dict for {clock count} $chains_of {
  set size [llength [all_registers -clock [get_clocks $clock] -edge_triggered -cells]]
  if {$largest eq "" || $size > $largest_size} {
    set largest $clock
    set largest_size $size
  }
}

set receivers [dict create]
dict for {name clock} $domain_of {
  if {$clock eq $largest} {
    continue
  }
  foreach start [get_fanin -to [get_pins $name/D] -flat -startpoints_only] {
    set source [register_of $start]
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
      dict set receivers $name 1
    }
  }
  foreach end [get_fanout -from [get_pins $name/$scan_out_pin] -flat -endpoints_only] {
    set sink [register_of $end]
    if {[dict exists $domain_of $sink] && [dict get $domain_of $sink] ne $clock} {
      dict set receivers $sink 1
    }
  }
}
foreach port $::env(SCAN_ASYNC_PORTS) {
  foreach end [get_fanout -from [get_ports $port] -flat -endpoints_only] {
    set sink [register_of $end]
    if {[dict exists $domain_of $sink]} {
      dict set receivers $sink 1
    }
  }
}

# A first stage feeds exactly one register, its second stage
set second_of [dict create]
foreach name [dict keys $receivers] {
  set ends [get_fanout -from [get_pins $name/$scan_out_pin] -flat -endpoints_only]
  if {[llength $ends] != 1} {
    continue
  }
  set sink [register_of [lindex $ends 0]]
  if {[dict exists $domain_of $sink] && [dict get $domain_of $sink] eq [dict get $domain_of $name]} {
    dict set second_of $name $sink
  }
}
utl::info FLW 912 "Synchronizer first stages: [lsort [dict keys $second_of]]"

# ==============================================================================
# Order
# ==============================================================================

# A band is walked east along its lower half and back west along its upper
# half, so each chain starts and ends near the west edge. Each half is cut
# into columns about as wide as the half is tall and walked up and down.
proc walk {names} {
  set placed {}
  foreach name $names {
    lappend placed [list $name {*}[center $name]]
  }
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set lower [lrange $placed 0 [expr {$half - 1}]]
  set upper [lrange $placed $half end]

  set xs [lmap item $placed {lindex $item 1}]
  set ys [lmap item $placed {lindex $item 2}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set width [expr {max(1, ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 2)}]
  set columns [expr {($east - $west) / $width + 1}]

  set order {}
  foreach part [list $lower $upper] side {east west} {
    set column_of [dict create]
    foreach item $part {
      set column [expr {([lindex $item 1] - $west) / $width}]
      if {$side eq "west"} {
        set column [expr {$columns - 1 - $column}]
      }
      dict lappend column_of $column $item
    }
    foreach column [lsort -integer [dict keys $column_of]] {
      set items [lsort -integer -index 2 [dict get $column_of $column]]
      if {$column % 2} {
        set items [lreverse $items]
      }
      lappend order {*}[lmap item $items {lindex $item 0}]
    }
  }
  return $order
}

proc pin_height {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# With SCAN_ORDER = gate, each band is walked one clock net at a time, so
# that a chain crosses between clock-gate branches once per branch. A hop
# from an ungated leaf to a gated one needed hold buffers, since the gated
# branches arrive about 30 ps later on ASAP7 (run r13).
set scan_order [expr {[env_var_exists_and_non_empty SCAN_ORDER] ? $::env(SCAN_ORDER) : "location"}]
set ::clock_net_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set ::clock_net_of [get_full_name [get_cells -of_objects $pin]] [get_full_name [get_nets -of_objects $pin]]
}

# Members grouped by clock net, the groups from south to north
proc gate_groups {names} {
  set members_of [dict create]
  foreach name $names {
    dict lappend members_of [dict get $::clock_net_of $name] $name
  }
  set groups {}
  dict for {net members} $members_of {
    set height 0
    foreach name $members {
      incr height [lindex [center $name] 1]
    }
    lappend groups [list [expr {$height / [llength $members]}] $members]
  }
  lmap group [lsort -integer -index 0 $groups] {lindex $group 1}
}

set chains [dict create]
set first_chain 0
dict for {clock count} $chains_of {
  set names [lsort [dict keys [dict filter $domain_of value $clock]]]

  # Bands of equal size from south to north, matched to the scan inputs
  # in the same order
  set ports {}
  for {set chain $first_chain} {$chain < $first_chain + $count} {incr chain} {
    lappend ports [list $chain [pin_height "scan_in\[$chain\]"]]
  }
  set ports [lsort -integer -index 1 $ports]
  set by_height [lsort -integer -index 2 [lmap name $names {list $name {*}[center $name]}]]
  set size [expr {([llength $by_height] + $count - 1) / $count}]
  set index 0
  foreach port $ports {
    set members [lmap item [lrange $by_height [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {lindex $item 0}]
    if {$scan_order eq "gate"} {
      set order {}
      foreach group [gate_groups $members] {
        lappend order {*}[walk $group]
      }
    } else {
      set order [walk $members]
    }
    dict set chains [lindex $port 0] $order
    incr index
  }
  incr first_chain $count
}

# Each first stage is followed by its own second stage, so that it feeds one
# flop only and no chain ends on it.
dict for {first second} $second_of {
  dict for {chain order} $chains {
    set at [lsearch -exact $order $second]
    if {$at >= 0} {
      dict set chains $chain [lreplace $order $at $at]
    }
  }
  dict for {chain order} $chains {
    set at [lsearch -exact $order $first]
    if {$at >= 0} {
      dict set chains $chain [linsert $order [expr {$at + 1}] $second]
    }
  }
}

# ==============================================================================
# Stitch
# ==============================================================================

dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach name $order {
    [[inst $name] findITerm $scan_in_pin] connect $net
    set net [output_net $name]
  }

  # The port leaves its tie cell for the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    set inputs [lmap mterm [[$tie getMaster] getMTerms] {
      expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? 1 : [continue]}
    }]
    if {[llength $inputs] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }

  set length 0
  set previous [center [lindex $order 0]]
  foreach name [lrange $order 1 end] {
    set here [center $name]
    incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  set last [lindex $order end]
  if {[dict exists $second_of $last]} {
    utl::error FLW 913 "Chain $chain ends on the synchronizer stage $last"
  }
  utl::info FLW 914 [format "Chain %d: %d flops, %.0f um, ends on %s" $chain [llength $order] \
    [expr {$length / double([$block getDbUnitsPerMicron])}] $last]
}
