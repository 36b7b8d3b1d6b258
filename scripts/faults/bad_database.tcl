# ==============================================================================
# bad_database.tcl
# Placed database with one fault for each floorplan target
# ==============================================================================

# Run through the flow's "run" target like the floorplan check. Reads
# FAULT_ODB and FAULT_SITES and writes FAULT_OUT.

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Extra logic of 3% of the core area, placed nowhere in particular
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set filler_master ""
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE" && [regexp {^(INVx1_ASAP7_75t_L|sg13g2_inv_1)$} [$master getName]] } {
      set filler_master $master
    }
  }
}
set extra [expr { int(0.03 * $core_area / ([$filler_master getWidth] * [$filler_master getHeight])) }]
for { set index 0 } { $index < $extra } { incr index } {
  set inst [odb::dbInst_create $block $filler_master "fault_extra_$index"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "fault: $extra extra [$filler_master getName] cells"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMax] + 10 * $dbu }]]
puts "fault: die raised by 10 um"

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# Two neighbouring south pins trade places
set first  [$block findBTerm "s_cor_tdata\[0\]"]
set second [$block findBTerm "s_cor_tdata\[16\]"]
set first_pin  [lindex [$first getBPins] 0]
set second_pin [lindex [$second getBPins] 0]
set first_box  [lindex [$first_pin getBoxes] 0]
set second_box [lindex [$second_pin getBoxes] 0]
set first_rect  [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBPin_destroy $first_pin
odb::dbBPin_destroy $second_pin
foreach { bterm rect } [list $first $second_rect $second $first_rect] {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$rect
  $bpin setPlacementStatus PLACED
}
puts "fault: s_cor_tdata\[0\] and s_cor_tdata\[16\] swapped"

# ------------------------------------------------------------------------------
# Slice sites
# ------------------------------------------------------------------------------

set sites_file [open $::env(FAULT_SITES)]
set moved ""
while { [gets $sites_file line] >= 0 && $moved eq "" } {
  if { [regexp {^(\S+) (-?\d+) (-?\d+)$} $line -> name x y] } {
    set moved [$block findInst $name]
  }
}
close $sites_file
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr { $x + 30 * $dbu }] $y
puts "fault: [$moved getName] moved 30 um east of its site"

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# Every LVT cell with an SLVT twin takes the twin
if { [string match "*ASAP7*" [$filler_master getName]] } {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [string match "*_ASAP7_75t_L" $name] && ![string match "fault_*" [$inst getName]] } {
      set twin [$db findMaster "[string range $name 0 end-1]SL"]
      if { $twin ne "NULL" } {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  puts "fault: $swapped cells swapped to SLVT"
}

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------

# One scan flop takes the scan input of the flop ahead of it, which drops
# that flop from its chain.
set scan_in_pin $::env(SCAN_IN_PIN)
set scan_masters [dict values [dict create {*}$::env(SCAN_CELLS)]]
set broken ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $scan_masters } {
    continue
  }
  set scan_input [$inst findITerm $scan_in_pin]
  set net [$scan_input getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach driver [$net getITerms] {
    set ahead [$driver getInst]
    if { [$driver isOutputSignal] && [[$ahead getMaster] getName] in $scan_masters } {
      set ahead_net [[$ahead findITerm $scan_in_pin] getNet]
      if { $ahead_net ne "NULL" } {
        $scan_input disconnect
        $scan_input connect $ahead_net
        set broken "[$inst getName] after [$ahead getName]"
        break
      }
    }
  }
  if { $broken ne "" } {
    break
  }
}
puts "fault: chain broken at $broken"

write_db $::env(FAULT_OUT)
