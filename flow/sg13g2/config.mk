# ------------------------------------------------------------------------------
# config.mk
# ORFS settings of the SG13G2 level
# ------------------------------------------------------------------------------

NLC_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
NLC_TERMS ?= 4

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = megrez_nlc
export DESIGN_NICKNAME = nlc_sg13g2

# ==============================================================================
# Synthesis
# ==============================================================================

# The kit's clock gate takes the place of the behavioural wrapper
export VERILOG_FILES      = $(filter-out %/nlc_clock_gate.sv,$(sort $(wildcard $(NLC_ROOT)/rtl/*.sv))) \
                            $(NLC_ROOT)/flow/yosys/nlc_clock_gate_sg13g2.sv
export VERILOG_DEFINES    = -DNLC_TERMS=$(NLC_TERMS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS   = --threads 4
export SDC_FILE           = $(NLC_ROOT)/constraints/nlc_sg13g2_flow.sdc
export NLC_CONSTRAINTS    = $(NLC_ROOT)/constraints

# Map at the slow corner with ABC's area script, which still maps for delay
# and gives faster logic here than the speed script.
export LIB_FILES              = $(SLOW_LIB_FILES)
export ABC_AREA               = 1

# The flow SDC sets no clock of its own, so ABC's delay target is given here.
# The stock rule read it from the SDC in ns as 5.71, which makes ABC map for
# least delay. That value is kept, since the netlists of the runs came from it.
export ABC_CLOCK_PERIOD_IN_PS = 5.71

# ABC's buffers are removed at the floorplan and repair buffers anew
export REMOVE_ABC_BUFFERS = 1

# The early ABC pass inside Yosys's synth turns the parallel-prefix adders
# into ripple chains. Without it the correlators closed after the tree.
export SYNTH_ARGS = -noabc

# ==============================================================================
# Corners
# ==============================================================================

export CORNERS = slow fast

# Via resistances as in the technology LEF, and capacitance scaled by corner
# as the sign-off extraction scales it. The wire estimates and the final
# report's SPEF both take the factors. Read at nominal capacitance, the
# report's setup slack was 0.28 ns better than sign-off's (run r11).
export NLC_CAP_SCALE         = slow 1.12 fast 0.88
export LAYER_PARASITICS_FILE = $(NLC_ROOT)/flow/scripts/layer_rc_sg13g2.tcl
export PRE_FINAL_REPORT_TCL  = $(NLC_ROOT)/flow/scripts/spef_corners.tcl

# ==============================================================================
# Floorplan
# ==============================================================================

export CORE_UTILIZATION  = 58
export CORE_ASPECT_RATIO = 0.5

# The pin script stands in for the pad ring's footprint, whose I/O views are
# not wanted in a block.
export LOAD_ADDITIONAL_FILES = 0

# The platform's tracks miss the cells' grid
export MAKE_TRACKS   = $(NLC_ROOT)/flow/scripts/tracks_sg13g2.tcl
export FASTROUTE_TCL = $(NLC_ROOT)/flow/scripts/fastroute_sg13g2.tcl

export FOOTPRINT_TCL      ?= $(NLC_ROOT)/flow/scripts/floorplan.tcl
export IO_CONSTRAINTS     ?= $(NLC_ROOT)/flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL  = $(NLC_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL            ?= $(NLC_ROOT)/flow/scripts/pdn_sg13g2.tcl

# Scan twins
export SCAN_CELLS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
                    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
export SCAN_IN_PIN      = SCD
export SCAN_OUT_PIN     = Q
export SCAN_ENABLE_PIN  = SCE

# Chains 0 to 6 on clk, chain 7 on ring_clk
export SCAN_CHAINS      = clk 7 ring_clk 1
export SCAN_ASYNC_PORTS = rst_n ring_rst_n

# ==============================================================================
# Placement
# ==============================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  ?= $(NLC_ROOT)/flow/scripts/slices.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(NLC_ROOT)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL          = $(NLC_ROOT)/flow/scripts/supply_connect.tcl
export POST_RESIZE_TCL                = $(NLC_ROOT)/flow/scripts/supply_connect.tcl
export PLACE_DENSITY_LB_ADDON         = 0.08

# ==============================================================================
# Clock tree and repair
# ==============================================================================

# Liberty's fanout limit of 8 binds the tree too
export NLC_SDC                = $(SDC_FILE)
export POST_CTS_TCL           = $(NLC_ROOT)/flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export NLC_CLOCK_FANOUT       = 8
export HOLD_SLACK_MARGIN      = 0.05
# The correlator sums read 0.18 ns worse after routing than at global route,
# and sign-off extraction another 0.3 ns worse (runs r05, r06), so repair
# aims above zero.
export SETUP_SLACK_MARGIN     = 0.2

# Repair strung chains of up to 23 buffers on side branches, one of which
# ended on the worst endpoint of run r13 (rebuffer_chains.tcl). They are
# removed after the tree's repair and after the global-route repair. ASAP7
# run r13 had none.
export POST_GLOBAL_ROUTE_TCL  = $(NLC_ROOT)/flow/scripts/grt_chains.tcl
