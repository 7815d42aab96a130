# deliberate test fault: one macro turned upside down, for the floorplan check to find
read_db build/flow/results/ihp-sg13g2/beq/base/3_3_place_gp.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}
file mkdir build/faults
write_db build/faults/turned.odb
