# ------------------------------------------------------------------------------
# cts_repair.tcl
# Port budgets on the built tree, then timing repair
# ------------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again first.
set ::clock_tree_built 1
log_cmd read_sdc $::env(NLC_SDC)

log_cmd estimate_parasitics -placement
repair_timing_helper
log_cmd detailed_placement
check_placement -verbose

global_connect
