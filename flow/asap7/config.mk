# ------------------------------------------------------------------------------
# config.mk
# ORFS settings of the ASAP7 level
# ------------------------------------------------------------------------------

NLC_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
NLC_TERMS ?= 7

export PLATFORM        = asap7
export DESIGN_NAME     = megrez_nlc
export DESIGN_NICKNAME = nlc_asap7

# ==============================================================================
# Synthesis
# ==============================================================================

# The kit's clock gate takes the place of the behavioural wrapper
export VERILOG_FILES      = $(filter-out %/nlc_clock_gate.sv,$(sort $(wildcard $(NLC_ROOT)/rtl/*.sv))) \
                            $(NLC_ROOT)/flow/yosys/nlc_clock_gate_asap7.sv
export VERILOG_DEFINES    = -DNLC_TERMS=$(NLC_TERMS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS   = --threads 4
export SDC_FILE           = $(NLC_ROOT)/constraints/nlc_asap7_flow.sdc
export NLC_CONSTRAINTS    = $(NLC_ROOT)/constraints

# Map at the slow corner, flops and tree in LVT, SLVT only where timing asks
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export DFF_LIB_FILE           = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# The flow SDC sets no clock of its own, so ABC's delay target is given here
export ABC_CLOCK_PERIOD_IN_PS = 943

# The stock adder map (FAx1, HAxp5) and ABC's early pass give slow
# multipliers at this clock, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ==============================================================================
# Corners
# ==============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ==============================================================================
# Floorplan
# ==============================================================================

export CORE_UTILIZATION  = 58
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN       = 2

export FOOTPRINT_TCL      ?= $(NLC_ROOT)/flow/scripts/floorplan.tcl
export IO_CONSTRAINTS     ?= $(NLC_ROOT)/flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL  = $(NLC_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL            ?= $(NLC_ROOT)/flow/scripts/pdn_asap7.tcl

# Scan twins
export SCAN_CELLS = DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
                    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L \
                    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL \
                    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL \
                    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
export SCAN_IN_PIN      = SI
export SCAN_OUT_PIN     = QN
export SCAN_ENABLE_PIN  = SE

# Chains 0 to 6 on clk, chain 7 on ring_clk
export SCAN_CHAINS      = clk 7 ring_clk 1
export SCAN_ASYNC_PORTS = rst_n ring_rst_n
export SCAN_ORDER       = gate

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

export NLC_SDC                = $(SDC_FILE)
export PRE_CTS_TCL            = $(NLC_ROOT)/flow/scripts/cts_setup.tcl
export POST_CTS_TCL           = $(NLC_ROOT)/flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
