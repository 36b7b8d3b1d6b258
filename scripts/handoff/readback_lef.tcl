# ------------------------------------------------------------------------------
# readback_lef.tcl
# Outline and pin shapes of the abstract
# ------------------------------------------------------------------------------

read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)

set db   [ord::get_db]
set tech [$db getTech]
puts "readback dbu [$tech getDbUnitsPerMicron]"

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts "readback layer [$layer getName] [$layer getRoutingLevel]"
  }
}

set master [$db findMaster megrez_nlc]
if {$master eq "NULL"} {
  error "no macro megrez_nlc in $::env(READBACK_LEF)"
}
puts "readback size [$master getWidth] [$master getHeight]"

foreach mterm [$master getMTerms] {
  puts "readback gate_model [$mterm getName] [$mterm hasDefaultAntennaModel]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      puts "readback pin [$mterm getName] [$mterm getSigType] [$layer getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
