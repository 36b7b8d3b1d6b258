# ------------------------------------------------------------------------------
# eco1_route2.tcl
# ECO 1 free route after the held route, in a session of its own
# ------------------------------------------------------------------------------
#
# Reads the database that the held route of eco1.tcl wrote, with every wire
# back on its net, and lets the router clear the violations that the held
# route left, moving any net that it needs to. Then fill and write.

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(RESULTS_DIR)/eco1_held.odb

set touched [dict create]
source $::env(ECO1_SCRIPTS)/eco1_route.tcl

clear_access_points
route_free
write_round
