# ==============================================================================
# pdn_sg13g2.tcl
# IHP grid with TopMetal1 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap pitch
# ------------------------------------------------------------------------------

# Each VDD strap runs beside a VSS strap. The pairs are spread so that the
# outer ones stand half a pitch from the core's ends, because a rail end fed
# from one side only drops four times as much as a span between two straps.
set block       [ord::get_db_block]
set core_width  [expr { double([[$block getCoreArea] dx]) / [$block getDbUnitsPerMicron] }]
set strap_width 1.8
set strap_gap   1.8
set pairs       [expr { max(2, round($core_width / 45.0)) }]
set pitch       [expr { round(100 * $core_width / $pairs) / 100.0 }]
set offset      [expr { round(100 * ($pitch / 2.0 - $strap_width - $strap_gap / 2.0)) / 100.0 }]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# TopMetal2 is left to the chip, so there is no ring, and the rails meet the
# straps through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_gap \
  -pitch $pitch -offset $offset -snap_to_grid

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
