# ------------------------------------------------------------------------------
# chains.tcl
# Netlist and scan chain trace of a database
# ------------------------------------------------------------------------------

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# ==============================================================================
# Netlist
# ==============================================================================

proc signal_mterms {master io} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io} {
      lappend found $mterm
    }
  }
  return $found
}

# Taps, fillers and decaps have no signal pin and no timing model
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set physical {}
set used [open $::env(SCAN_MASTERS) w]
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  if {[llength [signal_mterms $master INPUT]] + [llength [signal_mterms $master OUTPUT]] == 0} {
    lappend physical $name
  } else {
    puts $used $name
  }
}
close $used
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# ==============================================================================
# Chains
# ==============================================================================

set scan_masters [dict values [dict create {*}$::env(SCAN_CELLS)]]
set scan_in_pin  $::env(SCAN_IN_PIN)
set scan_out_pin $::env(SCAN_OUT_PIN)

proc is_repeater {master} {
  expr {[llength [signal_mterms $master INPUT]] == 1 && [llength [signal_mterms $master OUTPUT]] == 1}
}

# Scan inputs and output ports fed by a net, directly or through buffers and
# inverters. Each is returned with the repeaters passed on the way.
proc scan_sinks {net} {
  global scan_masters scan_in_pin
  set found {}
  set pending [list [list $net {}]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net via
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] {} $via]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $scan_masters && [[$iterm getMTerm] getName] eq $scan_in_pin} {
        lappend found [list flop [$inst getName] [$master getName] $via]
      } elseif {[is_repeater $master]} {
        set output [$inst findITerm [[lindex [signal_mterms $master OUTPUT] 0] getName]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] \
            [concat $via [list [list [$inst getName] [$master getName]]]]]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}

# Every flop reached from a scan input counts to its chain. The hops to the
# scan output are listed through the parents of the flops on the way.
set report [open $::env(SCAN_TRACE) w]
puts $report "flops\t$scan_flops"
set chained [dict create]
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  puts $report "chain\t$chain"
  set parent [dict create]
  set ends {}
  set pending {}
  if {[$port getNet] eq "NULL"} {
    puts $report "issue\tscan_in\[$chain\] is not connected"
  } else {
    set pending [list [list "" [$port getNet]]]
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] from net
    set pending [lrange $pending 1 end]
    set sinks [scan_sinks $net]
    if {[llength $sinks] > 1} {
      puts $report "issue\tnet [$net getName] feeds [llength $sinks] scan inputs"
    }
    foreach sink $sinks {
      lassign $sink kind name master via
      if {$kind eq "port"} {
        lappend ends [list $name $from $via]
        continue
      }
      if {[dict exists $parent $name] || [dict exists $chained $name]} {
        puts $report "issue\t$name is reached twice"
        continue
      }
      dict set parent $name [list $from $master $via]
      dict set chained $name $chain
      set output [[$block findInst $name] findITerm $scan_out_pin]
      if {[$output getNet] eq "NULL"} {
        puts $report "issue\t$name has no scan output net"
      } else {
        lappend pending [list $name [$output getNet]]
      }
    }
  }
  puts $report "members\t[dict size $parent]"

  if {[llength $ends] == 0} {
    puts $report "issue\tno scan output port is reached"
  }
  foreach end $ends {
    lassign $end name from via
    set hops {}
    foreach repeater [lreverse $via] {
      lappend hops [list repeater {*}$repeater]
    }
    while {$from ne ""} {
      lassign [dict get $parent $from] previous master via
      lappend hops [list flop $from $master]
      foreach repeater [lreverse $via] {
        lappend hops [list repeater {*}$repeater]
      }
      set from $previous
    }
    puts $report "end\t$name"
    foreach hop [lreverse $hops] {
      puts $report "hop\t[join $hop \t]"
    }
  }
  incr chain
}
puts $report "chained\t[dict size $chained]"
close $report
