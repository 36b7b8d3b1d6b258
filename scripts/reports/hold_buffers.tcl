# ------------------------------------------------------------------------------
# hold_buffers.tcl
# Hold buffers of a database by the paths they serve
# ------------------------------------------------------------------------------

# Usage: HOLD_ODB=6_final.odb HOLD_OUT=list.txt openroad -no_init -exit hold_buffers.tcl
# A chain of hold buffers is traced back to its driver and forward to its
# sinks. Kinds: scan (a scan input pin), stream_in (from s_raw_* or s_cor_*),
# port:NAME (from another input port), port_out (to an output port), core.

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set scan_pins {SI SE SCD SCE}

proc is_hold {inst} {
  string match "hold*" [$inst getName]
}

proc sinks_of {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_hold [$load getInst]]} {
        lappend sinks {*}[sinks_of [$load getInst]]
      } else {
        lappend sinks [list [[$load getInst] getName] [[$load getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list PORT [$bterm getName]]
    }
  }
  return $sinks
}

proc source_of {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [list PORT [$bterm getName]]
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        if {[is_hold [$driver getInst]]} {
          return [source_of [$driver getInst]]
        }
        # Input buffers stand for their port
        set source [$driver getInst]
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0} {
            return [list PORT [[lindex [[$input getNet] getBTerms] 0] getName]]
          }
        }
        return [list [$source getName] [[$driver getMTerm] getName]]
      }
    }
  }
  return {NONE {}}
}

# Classify
set counts [dict create]
set total 0
set listing [open $::env(HOLD_OUT) w]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  lassign [source_of $inst] source source_pin
  set kinds {}
  foreach sink [sinks_of $inst] {
    lassign $sink sink_inst sink_pin
    if {$sink_inst eq "PORT"} {
      lappend kinds port_out
    } elseif {$sink_pin in $scan_pins} {
      lappend kinds scan
    } elseif {$source eq "PORT" && [regexp {^s_(raw|cor)_} $source_pin]} {
      lappend kinds stream_in
    } elseif {$source eq "PORT"} {
      lappend kinds port:[regsub {\[.*} $source_pin {}]
    } else {
      lappend kinds core
    }
  }
  set kind [join [lsort -unique $kinds] +]
  dict incr counts $kind
  puts $listing "[$inst getName] [[$inst getMaster] getName] $kind from $source/$source_pin"
}
close $listing

puts "Hold buffers: $total"
foreach kind [lsort [dict keys $counts]] {
  puts [format "  %-24s %6d" $kind [dict get $counts $kind]]
}
