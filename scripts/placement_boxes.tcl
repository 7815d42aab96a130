# instance boxes by unit for the layout picture: openroad -exit with BEQ_ODB and BEQ_BOXES set
read_db $::env(BEQ_ODB)
set block [ord::get_db_block]
set handle [open $::env(BEQ_BOXES) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } elseif {[string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  } else {
    set unit top
  }
  set box [$inst getBBox]
  puts $handle "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $handle
