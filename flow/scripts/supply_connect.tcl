# ------------------------------------------------------------------------------
# supply_connect.tcl
# Connect supply pins of newly inserted cells
# ------------------------------------------------------------------------------

# Buffers that placement and repair insert after the grid is built have no
# supply connections until the final report, so the rules are applied again.
global_connect
