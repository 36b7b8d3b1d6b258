# ------------------------------------------------------------------------------
# nlc_sg13g2_shift.sdc
# Scan shift constraints of the SG13G2 level
# ------------------------------------------------------------------------------

# Times in ns, capacitances in pF

# ==============================================================================
# Clocks
# ==============================================================================

# Both clocks shift at 25 MHz
create_clock -name clk      -period 40.0  [get_ports clk]
create_clock -name ring_clk -period 40.0  [get_ports ring_clk]

set_clock_uncertainty -setup 0.171 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Scan shift is on throughout this mode
set_case_analysis 1 [get_ports scan_en]

# ==============================================================================
# Derates, drivers and loads
# ==============================================================================

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]
set_load 0.021 [all_outputs]

source /opt/signoff/sdc.tcl

# ==============================================================================
# clk interface
# ==============================================================================

set core_outside [at_mean_arrival clk]

# Functional ports keep half a shift period, as the scan ports do
set core_inputs [get_ports {s_raw_tvalid s_raw_tdata[*] s_cor_tvalid s_cor_tdata[*] rst_n
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0    $core_inputs

set core_outputs [get_ports {m_coef_tvalid m_coef_tdata[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ==============================================================================
# ring_clk interface
# ==============================================================================

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_rst_n ring_shift ring_capture ring_update ring_sdi scan_in[7]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0    $ring_inputs

set ring_outputs [get_ports {ring_sdo scan_out[7]}]
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ==============================================================================
# Crossings
# ==============================================================================

# Every crossing is bounded by one period, measured without clock latency,
# and has no hold check because its two ends are asynchronous.

# Resets into their synchronizers, each bounded by the shift period
set core_reset_first [get_pins core_reset_sync.sample_q*/D]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first

# ring_rst_n into its own synchronizer
set ring_reset_first [get_pins ring_reset_sync.sample_q*/D]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_first
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_first

# Between the clocks, the functional core period as in functional mode

# Request into the ring side's synchronizer
set request_first [get_pins ring.*stage1_q*/D]
set_max_delay 5.71 -ignore_clock_latency -from [get_clocks clk] -to $request_first
set_false_path -hold -from [get_clocks clk] -to $request_first

# Acknowledge into the core side's synchronizer
set acknowledge_first [get_pins core.*stage1_q*/D]
set_max_delay 5.71 -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_first
set_false_path -hold -from [get_clocks ring_clk] -to $acknowledge_first

# The snapshot register is loaded before the request rises and is held until
# the handshake ends, so the readback register always takes settled words.
set readback [get_pins ring.readback*/D]
set_max_delay 5.71 -ignore_clock_latency -from [get_clocks clk] -to $readback
set_false_path -hold -from [get_clocks clk] -to $readback

# The hold register changes only before the acknowledge rises, so the pending
# configuration always takes settled words.
set hold [get_cells ring.hold*]
set_max_delay 5.71 -ignore_clock_latency -from $hold -to [get_clocks clk]
set_false_path -hold -from $hold -to [get_clocks clk]
