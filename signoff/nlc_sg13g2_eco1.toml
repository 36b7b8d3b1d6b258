# ------------------------------------------------------------------------------
# nlc_sg13g2_eco1.toml
# Sign-off configuration of ECO 1 on the SG13G2 level
# ------------------------------------------------------------------------------

include = "signoff/nlc_sg13g2.limits.toml"
design  = "eco/nlc_sg13g2_eco1.json"

# The ECO's layout is variant eco1, made from the 1.0 final database by the
# patch round (variant eco1_patch) and a second repair with its sign-off
# parasitics. A run on the patch round names it, as in
# -D variant=eco1_patch -D stage=6_1_fill.
[vars]
stage   = "6_final"
variant = "eco1"

[files]
synth = "build/eco1/nlc_sg13g2/results/ihp-sg13g2/nlc_sg13g2/base/1_2_yosys.v"
odb   = "build/nlc_sg13g2/results/ihp-sg13g2/nlc_sg13g2/$variant/$stage.odb"
gds   = "build/nlc_sg13g2/results/ihp-sg13g2/nlc_sg13g2/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen 1.0 layout
# ------------------------------------------------------------------------------

# The ECO may add, resize and move logic cells and reroute nets. The ports,
# pins and their order, the outline and the clock tree of release 1.0 stay.
[frozen]
start  = "build/nlc_sg13g2/results/ihp-sg13g2/nlc_sg13g2/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 changes the coefficient stage only, on the release 1.0 layout"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nlc_sg13g2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlc_sg13g2_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Scan ports have half a period of their chain's clock in functional mode
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# In shift mode every port has half a shift period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# A mid-size buffer drives each input, and each output sees one input of the
# same buffer beyond a short wire.
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 21.0

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, each taken through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core.req$*"]
to     = ["ring.req_sync.stage1_q*"]
reason = "handshake request into the ring side"

[[crossing]]
scheme = "synchroniser"
from   = ["ring.ack$*"]
to     = ["core.ack_sync.stage1_q*"]
reason = "handshake acknowledge into the core side"

[[crossing]]
scheme = "qualified"
from   = ["core.snapshot*"]
to     = ["ring.readback_q*"]
reason = "the snapshot is held from before the request until the handshake ends, and the readback takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["ring.hold*"]
to     = ["core.u_config_core.pending_q*"]
reason = "the hold register changes only before the acknowledge rises, and the pending configuration takes it on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Only the top eight bits of a raw sample form the basis terms, so the low
# four bits of each lane are read by nothing.
[[allow]]
what   = "unread_input"
names  = ["s_raw_tdata[0]", "s_raw_tdata[1]", "s_raw_tdata[2]", "s_raw_tdata[3]",
          "s_raw_tdata[12]", "s_raw_tdata[13]", "s_raw_tdata[14]", "s_raw_tdata[15]",
          "s_raw_tdata[24]", "s_raw_tdata[25]", "s_raw_tdata[26]", "s_raw_tdata[27]",
          "s_raw_tdata[36]", "s_raw_tdata[37]", "s_raw_tdata[38]", "s_raw_tdata[39]"]
reason = "u = raw >>> 4 takes the top eight bits of each 12-bit lane (specification section 3.1)"

# ------------------------------------------------------------------------------
# ECO goals
# ------------------------------------------------------------------------------

# The patch logic and as much again for repair (specification section 13.4)
[[goal]]
figure = "cells_added"
max    = 472

[[goal]]
figure = "nets_rerouted"
max    = 728
