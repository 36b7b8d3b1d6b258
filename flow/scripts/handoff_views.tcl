# ------------------------------------------------------------------------------
# handoff_views.tcl
# Timing model, abstract and netlist of the final layout
# ------------------------------------------------------------------------------

# One session for each corner, with only that corner's Liberty loaded: with
# several corners in one session the fast model takes slow clock-to-output
# delays, which would hide hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)

foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(HANDOFF_ODB)

set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The model carries the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name megrez_nlc_$corner $out/megrez_nlc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/megrez_nlc.lef
  write_verilog $out/megrez_nlc.v
}
