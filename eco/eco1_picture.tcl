# ------------------------------------------------------------------------------
# eco1_picture.tcl
# Layout picture of the area that ECO 1 changed
# ------------------------------------------------------------------------------

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Rerouted nets, patch cells and coefficient registers
set handle [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  if {[$block findNet $name] ne "NULL"} {
    select -type Net -name $name -highlight 1
  }
}
close $handle
select -type Inst -name "eco1_*" -highlight 2
select -type Inst -name "core.u_coef_update.coef_*" -highlight 3

# Bounding box of the patch cells, with a margin
set x_min ""
foreach inst [$block getInsts] {
  if {![string match "eco1_*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
if {$x_min eq ""} {
  error "eco1_picture: no patch cell in $::env(PICTURE_ODB)"
}
set die [$block getDieArea]
set margin [expr {([$die xMax] - [$die xMin]) / 50}]
set area [list \
  [ord::dbu_to_microns [expr {max([$die xMin], $x_min - $margin)}]] \
  [ord::dbu_to_microns [expr {max([$die yMin], $y_min - $margin)}]] \
  [ord::dbu_to_microns [expr {min([$die xMax], $x_max + $margin)}]] \
  [ord::dbu_to_microns [expr {min([$die yMax], $y_max + $margin)}]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
exit
