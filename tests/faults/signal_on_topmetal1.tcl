# deliberate test fault: one signal net gets a wire on TopMetal1, which the floorplan check must reject
read_db $::env(NBFE_FAULT_IN)
set block [ord::get_db_block]
set net [odb::dbNet_create $block fault_topmetal1]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer TopMetal1] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 200000 100000
$encoder end
write_db $::env(NBFE_FAULT_OUT)
