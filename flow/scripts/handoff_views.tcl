# ------------------------------------------------------------------------------
# handoff_views.tcl
# Timing model, abstract and netlist of the final layout
# ------------------------------------------------------------------------------

# One session for each corner and mode, with only that corner's Liberty
# loaded: with several corners in one session the fast model takes slow
# clock-to-output delays, which would hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set out    $::env(HANDOFF_DIR)

foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(HANDOFF_ODB)

set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The SDC has no driving cell and no load, so that the output arcs are tables
# over the top's own loads. It sets the input slews of the sign-off drivers.
set ::clock_tree_built 1
set ::nlc_corner $corner
read_sdc $::env(HANDOFF_SDC)

# On ASAP7 the timer passes no rising edge through an ICG whose test enable
# is held at 1, so a shift model would lose every port of a gated register.
# scan_en is left free there, and the shift SDC holds it again at the top.
if {$mode eq "shift" && [info exists ::env(HANDOFF_FREE_SCAN_EN)] && $::env(HANDOFF_FREE_SCAN_EN)} {
  unset_case_analysis [get_ports scan_en]
}

# ==============================================================================
# Timing model
# ==============================================================================

# The model carries the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name megrez_nlc_${mode}_$corner $out/megrez_nlc_${mode}_$corner.lib

# ==============================================================================
# Abstract and netlist
# ==============================================================================

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/megrez_nlc.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/megrez_nlc.v

  # Cells on each signal pin's net, for the abstract's antenna areas
  set pins [open $::env(HANDOFF_PINS) w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $pins [$bterm getName]
    foreach iterm [$net getITerms] {
      puts $pins "[$bterm getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
    }
  }
  close $pins
}
