# ==============================================================================
# layout_picture.tcl
# Placement picture with the slice-row registers highlighted
# ==============================================================================

read_db $::env(PICTURE_ODB)

# Cells only, with the pins
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Slice-row registers
set groups {
  "core.u_coef_update.coef_q*"
  "core.g_corr*acc_q*"
  "core.cor_input_q* core.cor_delay_q*"
  "core.u_raw_path.g_term*"
}
set color 0
foreach group $groups {
  incr color
  foreach pattern $group {
    select -type Inst -name $pattern -highlight $color
  }
}

# Whole die
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
exit
