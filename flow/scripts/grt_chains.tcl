# ------------------------------------------------------------------------------
# grt_chains.tcl
# Repair buffer chains after the global-route repair
# ------------------------------------------------------------------------------

# The repair at global route strings buffers on side branches as the tree's
# repair does (rebuffer_chains.tcl): on IHP run r13 it added a fourth chain.
# Chains are taken out, repair runs again on global-route parasitics, and the
# changed nets are routed again. This runs after the stage's own report, so
# the stage's figures in its log and metrics are from before it.
source [file join [file dirname [info script]] rebuffer_chains.tcl]

set removed 0
log_cmd global_route -start_incremental
for {set round 0} {$round < 3} {incr round} {
  set count [nlc_remove_rebuffer_chains]
  if {$count == 0} {
    break
  }
  incr removed $count
  log_cmd estimate_parasitics -global_routing
  repair_timing_helper
}
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
check_placement -verbose

if {$removed > 0} {
  log_cmd estimate_parasitics -global_routing
  puts "Rebuffer chains: $removed buffers removed after global route"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  write_guides $::env(RESULTS_DIR)/route.guide
}
