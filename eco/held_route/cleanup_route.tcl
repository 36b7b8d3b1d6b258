# ------------------------------------------------------------------------------
# cleanup_route.tcl
# A free detailed route of a held-route result, in a session of its own
# (development)
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HELD_IN)
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco1_cleanup_drc.rpt -verbose 1 \
  -drc_report_iter_step 1
log_cmd write_db $::env(ECO_OUT)
