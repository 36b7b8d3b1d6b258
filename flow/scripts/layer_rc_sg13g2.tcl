# ------------------------------------------------------------------------------
# layer_rc_sg13g2.tcl
# Wire and via estimates of the SG13G2 level
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's via resistances are a tenth of the technology LEF's, which
# the extraction uses, so placement and global-route estimates were late to
# see the long correlator nets. The LEF values are set instead (kOhm).
set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# ------------------------------------------------------------------------------
# Capacitance by corner
# ------------------------------------------------------------------------------

# The sign-off extraction scales capacitance by corner (1.12 slow, 0.88 fast)
# and leaves resistance alone, so the estimates are scaled the same way from
# the platform's values. Placement, tree and global-route repair then see the
# capacitance that sign-off will (run r11).
set tech [ord::get_db_tech]
foreach {corner_name factor} $::env(NLC_CAP_SCALE) {
  set corner [sta::find_scene $corner_name]
  foreach layer [$tech getLayers] {
    if { [$layer getRoutingLevel] == 0 } {
      continue
    }
    set resistance  [est::layer_resistance $layer $corner]
    set capacitance [est::layer_capacitance $layer $corner]
    set_layer_rc -corner $corner_name -layer [$layer getName] \
      -resistance [expr { $resistance * 1e-9 }] -capacitance [expr { $capacitance * 1e6 * $factor }]
  }
  set_wire_rc -corner $corner_name -signal \
    -resistance [expr { [est::wire_signal_resistance $corner] * 1e-9 }] \
    -capacitance [expr { [est::wire_signal_capacitance $corner] * 1e6 * $factor }]
  set_wire_rc -corner $corner_name -clock \
    -resistance [expr { [est::wire_clk_resistance $corner] * 1e-9 }] \
    -capacitance [expr { [est::wire_clk_capacitance $corner] * 1e6 * $factor }]
}
