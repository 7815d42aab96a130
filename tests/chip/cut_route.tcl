# deliberate test faults on the routed trial: the wire to one block pin and the VSS grid
# removed, and one routing violation marked beside another block pin
read_db $::env(CHIP_ODB)
set block [ord::get_db_block]
set beq [$block findInst u_beq]

set cut [$beq findITerm {burst_i[0]}]
odb::dbWire_destroy [[$cut getNet] getWire]

odb::dbNet_destroySWires [$block findNet VSS]

set marked [[$beq findITerm csr_ack] getBBox]
set category [odb::dbMarkerCategory_createOrGet [$block findMarkerCategory DRC] Short]
set marker [odb::dbMarker_create $category]
$marker setTechLayer [[ord::get_db_tech] findLayer Metal2]
$marker addShape [odb::new_Point [$marked xMin] [expr {[$marked yMin] - 1000}]]

write_db $::env(CHIP_FAULT_ODB)
