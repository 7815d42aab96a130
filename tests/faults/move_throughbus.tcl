# deliberate test fault: one east through-bus flop moved to the centre of the block, and one
# exit pin moved a track up, for the floorplan check to find
read_db build/flow/results/ihp-sg13g2/beq/base/3_3_place_gp.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match {u_throughbus/stage_east*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [lindex [$inst getLocation] 1]
    break
  }
}
set exit [$block findBTerm {cc_out_data[5]}]
foreach bpin [$exit getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set moved [list [$box xMin] [expr {[$box yMin] + 420}] [$box xMax] [expr {[$box yMax] + 420}]]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $exit]
odb::dbBox_create $bpin $layer {*}$moved
$bpin setPlacementStatus PLACED
file mkdir build/faults
write_db build/faults/moved_throughbus.odb
