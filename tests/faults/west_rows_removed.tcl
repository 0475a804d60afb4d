# deliberate test fault: the standard-cell rows that start at the west core edge are removed, so the west pins (and the
# east pins, where those rows span the core) have no rows behind them, which the floorplan check must reject
read_db $::env(NBFE_FAULT_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]

set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] == [$core xMin]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
if {!$removed} {
    utl::error FLW 994 "no row starts at the west core edge"
}
puts "removed $removed rows"
write_db $::env(NBFE_FAULT_OUT)
