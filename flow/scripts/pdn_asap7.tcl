# ==============================================================================
# pdn_asap7.tcl
# ASAP7 grid with M8 and M9 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' figures in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# Strap pairs
# ------------------------------------------------------------------------------

# Each VDD strap runs beside a VSS strap. A layer's pairs are spread over the
# core so that the outer ones stand half a pitch from its ends, and each
# strap is then moved to the nearest track.
proc spread { layer_name target } {
  set block [ord::get_db_block]
  set dbu   [expr { double([$block getDbUnitsPerMicron]) }]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set core  [$block getCoreArea]
  if { [$layer getDirection] eq "VERTICAL" } {
    set extent [expr { [$core dx] / $dbu }]
  } else {
    set extent [expr { [$core dy] / $dbu }]
  }
  set pairs [expr { max(2, round($extent / $target)) }]
  set pitch [expr { round(100 * $extent / $pairs) / 100.0 }]
  return [list $pitch [expr { $pitch / 2.0 }]]
}

# The first pair is centred at first, counted from the core's edge.
proc add_pairs { layer_name width gap pitch first } {
  set offset [expr { round(1000 * ($first - $width - $gap / 2.0)) / 1000.0 }]
  add_pdn_stripe -grid core -layer $layer_name -width $width -spacing $gap \
    -pitch $pitch -offset $offset -snap_to_grid
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# sparse mesh and supply straps
lassign [spread M5 5.4] m5_pitch m5_first
lassign [spread M8 5.4] m8_pitch m8_first
lassign [spread M9 5.4] m9_pitch m9_first
add_pairs M5 0.12 0.072 $m5_pitch $m5_first
add_pairs M8 1.0  1.0   $m8_pitch $m8_first
add_pairs M9 1.0  1.0   $m9_pitch $m9_first

# M6 pairs sit halfway between every other pair of M8, so that the stacks
# from M5 to M8 pass no M6 strap of the other net.
add_pairs M6 0.288 0.096 [expr { 2 * $m8_pitch }] [expr { $m8_first + $m8_pitch / 2.0 }]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# The default via arrays break the deck's cut spacing above M6, so V6 and V7
# get a pitch of 78 nm and V8 one of 114 nm. A stack from M5 to M8 is held to
# seven rows of cuts, because its M6 piece may be at most 0.64 um tall.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
