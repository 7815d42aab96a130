# deliberate test fault: one scan link cut in mid-chain, for the floorplan check to find
read_db build/flow/results/ihp-sg13g2/beq/base/3_3_place_gp.odb
set block [ord::get_db_block]
set seen 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [incr seen] == 5000} {
    $pin disconnect
    break
  }
}
file mkdir build/faults
write_db build/faults/cut_chain.odb
