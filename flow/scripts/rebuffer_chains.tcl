# ------------------------------------------------------------------------------
# rebuffer_chains.tcl
# Chains of single-load repair buffers, found and removed
# ------------------------------------------------------------------------------

# Setup repair can string buffers one after another on a side branch, one
# each pass, until the branch itself is the worst path. On IHP such a chain
# of 23 rebuffer cells (about 2.8 ns) ended on the worst endpoint of run r13.
# A chain here is a run of at least ::nlc_chain_min buffers or inverters
# named rebuffer*, each driving exactly one load; it is removed whole, and
# repair then sees the branch as it was before.

set ::nlc_chain_min 4

# The one load of a net driven by an instance, or NULL
proc nlc_single_load {inst} {
  set load "NULL"
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return "NULL"
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
    if {[llength $loads] != 1} {
      return "NULL"
    }
    set load [lindex $loads 0]
  }
  return $load
}

proc nlc_is_repeater {inst} {
  if {![string match rebuffer* [$inst getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Names of the buffers in chains of ::nlc_chain_min and more
proc nlc_find_rebuffer_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_prev [dict create]
  foreach inst [$block getInsts] {
    if {![nlc_is_repeater $inst]} {
      continue
    }
    set load [nlc_single_load $inst]
    if {$load ne "NULL" && [nlc_is_repeater $load]} {
      dict set next [$inst getName] [$load getName]
      dict set has_prev [$load getName] 1
    }
  }
  set names {}
  set chains 0
  set longest 0
  dict for {head tail} $next {
    if {[dict exists $has_prev $head]} {
      continue
    }
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $::nlc_chain_min} {
      lappend names {*}$chain
      incr chains
      if {[llength $chain] > $longest} {
        set longest [llength $chain]
      }
    }
  }
  puts "Rebuffer chains: $chains of $::nlc_chain_min buffers or more, [llength $names] buffers, longest $longest"
  return $names
}

# Removes the chains and returns how many buffers went. remove_buffers with
# an empty list strips every buffer, clock tree included, so it is called
# only with names.
proc nlc_remove_rebuffer_chains {} {
  set names [nlc_find_rebuffer_chains]
  if {[llength $names] == 0} {
    return 0
  }
  set insts {}
  foreach name $names {
    lappend insts [get_cells $name]
  }
  log_cmd remove_buffers {*}$insts
  set left [nlc_find_rebuffer_chains]
  if {[llength $left] > 0} {
    error "Rebuffer chains: [llength $left] buffers left after removal"
  }
  return [llength $names]
}
