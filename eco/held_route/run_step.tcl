# ------------------------------------------------------------------------------
# run_step.tcl
# One step of the held-wire route of ECO 1's first round (development)
# ------------------------------------------------------------------------------
#
# Reads the first round's database before detailed routing (HELD_IN, written
# by eco/eco1.tcl as eco1_preroute.odb) and its list of nets without wires
# (HELD_TOUCHED), and runs one step of held_route.tcl in a session of its
# own, since the router keeps its design between routes of one session:
#   HELD_STEP = learn  the held route that finds the blockers
#   HELD_STEP = route  the route with the blockers free; fill; write ECO_OUT

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HELD_IN)
set block [ord::get_db_block]
set touched [dict create]
set handle [open $::env(HELD_TOUCHED)]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
close $handle
puts "ECO 1 held route: [dict size $touched] nets to route, step $::env(HELD_STEP)"

source $::env(HELD_SCRIPTS)/held_route.tcl
switch $::env(HELD_STEP) {
  learn {
    log_cmd write_def $::env(RESULTS_DIR)/eco1_preroute.def
    puts [exec python3 $::env(HELD_SCRIPTS)/def_patches.py --def $::env(RESULTS_DIR)/eco1_preroute.def \
      --out $::env(RESULTS_DIR)/eco1_preroute_patches.txt]
    find_blockers
  }
  route {
    route_held
    write_round
  }
  default {
    error "ECO 1 held route: unknown step $::env(HELD_STEP)"
  }
}
