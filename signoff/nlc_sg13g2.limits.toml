# ------------------------------------------------------------------------------
# nlc_sg13g2.limits.toml
# Specification limits of the IHP SG13G2 radar product
# ------------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# planned size, twice the estimate of 29,000 cells
cells = 58000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# core clock, 175 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 5.71
uncertainty_ns = [0.050, 0.171]

# ring clock, 50 MHz
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.050, 0.171]

# scan shift, 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.050, 0.171]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# stream inputs
[[timing.port]]
name     = ["s_raw_*", "s_cor_*"]
modes    = ["func"]
input_ns = [0.0, 2.29]

# coefficient outputs
[[timing.port]]
name      = ["m_coef_*"]
modes     = ["func"]
output_ns = [0.0, 2.57]

# register ring, half the ring period
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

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

# outline at RTL freeze, 1436.4 x 718.2 um: 2:1 at 58% starting utilization with scan cells
[[goal]]
figure = "die_area_um2"
max    = 1031623
