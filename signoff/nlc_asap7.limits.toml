# ------------------------------------------------------------------------------
# nlc_asap7.limits.toml
# Specification limits of the ASAP7 receiver product
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# planned size, twice the estimate of 46,000 cells
cells = 92000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# core clock, 1.06 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

# ring clock, 100 MHz
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# stream inputs
[[timing.port]]
name     = ["s_raw_*", "s_cor_*"]
modes    = ["func"]
input_ns = [0.0, 0.377]

# coefficient outputs
[[timing.port]]
name      = ["m_coef_*"]
modes     = ["func"]
output_ns = [0.0, 0.424]

# register ring, half the ring period
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# one accumulated frame every cycle
[[goal]]
figure = "bench_frames_per_cycle"
min    = 1.0

# last frame of an accumulation to its coefficient at the pins
[[goal]]
figure = "bench_loop_latency_cycles"
max    = 9

# outline at RTL freeze, 154.44 x 77.22 um: 2:1 at 58% starting utilization with scan cells
[[goal]]
figure = "die_area_um2"
max    = 11926
