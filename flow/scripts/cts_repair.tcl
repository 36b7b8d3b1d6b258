# ------------------------------------------------------------------------------
# cts_repair.tcl
# Clock fanout, port budgets on the built tree, then repair
# ------------------------------------------------------------------------------

# ==============================================================================
# Clock fanout
# ==============================================================================

# The tree builder does not cluster the sinks of a small gated tree, and on
# IHP it left two buffers below the leak-term gate with 16 sinks each, over
# the kit's fanout limit of 8. Such loads are split by location onto copies
# of their driver, so the branch gets one more level.
if {[info exists ::env(NLC_CLOCK_FANOUT)] && $::env(NLC_CLOCK_FANOUT) ne ""} {
  set fanout_limit $::env(NLC_CLOCK_FANOUT)
  set block [ord::get_db_block]
  set split_count 0

  foreach driver [$block getInsts] {
    if {![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set input_term ""
    set output_term ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_term [[$iterm getMTerm] getName]
      } elseif {[$iterm isOutputSignal]} {
        set output_term $iterm
      }
    }
    if {$output_term eq "" || [$output_term getNet] eq "NULL"} {
      continue
    }
    set net [$output_term getNet]

    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $fanout_limit} {
      continue
    }

    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set group_size [expr {([llength $loads] + $groups - 1) / $groups}]
    set master [$driver getMaster]
    set output_name [[$output_term getMTerm] getName]

    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
      set group [lrange $loads $first [expr {$first + $group_size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set name "[$driver getName]_split$split_count"
      incr split_count
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      [$buffer findITerm $input_term] connect $net
      [$buffer findITerm $output_name] connect $branch
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
    }
    puts "Clock fanout: [$driver getName] drove [llength $loads] sinks, split into $groups"
  }
  puts "Clock fanout: $split_count buffers added, limit $fanout_limit"
}

# ==============================================================================
# Port budgets and repair
# ==============================================================================

# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again first.
set ::clock_tree_built 1
log_cmd read_sdc $::env(NLC_SDC)

log_cmd estimate_parasitics -placement
repair_timing_helper

# Chains of repair buffers are taken out and repair runs again, at most
# three rounds (rebuffer_chains.tcl)
source [file join [file dirname [info script]] rebuffer_chains.tcl]
for {set round 0} {$round < 3 && [nlc_remove_rebuffer_chains] > 0} {incr round} {
  log_cmd estimate_parasitics -placement
  repair_timing_helper
}

# The slice registers are released before legalization, because repair can
# widen one into its abutting neighbour and the placer moves no FIRM cell
# (DPL-0033 on IHP, run r13). The floorplan check holds them near their sites.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
log_cmd detailed_placement
check_placement -verbose

global_connect
