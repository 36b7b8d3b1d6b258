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
